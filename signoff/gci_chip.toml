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

# TAP and memory BIST of release 2.0
[[crossing]]
scheme = "synchroniser"
from = ["u_core.bist_run_reg", "u_core.bist_run_core_reg", "u_core.bist_busy_reg", "u_core.bist_done_reg"]
reason = "The BIST run request enters core_clk, and the run, busy and done flags enter tck, each through a two-stage synchroniser of its own. The core changes busy and done on one edge, so a capture can read a state between two true ones; release 2.1 repairs this."

[[crossing]]
scheme = "qualified"
from = ["u_core.bist_select*", "u_core.bist_last*", "u_core.bist_fail*"]
reason = "Select and last address are held while the synchronised run flag enables their capture, and the fail flags while the synchronised done flag does."

# Decks
# The extra rule tables are left out, as a release run leaves them out above 10,000 cells. With them the deck ran
# for over two hours on this chip. signoff/gci_chip_extra_drc.toml runs them on their own (make drc-extra).
[decks]
extra_rules = false
