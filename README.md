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

The design is **not signed off**. The full-size chip has been rebuilt from an
empty build folder, routed, repaired on the parasitics that sign-off uses, and
streamed with the kit's seal ring and density fill (run 014). Its whole
sign-off run meets setup and hold in every mode at every corner, and passes
DRC, LVS, IR drop, power, the bench on both netlists, equivalence, crossings,
coverage and mutants. Four checks stay open with small counts, listed with
their figures in `signoff/pending`: two antenna nets, one spare tie net with
partial parasitics, a few slew, capacitance and clock-fanout misses, and the
clock slew of four spare flip-flops. The routing row is the command's own
fault (`tool:`).

The RTL was frozen at commit `8cad06a` (run 010). One change followed, with
its reason in run 012's sign-off: the sign tree registers the selected lane
result ahead of its pair sums (commit `47bbf58`), which adds one cycle of
latency and nothing to the bin time. The die keeps the outline of RTL freeze,
2,697 um square around a 1,977 um core.

## Targets and results

The figures below come from run 014, a build of commit `e6464c1` from an
empty build folder, stage by stage as `make signoff` runs them, and from
sign-off run 5 on it (`signoff run signoff/gci_chip.toml --record`), whose
figures `runs/signoff.csv` holds. Bench, coverage and mutants are from the
same run.

