# Chip sign-off configuration of a release run
# Everything but the design, its files and the deck settings is in the shared part.

include = "signoff/gci_chip_base.toml"
design = "design.json"

# Build folder of the level, changed with -D build=FOLDER
[vars]
build = "build/gci_chip"
bench = "tb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Decks
# The extra rule tables are left out, as a release run leaves them out above 10,000 cells. With them the deck ran
# for over two hours on this chip. signoff/gci_chip_extra_drc.toml runs them on their own (make drc-extra).
[decks]
extra_rules = false
