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

Release 1.0 is commit `179b9f3` (tag `v1.0`). One `make signoff
NUM_CORES=14` from a clean checkout (run 021) built the chip from an empty
build folder to the GDS with the kit's seal ring and density fill, ran every
own check and the hand-off, and ran the sign-off command, whose verdict is
`SIGNOFF OPEN gci_chip (not signed off): 29 passed; open: routing`. The
release run (`signoff run signoff/gci_chip.toml --release`) on that build
reads `SIGNOFF FAIL ... failed: routing`. The chip is **not signed off**:

- The one open sign-off item is the routing check's top layer, a `tool:`
  row in `signoff/pending`. The command counts the 44 signal ports, which are
  the bond pads on TopMetal2, as nets above Metal5; `make top-layer` finds no
  signal wire or via above Metal5.
- One own check fails: the kit's antenna deck made stricter flags three
  inputs at ratios of 200.6 to 201.0 against 200.

Setup and hold are met in every mode at every corner, and DRC, LVS, IR drop,
power, antennas, parasitics, electrical limits, clocks, the bench on the RTL
and both netlists, equivalence, crossings, coverage and mutants all pass.

The RTL was frozen at commit `8cad06a` (run 010). One change followed, with
its reason in run 012's sign-off: the sign tree registers the selected lane
result ahead of its pair sums (commit `47bbf58`), which adds one cycle of
latency and nothing to the bin time. The die keeps the outline of RTL freeze,
2,697 um square around a 1,977 um core.

## Release 1.0

Release 1.0 is commit `179b9f3`, tagged `v1.0`; this README was brought up to
date in later commits that change only `README.md`, `runs/`, the default
excerpt file of `make sim-excerpts`, and the wording of the project's own
`antenna_strict` row in `signoff/pending`, which the sign-off command does
not judge.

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
  results of run 021 in `runs/021_netlist_sims_excerpts.txt`.

Sign-off verdict: `make signoff` from a clean checkout gives `SIGNOFF OPEN
gci_chip (not signed off): 29 passed; open: routing` (sign-off run 7), and the
release run gives `SIGNOFF FAIL gci_chip (not signed off): 29 passed; failed:
routing`. Every own check passes except the strict antenna deck, so `make
signoff` ends with status 1. Release 1.0 is **not signed off**. Open: the
routing check's `tool:` row on the bond-pad ports, the three strict-deck
inputs at 200.6 to 201.0, and the weaknesses listed at the end.

Since run 019's database, the repair stage buffers the clock pin of any
flip-flop on an upper clock-tree net whose routed clock slew is over 150 ps
at the slow corner, and runs up to four antenna rounds (run 020). That closed
sign-off's last two antenna nets and the clock slew of
`u_core.u_mbist.compare_men1[7]_reg`, which was 176.6 ps; the worst clock
pin of the chip is now at 135.2 ps.

## Targets and results

The figures below come from run 021 and its sign-off run (sign-off run 7,
`build/signoff_full`), made by `make signoff` from a clean checkout of
release 1.0, commit `179b9f3`. Run 020 made the same final database, byte
for byte, in another build folder.

