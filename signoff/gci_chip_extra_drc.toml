# The kit's DRC deck with its extra rule tables, for a run of the drc check on its own
# A release run leaves the extra tables out above 10,000 cells, so they are run once on a release's GDS with this
# configuration: make drc-extra, which runs the drc check alone into build/signoff_drc_extra.

name = "gci_chip"
include = "signoff/gci_chip_base.toml"
design = "design.json"

[vars]
build = "build/gci_chip"
bench = "tb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[decks]
extra_rules = true
