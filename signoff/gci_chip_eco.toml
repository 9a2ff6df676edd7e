# Chip sign-off configuration of the metal-only ECO (release 2.1)
# The patched RTL and bench are copies that make eco-src writes, and files.synth is the patched RTL synthesized with
# the frozen synthesis script.

name = "gci_chip_eco"
include = "signoff/gci_chip_base.toml"
design = "eco/design.json"

[vars]
build = "build/gci_chip_eco"
base = "build/gci_chip"
bench = "build/eco_src/tb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 2.0's final database as the start
# Only the metal and via layers up to Metal4 and Via3 may change, and only by wiring the spare cells in.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2"]

# No cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Decks, as in a release run
[decks]
extra_rules = false