| target | limit | measured | source |
|---|---|---|---|
| cycles a bin, 8 lanes | at most 330 | 325.3 (24-bin workload) | bench `+test=workload` |
| search of 192 bins | at most 204,600 cycles | 62,463 (325.3 x 192) | bench `+test=workload` |
| bench on the RTL and both netlists | every run passes | 12 of 12 on each | sign-off run 7 |
| RTL coverage | 90% of lines and branches | 98.6% and 97.2% | sign-off run 7 |
| mutants caught | 85% and 70% | 93.3% and 100% (90.0% by the design's own bench alone) | sign-off run 7 |
| placed cells | about 33,000 planned (ceiling 66,000) | 51,533 | run 021, sign-off run 7 |
| die area | at most 7,274,000 um2 | 7,273,809 um2 (2,697 um square) | run 021 |
| starting utilization | 54% | 54.1% | run 021 |
| clock insertion from the pad, slow | 3.5 ns | 2.833 ns | run 021, `make clock-report` |
| clock skew, slow | 0.6 ns | 0.582 ns | run 021, `make clock-report` |
| clock slew, typical | 150 ps | 135.2 ps | run 021, sign-off run 7 |
| setup, every mode and corner | 0 ns | +0.128 ns (slow) | run 021, sign-off run 7 |
| hold, every mode and corner | 0 ns | +0.012 ns (fast) | run 021, sign-off run 7 |
| scan capture, ring and core on `clk` | 0 ns | setup +4.912 ns, hold +0.012 ns | run 021, `make capture-timing` |
| output clock-to-out into 10 pF | 12 ns | 8.65 ns worst (`out_valid`, slow) | run 021 |
| scan shift through all four chains, final netlist | passes | passes | run 021, `make scan-sim` |
| memory BIST and TAP on the final netlist | passes | passes, also with slow and fast SDF | run 021, `make bist-sim bist-sim-sdf` |
| scan shift with SDF | passes | passes at slow and fast | run 021, `make scan-sim-sdf` |
| BIST with a forced read fault | the faulted macro and address found | RTL: bank 5, address 677; final netlist: bank 5, address 677 and result memory B, address 300 | `make bist-fault-sim`; run 021, `make bist-fault-sim-netlist` |
| four-state reset simulation | no unknown control output | passes | `make xcheck` |
| hand-off views read back | every view | GDS, netlists, LEF, and SPEF, SDC and Liberty of 9 modes and corners | run 021, `make handoff` |
| routing | no overflow, no violation, no open | 0 overflow, 0 router violations, every net with a wire | run 021, sign-off run 7 |
| signal wiring above Metal5 | none | none | run 021, `make top-layer` |
| antennas | clean | clean | run 021, sign-off run 7 |
| strict antenna deck | clean | 3 inputs over 200: 201.0, 200.8 and 200.6 | run 021, `make antenna-strict` |
| row-gap fill and spare reach | every gap, 250 um | every gap, within reach | run 021, `make fill-check` |
| static IR drop | 1.6% at the workload | 0.43% VDD, 0.42% VSS | sign-off run 7 |
| power at the workload | | 64.36 mW | sign-off run 7 |
| DRC | clean | clean (sign-off's deck, extra rules not run) | sign-off run 7 |
| LVS | clean | clean | sign-off run 7 |

## Margins

From run 021's final database, timed in one session a mode and corner with
the extracted parasitics that sign-off uses (`make timing-report`,
`scripts/gci_port_margins.tcl`).

| mode | slow setup | slow hold | typical setup | typical hold | fast setup | fast hold |
|---|---|---|---|---|---|---|
| func | +0.128 | +0.100 | +2.907 | +0.045 | +3.226 | +0.012 |
| shift | +4.912 | +0.100 | +7.508 | +0.045 | +8.853 | +0.012 |
| mbist | +0.128 | +0.100 | +2.907 | +0.045 | +3.226 | +0.012 |

Slacks are in ns, with the 0.3 ns setup uncertainty and 5% derates in. The
flow's figures equal sign-off run 7's worst setup (+0.128 ns) and hold
(+0.012 ns).

| ports | figure | slow | fast |
|---|---|---|---|
| `out_data[7:0]`, `out_valid`, `out_last`, `out_irq` | clock-to-out from the `clk` pad into 10 pF, against 12 ns | 7.90 to 8.65 ns | 3.40 to 3.60 ns |
| same | setup and hold slack against the 0 to 12 ns output window | +2.749 ns, +5.504 ns | +7.980 ns, +2.086 ns |
| `link_data[7:0]`, `link_valid`, `link_frame`, `link_strobe` | setup and hold slack against the 2 to 18 ns input window | +19.349 ns, +0.423 ns | +20.249 ns, +1.260 ns |
| `out_ready` | hold slack | +0.409 ns | none in the list |
| `ring_sdi`, `ring_load` | worst slack | setup +51.529 ns, hold +0.384 ns | setup +53.477 ns, hold +0.083 ns |
| `ring_sdo` | setup and hold slack | +46.120 ns, +7.285 ns | +51.137 ns, +2.777 ns |
| `tap_tdo` | setup and hold slack | +22.912 ns, +54.051 ns | +26.853 ns, +51.569 ns |

Port slacks are the worst of the paths that start or end at each port in
sign-off run 7's own endpoint list (`scripts/gci_port_slacks.py`), and a port
that starts no endpoint's worst path has none there. The static drop is
5.12 mV (0.43%) on VDD and 5.01 mV (0.42%) on VSS, with the pads' own current
left out. Standard cells take 1,000,144 um2, and cells and macros 62.0% of
the core after routing (run 021).

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK under
`$PDK_ROOT`. Make `build/` a link to a scratch folder if you want results kept
outside the checkout.

| command | what it does |
|---|---|
| `make test` | the checks that CI runs: model tests, vector freshness, four-state reset simulation, bench with coverage and mutants, flow through scan stitching, the placement gate, floorplan check, early sign-off (about 16 minutes at `NUM_CORES=8`) |
| `make place` | synthesis, floorplan, macros, scan replacement, power grid and placement into `build/gci_chip/` |
| `make cts` | scan stitching and the clock tree |
| `make route eco final gds` | routing, timing repair on the routed parasitics, the final database, and the GDS with seal ring and fill |
| `make timing-report` | each mode at each corner on the final database with its extracted parasitics |
| `make clock-report`, `make capture-timing` | insertion and skew from the clock pad, and scan capture timing, on the routed chip |
| `make fill-check`, `make top-layer`, `make antenna-strict` | row-gap fill and spare reach, no signal wiring above Metal5, and the kit's antenna deck made stricter, on the final database and GDS |
| `make scan-sim`, `make bist-sim`, `make bist-fault-sim` | scan shift and memory BIST simulations of the final netlist, and a BIST run with a forced read fault |
| `make scan-sim-sdf`, `make bist-sim-sdf` | the same simulations with SDF cell delays at the slow and fast corners |
| `make bist-fault-sim-netlist`, `make bist-fault-sim-netlist-bad` | read faults in a sample bank and a result memory, each found by macro and address through the TAP on the final netlist, and the failure of that run on a wrong expected address |
| `make mutant-equiv`, `make mutant-equiv-bad` | the proof that the surviving sequencer mutant is equivalent, and its failure on a mutant that is not |
| `make mutant-equiv-mbist`, `make mutant-equiv-mbist-bad` | the proof that the surviving BIST data mutant changes nothing that a macro can take, and its failure on a mutant that changes the written data |
| `make unit-cells` | the cells of each unit, synthesized alone |
| `make handoff`, `make pad-map` | the hand-off views with their read-back, and the pad table of the integration notes |
| `make signoff` | the whole level from a clean checkout: model, vectors, reset simulation, flow to GDS and the timing report one after another, then every own check and the hand-off in one `make -k -j 4` beside `signoff run` (outside CI; 3 h 19 min at `NUM_CORES=14` in run 021, with another run beside it for its first 1 h 40 min) |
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
| `tests/` | stimulus and expected results written by the model, and the benches of the own checks |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist`, and the flow's variant |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |

## Open items and weaknesses

The sign-off command's open checks are listed with their figures in
`signoff/pending`. Also open:

- The sign-off command's routing check fails its top layer on the 44 signal
  bond pads, which the kit draws on TopMetal2. The `tool:` row stays in
  `signoff/pending`, with `make top-layer` as the own check in its place; it
  was tried again with the command's version 1.6d and reads the same. The
  release run fails on this row alone.
- The strict antenna deck flags 3 inputs on run 021's GDS, each a pair of
  gates inside a lane flip-flop: the clock input of `pass_active_reg` of
  lane 7 (201.0 on Metal3), and the data or scan data input of `word[9]_reg`
  of lane 4 (200.6 on Metal4) and of `sum_i[7]_reg` of lane 1 (200.8 on
  Metal4). They lie within the 220 that the sign-off command's closing notes
  let stand, but over the kit's 200, so `make antenna-strict` fails and they
  stay listed in `signoff/pending`. OpenROAD counts the clock pin at 199.47,
  just under the limit, and the flow's antenna rounds end once no net is over
  it, with no margin, so no diode was added. A trial outside the flow on a
  copy of the release database (run 022) put a diode beside each of the 18
  pins within 5% of their limit in OpenROAD's count, routed again, and ran one
  antenna round: the strict deck then found 0 markers, with setup at +0.124
  ns and hold at +0.012 ns. The flow does not do this yet, and sign-off was
  not run on that database. No diode has been added beside gates that macro
  outputs drive.
- Hold at the fast corner is +0.012 ns, on the repair's margin of 0.05 ns
  less the routing that followed it.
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
