# Chip sign-off configuration of release 2.1
# The patched RTL and bench are copies that make eco-src writes. The flow lays the patched RTL out in a build folder of
# its own with the frozen flow scripts.

name = "gci_chip_eco"
include = "signoff/gci_chip_base.toml"
design = "eco/design.json"

[vars]
build = "build/gci_chip_eco"
bench = "build/eco_src/tb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# TAP and memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_core.bist_run_reg"]
reason = "The BIST run request enters core_clk through a two-stage synchroniser."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.bist_run_core_reg", "u_core.bist_busy_reg", "u_core.bist_done_reg", "u_core.bist_fail*"]
reason = "The core changes its run, busy and done flags one at a time, at least a core_clk cycle apart, in an order where every state between is a true status, and changes the fail flags only while done is 0 (make eco-status-proof). Each bit enters tck through a two-stage synchroniser, and the TAP reads the status from the last stage alone."

[[crossing]]
scheme = "qualified"
from = ["u_core.bist_select*", "u_core.bist_last*"]
reason = "Select and last address are held while the synchronised run flag enables their capture."

# Decks, as in a release run
[decks]
extra_rules = false