| target | limit | measured | source |
|---|---|---|---|
| cycles a bin, 8 lanes | at most 330 | 325.3 (24-bin workload) | bench `+test=workload` |
| search of 192 bins | at most 204,600 cycles | 62,463 (325.3 x 192) | bench `+test=workload` |
| bench on the RTL and both netlists | every run passes | 12 of 12 on each | run 014 |
| RTL coverage | 90% of lines and branches | 98.6% and 97.2% | run 014 |
| mutants caught | 85% and 70% | 93.3% and 100% | run 014 |
| placed cells | about 33,000 planned (ceiling 66,000) | 51,323 | run 014 |
| die area | at most 7,274,000 um2 | 7,273,809 um2 (2,697 um square) | run 014 |
| starting utilization | 54% | 54.1% | run 014 |
| clock insertion from the pad, slow | 3.5 ns | 2.760 ns | run 014, `make clock-report` |
| clock skew, slow | 0.6 ns | 0.501 ns | run 014, `make clock-report` |
| setup, every mode and corner | 0 ns | +0.147 ns (slow) | run 014 |
| hold, every mode and corner | 0 ns | +0.009 ns (fast) | run 014 |
| scan capture, ring and core on `clk` | 0 ns | setup +4.887 ns, hold +0.009 ns | run 014, `make capture-timing` |
| output clock-to-out into 10 pF | 12 ns | 8.66 ns worst (`out_valid`, slow) | run 014 |
| scan shift through all four chains, final netlist | passes | passes | run 014, `make scan-sim` |
| memory BIST and TAP on the final netlist | passes | passes, also with slow and fast SDF | run 014, `make bist-sim bist-sim-sdf` |
| scan shift with SDF | passes | passes at slow and fast | run 014, `make scan-sim-sdf` |
| BIST with a forced read fault | the faulted bank and address found | bank 5, address 677 | run 014, `make bist-fault-sim` |
| four-state reset simulation | no unknown control output | passes | `make xcheck` |
| hand-off views read back | every view | GDS, netlists, LEF, and SPEF, SDC and Liberty of 9 modes and corners | run 014, `make handoff` |
| routing | no overflow, no violation | 0 overflow, 0 router violations | run 014 |
| signal wiring above Metal5 | none | none | run 014, `make top-layer` |
| antennas | clean | 2 nets | run 014 |
| strict antenna deck | clean | 6 inputs over 200 (worst 491.3), from 36 in run 012 | run 014, `make antenna-strict` |
| row-gap fill and spare reach | every gap, 250 um | every gap, within reach | run 014, `make fill-check` |
| static IR drop | 1.6% at the workload | 0.43% VDD, 0.42% VSS | run 014 |
| power at the workload | | 64.27 mW | run 014 |
| DRC | clean | clean (sign-off's deck, extra rules not run) | run 014 |
| LVS | clean | clean | run 014 |

## Margins

From run 014's final database, timed in the `func` mode in one session a
corner with the extracted parasitics that sign-off uses (`make
timing-report`, `scripts/gci_port_margins.tcl`).

| mode | slow setup | slow hold | typical setup | typical hold | fast setup | fast hold |
|---|---|---|---|---|---|---|
| func | +0.147 | +0.100 | +2.917 | +0.047 | +3.232 | +0.009 |
| shift | +4.887 | +0.100 | +7.493 | +0.047 | +8.843 | +0.009 |
| mbist | +0.147 | +0.100 | +2.917 | +0.047 | +3.232 | +0.009 |

Slacks are in ns, with the 0.3 ns setup uncertainty and 5% derates in. The
flow's last figures equal sign-off's in every mode and corner (run 014).

| ports | figure | slow | fast |
|---|---|---|---|
| `out_data[7:0]`, `out_valid`, `out_last`, `out_irq` | clock-to-out from the `clk` pad into 10 pF, against 12 ns | 7.92 to 8.66 ns | 3.41 to 3.60 ns |
| same | setup and hold slack against the 0 to 12 ns output window | +2.742 ns, +5.515 ns | +7.977 ns, +2.091 ns |
| `link_data[7:0]`, `link_valid`, `link_frame`, `link_strobe` | setup and hold slack against the 2 to 18 ns input window | +19.280 ns, +0.426 ns | +20.222 ns, +1.259 ns |
| `out_ready` | hold slack | +0.400 ns | none in the list |
| `ring_sdi`, `ring_load` | worst slack | setup +50.801 ns, hold +0.785 ns | setup +53.283 ns, hold +0.212 ns |
| `ring_sdo` | setup and hold slack | +46.222 ns, +7.205 ns | +51.175 ns, +2.746 ns |
| `tap_tdo` | setup and hold slack | +22.887 ns, +54.074 ns | +26.843 ns, +51.578 ns |

Port slacks are the worst of the paths that start or end at each port in
sign-off's own endpoint list (`scripts/gci_port_slacks.py`), and a port that
starts no endpoint's worst path has none there. The static drop is 5.10 mV
(0.43%) on VDD and 4.99 mV (0.42%) on VSS, with the pads' own current left
out. Standard cells take 997,343 um2 and cells and macros 61.9% of the core
after routing.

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
| `make unit-cells` | the cells of each unit, synthesized alone |
| `make handoff`, `make pad-map` | the hand-off views with their read-back, and the pad table of the integration notes |
| `make signoff` | the whole level from a clean checkout to GDS, every own check and `signoff run` (about six hours at `NUM_CORES=10`; outside CI) |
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

- The strict antenna deck flags 6 inputs on run 014's GDS. Two are above 220
  (491.3 on the net that sign-off also flags, and 290.4), and four lie from
  200.6 to 213.5. On run 012's GDS it flagged 36, among them 13 SRAM inputs,
  which the diodes beside every macro input now guard.
- Hold at the fast corner is +0.009 ns, on the repair's margin of 0.05 ns
  less the routing that followed it.
- A last repair stage (`flow/gci_fix.tcl`, not yet in `make`) is meant to close
  the electrical, parasitics and antenna rows: it ties each pin of a split
  tie net from its own tie cell, splits the four clock buffers with 16 loads,
  repairs slew and capacitance again, and repairs antennas once more.
- The clock slew of the spare flip-flops comes from their place on the spare
  grid, far from other sinks. The tree stage does not yet check it.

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
- Mutant 23 of the sign-off draw (the BIST data value in the idle state)
  survives. It changes the BIST data pins only while no BIST write happens,
  so no test at the ports can show it. It has not been proved equivalent.
  The sequencer's bin start mutant survives the sign-off run and is proved
  equivalent by `make mutant-equiv`.
- The faulted BIST bench is an RTL bench, not yet run on the final netlist.
  It runs in the sign-off command's coverage and mutants as an extra bench, which a release run does not count, because the main
  bench already holds the most runs allowed. It forces faults only on the
  eight sample banks, and finds the failing address by repeated runs, since
  the BIST reports no address.
- The SDF simulations annotate cell delays only. Icarus drops interconnect
  delays, conditional arcs and timing checks, and the SRAM models have no
  delays, so they do not check timing. The kit's fast SRAM Liberty is
  characterised at -55 C, the cells at -40 C.
- The hand-off's Liberty model counts the link ports from `clk`, since the
  model writer drops arcs of a generated clock, so its user must apply the
  one-in-four link phase. Its SDC files carry the measured link gate latency
  of this layout.
