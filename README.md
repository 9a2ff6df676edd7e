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

## Releases

Releases are named by commit. The repository carries no release tags.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | `179b9f3` | 021 | `SIGNOFF OPEN`, open: routing (`tool:` row) |
| 1.1 | `c83f37d` | 023, and run 024 uninterrupted from a clean clone of `0a7e193` | `SIGNOFF OPEN gci_chip (not signed off): 29 passed; open: routing` |
| 2.0 | `27a1106` | 036, one uninterrupted `make signoff` from a clean clone of that commit | `SIGNOFF OPEN gci_chip (not signed off): 29 passed; open: routing`; every own check passes |

The chip is **not signed off**. The one open item of releases 1.1 and 2.0 is
the routing check's top layer, a `tool:` row in `tb/pending`. The command
counts the 44 signal ports, which are the bond pads on TopMetal2, as nets
above Metal5, and `make top-layer` finds no signal wire or via above Metal5.

Release 2.0 is commit `27a1106`. Run 036 built it with `make signoff
NUM_CORES=14` once, from start to end without a stop, in a clean clone of
that commit, from an empty build folder to the GDS with the kit's seal ring
and density fill, then ran every own check, the hand-off and the sign-off
command, in 3 h 40 min on this machine. Setup (+0.164 ns) and hold (+0.013
ns) are met in every mode at every corner. DRC, LVS, IR drop, power,
antennas, parasitics, electrical limits, clocks, the bench on the RTL and
both netlists, equivalence, crossings, coverage, mutants and the record all
pass, and so does every own check, the kit's antenna deck made stricter and
`make clock-report` among them. The commits after it change only this
README, `runs/` and the specification's table of placed cells. The figures
under *Targets and results* and *Margins* are release 2.0's, from run 036.

Release 1.1 was built by run 024 in the same way, in a clean clone of commit
`0a7e193`, whose files differ from the release's in this README alone, in 5
h 13 min on an earlier machine.

## Release 2.0

Release 2.0 recovers area and turnaround and keeps the function, the
pinout, the clocks, the modes and the locked limits. The testbench and its
cases are locked as they are at release 1.1, so one bench judges both
releases.

- The sign tree takes two sign patterns a cycle (commit `f91bec6`), as the
  specification's section *Sign tree and magnitude* now gives it. It
  synthesizes to 3,253 cells alone against 8,847, and the core to 33,850
  against 38,921 (`make unit-cells`). A bin is finished when its lanes end
  its last pass, and a strobe lets the tree complete its pass (section *Abort
  and overrun*). The locked bench passes 12 of 12 runs on the RTL and both
  netlists with `bench_bin_cycles` at 326.33 (325.33 before), coverage is
  98.7% of lines and 97.3% of branches, and mutants pass (control 100%).
- `make tree-sim` runs the tree alone at 8, 7 and 6 lanes against the
  model's records, the tied-pattern case of design review row D1 among them,
  and `make strobe-sim` sweeps a strobe from 3 cycles before to 40 after the
  end of a middle bin and of the last bin (row D2). Both run in `make test`.
- `make mutant-equiv-core` proves the one new surviving mutant equivalent.
- `make cell-breakdown` counts the placed cells of a build by stage and cause.
- The flow repairs antennas in one round after each detailed route (run 026
  gives the cause of the misses). The core is derived again at 54% of the
  synthesized area: 1,946.7 um square in a die of 2,667 um.
- A closing repair after the antenna closing rounds repairs timing, slew and
  capacitance once more on the extraction (`make close`), and both repair
  stages give each endpoint under the hold margin on the extracted
  parasitics a delay cell at its pin (commit `5587008`).
- The antenna rounds add each macro input's own wiring ratio from its LEF to
  OpenROAD's count (commit `2cd2090`), and both repair stages resize or
  buffer each driver over 85% of its capacitance limit on the extraction
  (commit `85bea1b`).

