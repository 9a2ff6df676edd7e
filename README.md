# GNSS coherent integrator chip

`gci_chip` is a coprocessor that sits beside a GNSS correlator. It keeps the
last 40 sub-epochs of up to 192 code-phase bins in eight SRAM banks, rotates
each bin's window by 64 residual-frequency hypotheses in eight rotator lanes,
sums each 20 ms navigation bit, combines the four bit sums of the 80 ms span
under eight sign patterns, and reports the two strongest frequencies of every
bin with a noise-floor sum through a byte-wide output port. It is a 72-pad chip
on IHP SG13G2 at 102.3 MHz with ten SRAM macros, configured over a daisy-chained
ring and tested through scan and a memory BIST behind an IEEE 1149.1 TAP.

![Routed chip](runs/gci_final.png)

The design is **not signed off**. The full-size chip has been routed, repaired
on its routed parasitics, streamed with the kit's seal ring and density fill,
and put through the whole sign-off run in all three modes at the slow,
typical and fast corners (run 012). Every miss stands with its figure in
`signoff/pending`. The main ones are setup (-0.41 ns on 20 sign-tree
endpoints), one hold endpoint (-0.04 ns), the tie-net and TAP-clock slews,
antennas on 18 nets, and one Metal2 density window. LVS is clean.

The RTL is frozen at commit `8cad06a`. Synthesis gives 684,949 um2 of
standard cells and the macros take 1,421,666 um2, so 54% utilization sets a
square core of 1,977 um and a square die of 2,697 um (run 010).

## Targets and results

Figures of the first rows are from commit `c590de6` as built by `.ci/run`
from a clean clone (bench, coverage, mutants, placement). The layout figures
are from the routed chip of runs 009 and 012, built by the flow of commit
`e9c87e0` and the fill of commit `69bbed1`, with two differences that runs 009
and 012 record: the database was synthesised with split ports and carries run
008's clock tree, since the tree stage of run 011 came later. The placement
ties and TAP clock trees of runs 012 and 013 are not in it either. `make
signoff` at the current commit rebuilds all of it.

| target | limit | measured | source |
|---|---|---|---|
| cycles a bin, 8 lanes | at most 330 | 325.3 (24-bin workload) | bench `+test=workload` |
| search of 192 bins | at most 204,600 cycles | 62,464 (325.3 x 192) | bench `+test=workload` |
| bench on the RTL | every run passes | 12 of 12 | `make bench` |
| bench on both netlists | every run passes | 12 of 12 on each | sign-off run 2 (run 012) |
| RTL coverage | 90% of lines and branches | 98.6% and 97.2% | `make bench` |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | `make bench` |
| placed cells | about 33,000 (ceiling 66,000) | 42,991 | run 004 |
| starting utilization | 54% | 53.9% | run 004 |
| clock insertion from the pad | 3.5 ns | 3.184 ns routed (run 008's tree); 2.968 ns with the current tree stage | runs 008, 011 |
| clock skew | 0.6 ns | 0.684 ns routed, missed; 0.365 ns with the current tree stage, not yet routed | runs 008, 011 |
| setup, slow corner, sign-off | 0 ns | -0.412 ns, 20 endpoints | run 012 |
| hold, fast corner, sign-off | 0 ns | -0.042 ns, 1 endpoint | run 012 |
| output clock-to-out into 10 pF | 12 ns | about 9.9 ns (`out_last`) | run 012 |
| scan capture hold, ring and core on `clk` | 0 ns | +0.023 ns at fast | run 008 |
| scan shift through all four chains, final netlist | passes | passes | run 012 |
| memory BIST and TAP, final netlist, March C- on ten macros | passes | passes | run 012 |
| four-state reset simulation | no unknown control output | passes | `make xcheck` |
| routing | no overflow, no violation | 0 overflow, 0 router violations | runs 009, 012 |
| antennas | clean | 18 nets | run 012 |
| row-gap fill and spare reach | every gap, 250 um | every gap, 239.0 um | run 012 |
| static IR drop | 1.6% at the workload | 0.41% VDD, 0.42% VSS | run 012 |
| power at the workload | | 62.96 mW | run 012 |
| DRC | clean | 1 marker, M2Fil.h in the central 800 um window | run 012 |
| LVS | clean | clean | run 012 |

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK under
`$PDK_ROOT`. Make `build/` a link to a scratch folder if you want results kept
outside the checkout.

| command | what it does |
|---|---|
| `make test` | the checks that CI runs: model tests, vector freshness, four-state reset simulation, bench with coverage and mutants, flow through scan stitching, the placement gate, floorplan check, early sign-off (about 16 minutes at `NUM_CORES=8`) |
| `make place` | synthesis, floorplan, macros, scan replacement, power grid and placement into `build/gci_chip/` |
| `make cts` | scan stitching and the clock tree |
| `make clock-report`, `make capture-timing` | insertion and skew from the clock pad, and scan capture timing, on the clock-tree database |
| `make route eco final gds` | routing, timing repair on the routed parasitics, the final database, and the GDS with seal ring and fill |
| `make scan-sim`, `make bist-sim`, `make fill-check` | scan shift and memory BIST simulations of the final netlist, and the row-gap fill and spare reach |
| `make signoff` | the whole level from a clean checkout to GDS, every own check and `signoff run` (hours; outside CI) |
| `make lanes-sim` | the core's unit bench at 6, 7 and 8 lanes |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff run` of lock, design, bench, coverage and mutants |

CI runs `.ci/run`, which installs pytest and calls `make test`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; `gci_chip` is the pad-ring top |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-exact Python reference model, its vector generator and tests |
| `tests/cases/` | stimulus and expected results written by the model |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, and the flow's variant |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |

## Open items

The sign-off command's open checks are listed with their figures in
`signoff/pending`. Also open:

- The routed chip carries run 008's clock tree, which misses the skew target
  by 0.084 ns. The current tree stage meets it (run 011) but has not been
  routed.
- On the routed chip the one tie-high net that synthesis leaves reaches 804
  pins with a slew of up to 6.2 ns, and `tap_tck` drives 34 loads with no
  tree. Placement now gives every tied pin its own tie cell, and the tree
  stage builds the TAP clock's nets as trees (run 013), but neither has been
  routed yet.
- The timing repair stage has no antenna round, so the rerouted nets left 18
  antenna nets.
- One 800 um window at the core centre has Metal2 under the 25% density,
  since the fill now keeps clear of every wire.
- The SRAM and pad abstracts carry no antenna gate area, so nets into them
  are not judged for antennas. The kit's stricter antenna deck has not been
  run on the GDS.
- The routing check counts the 44 port terminals on the bond pads as routing
  above Metal5 (a `tool:` row); signal wires are routed on Metal1 to Metal5.
- The chip has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not
  provided and board interconnect test is not supported.
- RTL simulation at 6 and 7 lanes runs only in the core's unit bench
  (`make lanes-sim`), outside CI.
- The placed cell count lies above 33,000 at every lane count; eight lanes are
  kept for the throughput limit (run 001). The sign tree is 2.2 times its
  estimated size.
- Three mutants survive: two in the BIST's write and compare logic, which the
  kit's ideal RAM model cannot show at the ports, and one in the sequencer
  that changes nothing observable.
- The scan shift and BIST netlist simulations are functional, with a 100 ps
  output delay on every storage cell and no SDF.
