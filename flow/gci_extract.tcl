# Parasitic extraction of a routed stage

# Extract in a session of its own and write SPEF, because extraction changes the router's patches in the loaded
# database, and a later detailed route on that database fails on a non-orthogonal wire (DRT-1010).
source [file join [file dirname [info script]] gci_load.tcl]
source [file join [file dirname [info script]] gci_names.tcl]
set stage $::env(GCI_EXTRACT_STAGE)
load_stage $stage.odb
rename_clashing_nets
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
puts "GCI: wrote $build_dir/$stage.spef"