Run 028 was one uninterrupted `make signoff NUM_CORES=14` in a clean clone of
commit `882bbf8`, which has the closing repair but not the delay cells. It
took 2 h 17 min with seven detailed routes, against run 024's 5 h 13 min and
thirteen, and gave `SIGNOFF FAIL gci_chip (not signed off): 27 passed;
failed: slack, record; open: routing`. Hold missed by 0.061 ns at a result
memory data pin, which the repair's own estimate had hidden (runs 027 and
028), and record failed on `runs/signoff.csv`, which still held release
1.1's figures. DRC, LVS, electrical (28 of 28, against 25 of 28 in run 027),
antennas, IR, power, gatesim, equivalence, coverage and mutants passed, and
every own check but `make capture-timing` (the same hold miss).
`runs/signoff.csv` was recorded from that build in commit `7c84dd3`, and
from release 2.0's build (run 036) after the release run.

Run 029, in a clean clone of commit `7c84dd3`, mended both data pins in
its repair stage, and stopped in the antenna closing stage: the guard judged
a count of near pins taken before its fourth round, whose repair had left no
antenna net. Commit `445cfcb` counts them again after the last round. Run
030, a clean `make signoff` of that commit, met setup (+0.176 ns) and hold
(+0.049 ns) in every mode at every corner and gave `SIGNOFF OPEN gci_chip
(not signed off): 29 passed; open: routing` with the record met (45,449
placed cells, 917,638 um2, 61.61 mW). Two own checks failed, so it is not a
release: the strict antenna deck found 2 gates at a ratio of 238.3 against
200, and the bin end mutant proof stopped before proving on a relative
folder name, which the following commit fixes.

Run 031, a clean `make signoff` of commit `540b2e7`, gave the same verdict
(setup +0.070 ns, hold +0.049 ns, 45,492 placed cells, 917,805 um2, 61.62
mW), and every own check passed but the strict antenna deck, with run 030's
two gates. They belong to sample bank 5's BIST address input
`A_BIST_ADDR[0]`, whose diode the router joined only on Metal4 and Metal5.
OpenROAD counts 173.2 there from Metal1 to Metal3, and the deck 222.7: the
difference is the memory's own wiring to the gate, which its LEF gives as
`ANTENNAMAXAREACAR` (49.2) and OpenROAD's count leaves out. Commit
`2cd2090` adds that ratio to each macro input's count in the antenna
rounds, and commits `540b2e7` and `6171c58` give back the diodes that ten
memory inputs had lost to a repair's buffers (runs 030 and 031).

Run 033, a clean `make signoff` of commit `2cd2090`, found both memory
inputs that the new count puts near their limit (bank 5's `A_BIST_ADDR[0]`
and `A_BIST_ADDR[8]`) in its repair stage's round and gave them diodes. The
strict antenna deck then found no marker. Setup (+0.219 ns) and hold
(+0.050 ns) are met in every mode at every corner, with 7 detailed routes.
Sign-off failed on electrical alone: the net `u_core.bank_read[36]`, 1.47
mm from its flip-flop to a placement fanout buffer 640 um away, reads 323.5
fF against 300 at the slow corner. A reading of that build's databases found
the cause: the repair stage's reroute doubled the net's wire (770 um to
1,466 um) after a 6.7 um move of one load, and `repair_design` in the
closing repair planned on the net's placement estimate (0.14 pF), so it
counted the net and changed nothing. Commit `85bea1b` resizes or buffers each
driver over 85% of its limit on the extraction, in both repair stages.

Runs 034 and 035, clean `make signoff` runs of the same design and flow,
were cut off when their machines were shut down; nothing of them was kept
but run 034's stage figures up to its closing repair, which run 036
repeats. Run 036, of commit `27a1106`, is the release run: its closing
repair resized `u_core.bank_read[36]_reg` (321.1 fF) and five other
drivers, and sign-off's electrical check passed 28 of 28
(`runs/036_release_2_0_clean_signoff.rst`).

Against release 1.1, from `make cell-breakdown` and the sign-off reports:

