# Chip sign-off configuration shared by the release, the extra DRC rules and the metal-only ECO
# Each of those names its design, build folder, bench folder and files.

include = "signoff/gci_chip.limits.toml"

# The whole chip takes hours in the decks and the gate-level benches, so every tool gets four times its time-out.
patience = 4

# Kit SRAMs
# Their slow, typical and fast views are found by name. The fast view is characterised at -55 C.
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Corners, with the pad Liberty at the same core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gci_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gci_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gci_mbist.sdc"]

# Reset release window at the clk pad
[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [2.0, 6.0]

# TAP, timed from the falling edge of tck
[[timing.port]]
name = ["tap_tms", "tap_tdi"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "tap_tdo"
output_pct = [0.0, 20.0]

# Tester budgets in scan shift
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Chain ports outside shift, held to one core cycle
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [2.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["link_data*", "link_valid", "link_frame", "link_strobe", "out_ready", "ring_sdi", "ring_load"]
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["out_data*", "out_valid", "out_last", "out_irq", "ring_sdo"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Board loads and drivers
[[timing.port]]
name = ["out_data*", "out_valid", "out_last", "out_irq", "ring_sdo", "scan_out*"]
load_ff = 10000

# TDO load, a condition of use, within the 10 pF that the kit's tri-state pads are characterised for
[[timing.port]]
name = "tap_tdo"
load_ff = 8000

[[timing.port]]
name = ["clk", "rst_n", "link_data*", "link_valid", "link_frame", "link_strobe", "out_ready", "ring_clk", "ring_sdi",
        "ring_load", "tap_tck", "tap_tms", "tap_tdi", "tap_trst_n", "scan_en", "scan_mode", "scan_in*"]
driver = "sg13g2_buf_4"

[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_last/pad", "u_pad_out_irq/pad", "u_pad_ring_sdo/pad",
        "u_pad_tap_tdo/pad", "u_pad_scan_out_*/pad"]
reason = "The board loads of 10 pF (8 pF on tap_tdo) lie above the output pads' Liberty limit of about 2.1 pF, and inside their delay tables, which reach 15 pF (10 pF for the tri-state pad)."

# Chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.sync_stage*", "u_core.u_ring_reset.sync_stage*"]
modes = ["func", "mbist"]
reason = "rst_n asserts the core and ring reset synchronisers at once, and each releases it after two edges of its clock."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_link_clock.release_sample*"]
modes = ["func", "mbist"]
reason = "The board releases rst_n inside a window timed against clk, so the link release register samples it synchronously."

# TAP reset
[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
reason = "tap_trst_n asserts the TAP reset synchroniser at once, and it releases it after two edges of tck."

# Configuration ring
# Registers go by their names in the synthesised netlist, where a register takes the name of the net it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_ring.load_toggle_reg", "u_core.u_cfg_ring.status_acknowledge_reg", "u_core.u_cfg_ring.status_request_reg"]
modes = ["func", "mbist"]
reason = "Toggle handshakes between ring_clk and core_clk, each taken by a two-stage synchroniser."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_ring.shadow*", "u_core.u_cfg_ring.status_hold*"]
modes = ["func", "mbist"]
reason = "The shadow and status words are held while their handshake toggle passes a synchroniser, which then enables their capture."

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1 with RESET_B tied high) that stitching places where a chain passes between the ring and core clock domains."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops and chains are inserted after placement; the RTL reads no scan_in and ties scan_out low."

# Power on the workload's search
# The supply nets are fed at their pins on the core supply pads, so no sources are listed. If the routed database
# gives VDD and VSS no pins on the pads, list the twelve pads' feed points here from its layout.
[power]
mode = "func"
workload = "test=workload"
from_ns = "search_start_ns"
to_ns = "search_end_ns"

# Faulted BIST
# One read bit of bank 5 is forced low after each BIST read of address 677, so the BIST must flag that bank alone
# and its address is found through the TAP. The fault module binds to the bank macro, so no path into the design
# is named.
[[extra_bench]]
top = "gci_tb"
files = ["$bench/gci_tb.sv", "tests/bist_fault/gci_read_fault.sv"]
plusargs = ["+test=bist_fault +fault_bank=5 +fault_address=677 +fault_bit=19"]

# The same fault on bank 6, so that a second fail flag is seen through the TAP's status synchroniser, whose bit 6
# stuck at 0 survived release 2.1's first mutant run
[[extra_bench]]
top = "gci_tb"
files = ["$bench/gci_tb.sv", "tests/bist_fault/gci_read_fault.sv"]
plusargs = ["+test=bist_fault +fault_bank=6 +fault_address=300 +fault_bit=7"]

# Sign tree unit bench at 8 lanes, against the model's records
[[extra_bench]]
top = "gci_sign_tree_tb"
files = ["tests/unit/gci_sign_tree_tb.sv"]
plusargs = ["+tree=tests/tree/lanes8"]
