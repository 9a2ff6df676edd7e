Runs
====

Each row is one run that decided something. The records beside this table
give the tool's own lines, the diagnosis and the fix. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.3 ns of setup uncertainty; before
the clock tree, clocks are ideal. Hold is at the fast corner. ``signoff.csv``
is written by ``signoff run signoff/gci_chip.toml --record`` (runs 012, 014,
019, 028 and 036), and later whole runs are compared with it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - 001 first synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 651,506
   * - 002 first placement
     - placement
     - -2.452
     - -324.4
     -
     -
     -
     - 651,506
   * - 003 RTL round 0
     - placement
     - -2.500
     - -257
     -
     -
     -
     - 652,498
   * - 003 RTL round 2 (kept)
     - placement
     - -0.755
     - -7.81
     -
     -
     -
     - 684,949
   * - 004 placement repair
     - placement
     - +0.134
     - 0
     -
     -
     -
     - 817,906
   * - 005 first clock tree
     - clock tree
     - -0.93
     - -987
     - +0.007
     -
     -
     - 684,949 (synthesis)
   * - 006 first routing (no tree)
     - GDS
     - not judged
     - not judged
     -
     - 0
     - 0 router; 19 density, Pad.fR
     -
   * - 007 tree balance, run 2
     - clock tree
     - -1.074
     - -1460
     - +0.016
     -
     -
     -
   * - 008 reset tree, measured re-taps
     - clock tree
     - -0.164
     - -0.731
     - +0.023
     -
     -
     -
   * - 009 routing of the tree database
     - detailed route
     - -1.113 (global route)
     - -8.99
     - -0.361
     - 0
     - 0 router
     - 2,395,083 with macros
   * - 011 re-taps through feed chains
     - clock tree
     - -0.094
     - -12.43
     - +0.037
     -
     -
     -
   * - 012 timing repair, sign-off run 2
     - GDS, whole sign-off
     - -0.412
     - -3.86
     - -0.042
     - 0
     - 0 router; 1 DRC (M2Fil.h)
     - 2,397,122 with macros
   * - 013 current flow to the tree stage
     - clock tree
     - -0.094
     - -12.43
     - +0.037
     -
     -
     -
   * - 014 closure build, sign-off run 5
     - GDS, whole sign-off
     - +0.147
     - 0
     - +0.009
     - 0
     - 0 router; 0 DRC
     - 997,343 (cells)
   * - 015 fill density, Pad.fR cause
     - fill on run 012's GDS
     -
     -
     -
     -
     - density deck clean
     -
   * - 016 last repairs on run 014's route
     - repair stage, cut off
     - +0.109 (repair's own)
     - 0
     - +0.051 (repair's own)
     -
     - 0 router
     -
   * - 017 build from an empty folder
     - GDS, sign-off subset
     - +0.086
     - 0
     - +0.013
     - 0
     - 0 router; 16 nets without wire
     -
   * - 018 repair with its fixes
     - GDS, sign-off subset
     - +0.121
     - 0
     - +0.012
     - 0
     - 0 router; 0 nets without wire
     -
   * - 019 final stage's supplies, sign-off run 6
     - GDS, whole sign-off
     - +0.121
     - 0
     - +0.012
     - 0
     - 0 router; 0 DRC
     - 1,000,103 (cells)
   * - 020 clock buffers by slew, third antenna round
     - GDS, sign-off subset
     - +0.128
     - 0
     - +0.012
     - 0
     - 0 router; 0 antenna nets
     -
   * - 021 release 1.0, clean checkout, sign-off run 7
     - GDS, whole sign-off and release run
     - +0.128
     - 0
     - +0.012
     - 0
     - 0 router; 0 DRC
     - 1,000,144 (cells)
   * - 022 diodes at pins near the antenna limit (trial outside the flow)
     - GDS, strict antenna deck
     - +0.124
     - 0
     - +0.012
     - 0
     - 0 antenna nets; strict deck 0 markers
     -
   * - 023 margin diodes and antenna closing, release 1.1, sign-off run 8
     - GDS, whole sign-off and release run
     - +0.127
     - 0
     - +0.012
     - 0
     - 0 router; 0 DRC; strict deck 0 markers
     - 1,000,297 (cells)
   * - 024 one uninterrupted make signoff from a clean checkout, sign-off run 9
     - GDS, whole sign-off
     - +0.127
     - 0
     - +0.012
     - 0
     - 0 router; 0 DRC; strict deck 0 markers
     - 1,000,297 (cells)
   * - 025 placed cells by cause, read from run 024's databases
     - analysis
     -
     -
     -
     -
     -
     - 1,000,297 (cells)
   * - 026 antenna misses read on run 024's database, one round
     - detailed route
     -
     -
     -
     - 0
     - 0 router; 2 antenna nets left
     -
   * - 027 first build of release 2.0 (new sign tree, new outline)
     - GDS
     - -0.004
     - -0.004
     - -0.061
     - 0
     - 0 router
     - 916,648 (cells)
   * - 028 first clean make signoff of release 2.0, with the closing repair
     - GDS, whole sign-off
     - +0.063
     - 0
     - -0.061
     - 0
     - 0 router; 0 DRC; strict deck 0 markers
     - 917,497 (cells)
   * - 029 clean make signoff with delay cells at hold endpoints, stopped
     - antenna closing stage (guard count)
     -
     -
     -
     - 0
     - 0 router
     -
   * - 030 clean make signoff with the hold mend and the guard recount
     - GDS, whole sign-off (OPEN); own checks: antenna-strict, core mutant proof
     - +0.176
     - 0
     - +0.049
     - 0
     - 0 router; 0 DRC; strict deck 10 markers
     - 917,638 (cells)
   * - 031 clean make signoff with diodes given back to memory inputs
     - GDS, whole sign-off (OPEN); own check: antenna-strict
     - +0.070
     - 0
     - +0.049
     - 0
     - 0 router; 0 DRC; strict deck 10 markers
     - 917,805 (cells)
   * - 032 clean make signoff with left-behind diodes moved back, stopped
     - route stage (stopped: run 031's cause found, same route)
     -
     -
     -
     -
     -
     -
   * - 033 clean make signoff with the memory's own wiring counted
     - GDS, whole sign-off (FAIL: electrical)
     - +0.219
     - 0
     - +0.050
     - 0
     - 0 router; 0 DRC; strict deck 0 markers
     - 917,551 (cells)
   * - 034 clean make signoff with the capacitance mend, cut off
     - closing repair (cut off: its machine was shut down; nothing kept)
     -
     -
     -
     -
     -
     -
   * - 035 clean make signoff with the capacitance mend, cut off
     - not known (cut off: its machine was shut down; nothing kept)
     -
     -
     -
     -
     -
     -
   * - 036 release 2.0: clean make signoff with the capacitance mend
     - GDS, whole sign-off (OPEN: routing tool row); every own check passes
     - +0.164
     - 0
     - +0.013
     - 0
     - 0 router; 0 DRC; strict deck 0 markers
     - 917,437 (cells)