| figure | release 1.1 (run 024) | run 028 | release 2.0 (run 036) |
|---|---|---|---|
| synthesized cells (sign-off count) | 39,779 | 34,000 | 34,000 |
| placed standard cells | 51,561 | 45,431 | 45,411 |
| of them synthesis logic and flip-flops | 38,165 | 32,269 | 32,269 |
| repair buffers for fanout, slew and capacitance | 5,301 | 4,877 | 4,875 |
| clock tree, clock gates included | 2,508 | 2,434 | 2,431 |
| reset tree | 1,171 | 1,171 | 1,171 |
| hold buffers | 1,967 | 1,805 | 1,818 |
| setup buffers | 13 | 12 | 12 |
| tie cells | 881 | 862 | 862 |
| antenna diodes | 1,580 | 1,817 | 1,789 |
| spare cells, scan lockups | 180, 4 | 180, 4 | 180, 4 |
| cell area | 1,000,297 um2 | 917,497 um2 | 917,437 um2 |
| core side, die side | 1,976.9 um, 2,697 um | 1,946.7 um, 2,667 um | 1,946.7 um, 2,667 um |
| utilization after routing (cells and macros) | 62.0% | 61.7% | 61.7% |
| power at the workload | 64.35 mW | 61.68 mW | 61.61 mW |
| static IR drop, VDD | 0.43% | 0.42% | 0.42% |
| wire length | 3.43 m | 3.14 m | 3.14 m |
| setup, worst of every mode and corner | +0.127 ns | +0.063 ns | +0.164 ns |
| hold, worst of every mode and corner | +0.012 ns | -0.061 ns | +0.013 ns |
| detailed routes (full and incremental) | 13 | 7 | 7 (1 full, 6 incremental) |
| whole `make signoff` | 5 h 13 min | 2 h 17 min | 3 h 40 min, on a machine that routes about 1.8 times slower than run 034's |
| share of `make signoff` in the route, repair, antenna and closing stages | 62% | not counted | 66% |

Run 028's and release 2.0's counts come from `make cell-breakdown` on their
builds and their sign-off reports (`runs/036_cell_breakdown.txt` for release
2.0), and the layouts are `runs/gci_028_clean_run.png` and
`runs/gci_036_clean_run.png`. Release 1.1's come from run 025, which read run
024. Run 036's machine routed the same nets about 1.8 times more slowly than
run 034's (the route stage's antenna round: 921 s against 499 s for the same
52 nets), so its hours compare with run 024's through the counts and shares
above.

## Release 1.1

Release 1.1 is commit `c83f37d`. Run 023 built it from
commit `ea25ef9`, and the release commit adds only `README.md`, `runs/` and
the removal of the project's own `antenna_strict` row from
the pending list (then `signoff/pending`), which the sign-off command does not judge. This README
names the release commit from a later commit that changes only this file.
Release 1.0 (commit `179b9f3`) has the same RTL and constraints,
and the same flow up to the repair stage's antenna rounds.

What changed since release 1.0:

- The repair stage puts a diode beside every pin whose cumulative antenna
  ratio in OpenROAD's count is within 5% of its limit, and routes those nets
  again (run 022's trial, now in the flow). The strict deck's three inputs of
  release 1.0, at 200.6 to 201.0, lay just under the limit in OpenROAD's
  count.
- A new stage between the repair and the final database,
  `flow/gci_antenna_close.tcl`, gives every input of a net with a pin over
  its limit or within 5% of it a diode, in up to four rounds. In run 023 the
  repair stage's rounds had left `net2792` at 430.8, after they moved the
  miss back and forth between it and a parallel net. One round closed it.
- `make mutant-equiv-mbist` proves the surviving BIST data mutant harmless
  to every macro write, and `make mutant-equiv-mbist-bad` shows the same
  proof failing on the data edit. Both are own checks.

What it contains:

- the RTL of the chip (frozen at run 010, with the registered lane select of
  run 012), the reference model and its vectors, the testbench and the
  benches of the own checks;
- the constraints of the modes `func`, `shift` and `mbist`, the flow from
  synthesis to the GDS with seal ring and fill, and the own checks, all
  rebuilt by `make signoff` from the committed files;
- the hand-off views that `make handoff` builds into `build/gci_chip/handoff/`
  (GDS, netlist with and without supply pins, SPEF, SDC and Liberty model of
  each mode and corner, abstract LEF, pad table) with a manifest of sizes,
  checksums and commit; none of them is committed;
- the integration notes with the pad map, and the netlist BIST, TAP and scan
  results of run 023 in `runs/023_netlist_sims_excerpts.txt`.

Sign-off verdict: `make signoff` gives `SIGNOFF OPEN gci_chip (not signed
off): 29 passed; open: routing` (sign-off run 8), with every own check
passing, and the release run gives `SIGNOFF FAIL gci_chip (not signed off):
29 passed; failed: routing`. Release 1.1 is **not signed off**. Open: the
routing check's `tool:` row on the bond-pad ports, and the weaknesses listed
at the end.

## Targets and results

The figures below are release 2.0's, from run 036 and its sign-off run
(`build/signoff_full`), made by one uninterrupted `make signoff` in a clean
clone of commit `27a1106`. Release 1.1's are in the table of *Release 2.0*.

| target | limit | measured | source |
|---|---|---|---|
| cycles a bin, 8 lanes | at most 330 | 326.33 (24-bin workload) | bench `+test=workload` |
| search of 192 bins | at most 204,600 cycles | 62,655 (326.33 x 192) | bench `+test=workload` |
| bench on the RTL and both netlists | every run passes | 12 of 12 on each | run 036's sign-off run |
| RTL coverage | 90% of lines and branches | 98.7% and 97.3% | run 036's sign-off run |
| mutants caught | 85% and 70% | 90.0% (27 of 30) and 100% (20 of 20) | run 036's sign-off run |
| placed cells | about 33,000 planned (ceiling 66,000) | 45,411 | run 036's sign-off run |
| die area | at most 7,274,000 um2 | 7,112,889 um2 (2,667 um square) | run 036 |
| starting utilization | 54% | 54.0% | run 036 |
| clock insertion from the pad, slow | 3.5 ns | 2.767 ns | run 036, `make clock-report` |
| clock skew, slow | 0.6 ns | 0.527 ns | run 036, `make clock-report` |
| clock slew, typical | 150 ps | 119.0 ps | run 036's sign-off run |
| setup, every mode and corner | 0 ns | +0.164 ns (slow) | run 036's sign-off run |
| hold, every mode and corner | 0 ns | +0.013 ns (fast) | run 036's sign-off run |
| scan capture, ring and core on `clk` | 0 ns | setup +5.191 ns, hold +0.013 ns | run 036, `make capture-timing` |
| output clock-to-out into 10 pF | 12 ns | 8.78 ns worst (`out_data[1]`, slow) | run 036, `scripts/gci_port_margins.tcl` |
| scan shift through all four chains, final netlist | passes | passes | run 036, `make scan-sim` |
| memory BIST and TAP on the final netlist | passes | passes, also with slow and fast SDF | run 036, `make bist-sim bist-sim-sdf` |
| scan shift with SDF | passes | passes at slow and fast | run 036, `make scan-sim-sdf` |
| BIST with a forced read fault | the faulted macro and address found | RTL: bank 5, address 677; final netlist: bank 5, address 677 and result memory B, address 300 | run 036, `make bist-fault-sim bist-fault-sim-netlist` |
| four-state reset simulation | no unknown control output | passes | run 036, `make xcheck` |
| hand-off views read back | every view | GDS, netlists, LEF, and SPEF, SDC and Liberty of 9 modes and corners | run 036, `make handoff` |
| routing | no overflow, no violation, no open | 0 router violations, 0 of 43,906 signal nets open | run 036's sign-off run |
| signal wiring above Metal5 | none | none | run 036, `make top-layer` |
| antennas | clean | clean | run 036's sign-off run |
| strict antenna deck | clean | 0 markers | run 036, `make antenna-strict` |
| row-gap fill and spare reach | every gap, 250 um | every gap, within reach | run 036, `make fill-check` |
| static IR drop | 1.6% at the workload | 0.42% VDD, 0.40% VSS | run 036's sign-off run |
| power at the workload | | 61.61 mW | run 036's sign-off run |
| DRC | clean | clean (sign-off's deck; the extra rules not finished on this GDS, see the open items) | run 036's sign-off run |
| LVS | clean | clean | run 036's sign-off run |

## Margins

From run 036's final database, timed in one session a mode and corner with
the extracted parasitics that sign-off uses (`make timing-report`,
`scripts/gci_port_margins.tcl`).

| mode | slow setup | slow hold | typical setup | typical hold | fast setup | fast hold |
|---|---|---|---|---|---|---|
| func | +0.164 | +0.107 | +2.994 | +0.074 | +3.266 | +0.013 |
| shift | +5.191 | +0.107 | +7.675 | +0.074 | +8.953 | +0.013 |
| mbist | +0.164 | +0.107 | +2.994 | +0.074 | +3.266 | +0.013 |

Slacks are in ns, with the 0.3 ns setup uncertainty and 5% derates in. The
flow's figures equal the sign-off run's worst setup (+0.164 ns) and hold
(+0.013 ns).

| ports | figure | slow | fast |
|---|---|---|---|
| `out_data[7:0]`, `out_valid`, `out_last`, `out_irq` | clock-to-out from the `clk` pad into 10 pF, against 12 ns | 7.89 to 8.78 ns | 3.38 to 3.65 ns |
| same | setup and hold slack against the 0 to 12 ns output window | +2.626 ns, +5.536 ns | +7.926 ns, +2.081 ns |
| `link_data[7:0]`, `link_valid`, `link_frame`, `link_strobe` | setup and hold slack against the 2 to 18 ns input window | +19.162 ns, +0.270 ns | +20.183 ns, +1.224 ns |
| `out_ready` | hold slack | +0.538 ns | none in the list |
| `ring_sdi`, `ring_load` | worst slack | setup +51.239 ns, hold +0.524 ns | setup +53.404 ns, hold +0.106 ns |
| `ring_sdo` | setup and hold slack | +46.379 ns, +7.077 ns | +51.233 ns, +2.699 ns |
| `tap_tdo` | setup and hold slack | +23.191 ns, +53.803 ns | +26.953 ns, +51.482 ns |

Port slacks are the worst of the paths that start or end at each port in
the sign-off run's own endpoint list (`scripts/gci_port_slacks.py`), and a
port that starts no endpoint's worst path has none there. The static drop is
4.99 mV (0.42%) on VDD and 4.84 mV (0.40%) on VSS, with the pads' own
current left out. Standard cells take 917,437 um2, and cells and macros
61.7% of the core after routing (run 036).

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK under
`$PDK_ROOT`. Make `build/` a link to a scratch folder if you want results kept
outside the checkout.

| command | what it does |
|---|---|
| `make test` | the checks that CI runs: model tests, vector freshness, four-state reset simulation, the sign tree and strobe benches, bench with coverage and mutants, flow through scan stitching, the placement gate, floorplan check, early sign-off (about 16 minutes at `NUM_CORES=8`) |
| `make place` | synthesis, floorplan, macros, scan replacement, power grid and placement into `build/gci_chip/` |
| `make cts` | scan stitching and the clock tree |
| `make route eco antenna-close close final gds` | routing, timing repair on the routed parasitics with diodes at pins near their antenna limit, the antenna closing rounds, the closing repair of timing after them, the final database, and the GDS with seal ring and fill |
| `make drc-extra` | the kit's DRC deck with its extra rule tables on the final GDS, as the drc check alone in a configuration and report folder of its own (`DRC_EXTRA_BUILD` names another build folder) |
| `make timing-report` | each mode at each corner on the final database with its extracted parasitics |
| `make clock-report`, `make capture-timing` | insertion and skew from the clock pad, and scan capture timing, on the routed chip |
| `make fill-check`, `make top-layer`, `make antenna-strict` | row-gap fill and spare reach, no signal wiring above Metal5, and the kit's antenna deck made stricter, on the final database and GDS |
| `make scan-sim`, `make bist-sim`, `make bist-fault-sim` | scan shift and memory BIST simulations of the final netlist, and a BIST run with a forced read fault |
| `make scan-sim-sdf`, `make bist-sim-sdf` | the same simulations with SDF cell delays at the slow and fast corners |
| `make bist-fault-sim-netlist`, `make bist-fault-sim-netlist-bad` | read faults in a sample bank and a result memory, each found by macro and address through the TAP on the final netlist, and the failure of that run on a wrong expected address |
| `make mutant-equiv`, `make mutant-equiv-bad` | the proof that the surviving sequencer mutant is equivalent, and its failure on a mutant that is not |
| `make mutant-equiv-core`, `make mutant-equiv-core-bad` | the proof that the surviving bin end mutant of the core is equivalent, and its failure on a bin end at hypothesis 62 |
| `make mutant-equiv-mbist`, `make mutant-equiv-mbist-bad` | the proof that the surviving BIST data mutant changes nothing that a macro can take, and its failure on a mutant that changes the written data |
| `make unit-cells` | the cells of each unit, synthesized alone |
| `make tree-sim` | the sign tree alone at 8, 7 and 6 lanes against the model's records, then a corrupted record that must fail |
| `make strobe-sim` | the core with a strobe at every offset from -3 to 40 cycles from the end of a middle bin and of the last bin |
| `make cell-breakdown` | the placed cells of a finished build by stage and cause, with the buffers and diodes that later stages made needless |
| `make handoff`, `make pad-map` | the hand-off views with their read-back, and the pad table of the integration notes |
| `make signoff` | the whole level from a clean checkout: model, vectors, reset simulation, flow to GDS and the timing report one after another, then every own check and the hand-off in one `make -k -j 4` beside `signoff run` (outside CI; 3 h 40 min at `NUM_CORES=14` in run 036 at release 2.0 with seven detailed routes, 2 h 17 min in run 028 on a faster machine, 5 h 13 min in run 024 at release 1.1 with thirteen, with a CI run beside it for 17 minutes; the repair stage took 138 minutes and the antenna closing stage 21 there, against 90 and 12 in run 023 on an earlier machine) |
| `make lanes-sim` | the core's unit bench at 6, 7 and 8 lanes |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make bench` | `signoff run` of lock, design, bench, coverage and mutants |

CI runs `.ci/run`, which installs pytest and calls `make test`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file; `gci_chip` is the pad-ring top |
| `tb/` | self-checking testbench, twelve runs, and the pending list of open sign-off items |
| `model/` | bit-exact Python reference model, its vector generator and tests |
| `tests/` | stimulus and expected results written by the model, and the benches of the own checks |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, and the flow's variant |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and records |

## Open items and weaknesses

The sign-off command's open checks are listed with their figures in
`tb/pending`. Also open:

- Release 2.0 gives `SIGNOFF OPEN` on the routing `tool:` row below, so it
  is not signed off.
- The repair stages' hold repair (`repair_timing -hold`) judges the nets'
  placement estimates, not the routed parasitics that the stage has read, so
  its closing figures (+0.050 ns) do not show the routed hold. The delay
  cells that follow read the extraction again, but over nets that the slew
  and fanout repair split it carries the old parasitics of the whole net, so
  they can miss or over-mend an endpoint there, and the stage's last setup
  figure (-0.538 ns in run 029) is not the routed one.
- In run 029 the diodes of three closing rounds did not protect one Metal3
  piece of `net8358` (ratio about 650 against 200), likely because the
  router joined them above it. The guard rounds retry, and a fourth round
  cleared it, but nothing places a diode so that it joins below the piece.
- Mutant 20 of the sign-off draw survives on the new RTL: the hypothesis-63
  test in the core's end-of-bin flag stuck at 1. `make mutant-equiv-core`
  proves it equivalent on the core with the units other than the sequencer,
  the crossbar and the lanes cut out, and `make mutant-equiv-core-bad` fails
  on a bin end at hypothesis 62 (`tests/checks.rst`). The sign-off command
  does not read that proof, so the mutant still counts as a survivor there.
- A lane flushed by an abort while its last word is in the multiplier keeps
  a stale word count and presents an early result with the next search's
  first word. The new sign tree drops such a result from every lane but
  lane 0, and ranks lane 0's as frequency 0, which the full pass redoes 40
  cycles later. The lane itself is unchanged.
- Hold buffers and diodes are not yet held to their cause. On release 2.0's
  final parasitics (run 036) 601 of the 1,636 hold buffers of the tree
  stage, 5 of the 157 of the repair stage, 3 of the 10 of the closing repair
  and 10 of the 15 delay cells can go with 0.05 ns of hold kept in all nine
  mode and corner sets (`make cell-breakdown`, 619 in all), and the flow
  does not remove them. Diodes on nets under 95% of their limit without them
  are not removed either (1,539 of the 1,789, 1,399 of them under half the
  limit), and each antenna round gives every gate of a near net a diode
  (1,789 diodes in release 2.0 against 1,580 in release 1.1).
- One antenna round after a detailed route leaves a few nets that the router
  moved while clearing the rerouted ones (2 of 43 in run 028's route stage, 5
  of 75 after its repair stage; in release 2.0's run 036, 2 after the route
  stage's round and 6 after the repair stage's). They go to the next stage's
  round, so the antenna closing stage, meant as a guard that finds nothing,
  still routes a few nets in its first round (7 nets and 25 diodes in run
  036); its second round found none.
- The kit's DRC deck with its extra rule tables ran on run 028's GDS
  (`make drc-extra`, 8,081 s) and on run 031's (7,384 s), and passed with
  no marker counted both times. On release 2.0's GDS (run 036) it started
  at 11:03 UTC beside the sign-off checks: its density, well and front-end
  decks found no marker, and the extra rule deck (`sg13g2_maximal.drc`,
  flat, one thread) was still running at 13:54, when the work stopped, so
  release 2.0's GDS has no result with the extra rules.
- `make cell-breakdown` compares each stage's inserted cells with its log,
  and marks as differing the diodes of the antenna rounds, whose log lines
  it does not parse, and the repair stage's hold buffers (39 in the log, 157
  by name, on runs 028, 033 and 036). A `repair_timing -hold` call
  repeated on run 033's routed database took the cells named `hold*` from
  1,636 to 1,793, all 157 of them `sg13g2_dlygate4sd3_1`, while OpenROAD's
  message RSZ-0032 and `rsz::hold_buffer_count` gave 39. So the resizer's
  own count is short, and the database's count is the one that
  `make cell-breakdown` gives. OpenROAD's source was not read for the
  reason.
- The capacitance mend of the repair stages (`flow/gci_capacitance.tcl`)
  reads the extracted capacitance of each driver's net, not its slew, so a
  routed slew miss still rests on `repair_design`'s placement estimate. Nets
  that the closing repair's own route and antenna rounds route again after
  the mend are not read again before sign-off.

- The sign-off command's routing check fails its top layer on the 44 signal
  bond pads, which the kit draws on TopMetal2. The `tool:` row stays in
  `tb/pending`, with `make top-layer` as the own check in its place; it
  was tried again with the command's version 1.6d in every whole run since,
  last in run 036, and reads the same. The release run (`signoff run
  --release`) failed on this row alone at release 1.1; it was not run on
  release 2.0.
- The strict antenna deck finds no marker on run 036's GDS. OpenROAD's
  antenna count ran up to 1% under the deck's on release 1.0, and the flow
  now adds a diode at 95% of OpenROAD's limit to cover that, so a pin at
  more than 5% of difference between the two would still pass the flow and
  fail the deck. No diode has been added beside gates that macro outputs
  drive. The first version of the antenna closing stage stopped in detailed
  routing with DRT-1231 (a pin without an access point) in its second round,
  and the pin it named was not kept (run 023). The stage that was kept needed
  one round, in runs 023, 024 and 036, so the router's behaviour on a
  second round has not been seen again.
- Hold at the fast corner is +0.013 ns (run 036), on the repairs' margin of
  0.05 ns less the routing that followed them.
- The kit's DRC deck reports Pad.fR markers, which sign-off does not count.
  Pad.fR is a recommended rule of the SG13G2 Layout Rules (section 6.9, Pad
  Dimensions), which asks for a Metal(n), TopMetal1 and TopMetal2 exit of at
  least 7.00 um from a pad. The kit's I/O cells end their pad connection in a
  3 um strip at the cell edge, and the bond pad sits where the kit's own
  pad-ring setup puts it, so every pad breaks the rule, and a single I/O cell
  with its bond pad shows the same markers (977 in all, run 015).
- The chip has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not
  provided and board interconnect test is not supported.
- RTL simulation at 6 and 7 lanes runs only in the core's unit bench
  (`make lanes-sim`), outside CI.
- The placed cell count is well above the 33,000 first estimated, because
  eight lanes are needed for the throughput and the sign tree forms all eight
  sign patterns in one cycle. The specification's size derivation gives each
  unit's cells.
- Mutant 23 of the sign-off draw (the `ENABLE_IDLE` match in the BIST data
  register's logic) survives the sign-off run. `make mutant-equiv-mbist`
  proves with Yosys that the mutated BIST controller equals the RTL on every
  output after reset, and on the BIST data pins in every cycle in which a
  macro can write them. The same proof fails on an edit that holds the
  written data at zero (`make mutant-equiv-mbist-bad`). The proof takes the
  kit's behavioural SRAM model as the truth. The sequencer's bin start mutant survives the sign-off run and is proved
  equivalent by `make mutant-equiv`. Mutant 22 (the BIST's write operation
  in element 0) is caught only by the faulted BIST bench, so it survives in
  the release run, which counts the design's own bench alone (90.0%).
- The faulted BIST runs come in two kinds. The RTL bench (`make
  bist-fault-sim`) forces faults on the eight sample banks only, and it runs in
  the sign-off command's coverage and mutants as an extra bench, which a
  release run does not count, because the main bench already holds the most
  runs allowed. The netlist runs (`make bist-fault-sim-netlist`) plant a read
  fault in a sample bank and in a result memory of the final netlist and find
  each by macro and address through the TAP; they run in Icarus without SDF,
  and in fault mode the bench leaves out its BYPASS and cancelled-run steps.
  Both find the failing address by repeated runs, since the BIST reports no
  address. The branch of the bad-input target that catches a run which breaks
  off, rather than one that ends with the wrong address, fired once when the
  run was given a 20 s time limit (`GCI_BIST_TIMEOUT=20`), on run 020's
  netlist.
- The SDF simulations annotate cell delays only. Icarus drops interconnect
  delays, conditional arcs and timing checks, and the SRAM models have no
  delays, so they do not check timing. The kit's fast SRAM Liberty is
  characterised at -55 C, the cells at -40 C.
- The hand-off's Liberty model counts the link ports from `clk`, since the
  model writer drops arcs of a generated clock, so its user must apply the
  one-in-four link phase. It is written in a session of its own at each corner, from
  the functional constraints without their board drivers, since the model
  writer counts the clock port's driving cell into every arc; the board's own
  timing counts its drivers. Its SDC files carry the measured link gate latency
  of this layout.
