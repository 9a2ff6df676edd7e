# GNSS coherent integrator build
#
# make test       checks that CI runs: model, vectors, reset simulation, the TopMetal2 check's own cases, unit benches,
#                 release 2.1's BIST status proof and RTL BIST bench, bench, flow to placement, early sign-off
# make place      the flow through placement into build/gci_chip
# make signoff    the level from a clean checkout to GDS, the sign-off command, every own check and the extra DRC rule
#                 tables, outside CI, for releases 2.0 and 2.1 side by side (make signoff-chip and make signoff-eco alone)

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/gci_chip.toml

.PHONY: all test model vectors vectors-check bench early xcheck floorplan-check

all: place

include flow/flow.mk
-include flow/checks.mk
-include flow/handoff.mk
-include tests/checks.mk
-include tests/sim.mk
-include eco/eco.mk

# Reference model and its vectors
model:
	$(PYTHON) -m pytest -q model/tests

vectors:
	$(PYTHON) model/gci_vectors.py --out tests/cases

vectors-check:
	$(PYTHON) model/gci_vectors.py --check tests/cases

# Bench, coverage and mutants through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff_bench

# Constraints and placement through the sign-off command's early run
early: $(GCI_BUILD)/7_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(GCI_BUILD)/7_stitch.odb -j $(NUM_CORES) --out build/signoff_early

# Four-state reset simulation
xcheck:
	$(PYTHON) scripts/gci_reset_xcheck.py

floorplan-check: $(GCI_BUILD)/7_stitch.odb
	$(PYTHON) scripts/gci_check_floorplan.py $(GCI_BUILD)/7_stitch.odb

test: model vectors-check xcheck tm2-wide-space-bad tree-sim strobe-sim eco-status-proof eco-status-proof-bad eco-bist-sim-rtl bench place \
  place-gate floorplan-check early

# Cells of each unit, synthesized alone
.PHONY: unit-cells
unit-cells:
	mkdir -p $(GCI_BUILD)/logs
	yosys -c scripts/gci_unit_cells.tcl > $(GCI_BUILD)/logs/unit_cells.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/unit_cells.log; exit 1)
	cat $(GCI_BUILD)/reports/unit_cells.txt

# Placed cells of a finished build by cause, with the buffers and diodes that later stages made needless
# The target names no database as a prerequisite, so that it can read a kept build without rebuilding or stamping it.
BREAKDOWN_DIR ?= build/cell_breakdown
BREAKDOWN_JOBS ?= 4
SIGNOFF_REPORT ?= build/signoff_full/report.json
.PHONY: cell-breakdown
cell-breakdown:
	$(PYTHON_EXE) scripts/gci_cell_breakdown.py $(GCI_BUILD)/6_final.odb --out $(BREAKDOWN_DIR) --jobs $(BREAKDOWN_JOBS) \
	  $(if $(wildcard $(SIGNOFF_REPORT)),--signoff $(SIGNOFF_REPORT))

# Core unit bench at 6, 7 and 8 lanes, outside CI
.PHONY: lanes-sim
lanes-sim:
	scripts/gci_lanes_sim.sh

# Scan shift and memory BIST simulations of the final netlist
# Release 2.0's IDCODE, since the netlist BIST bench expects release 2.1's by default
BIST_NETLIST_OPTIONS ?= --idcode 16C1B001
.PHONY: scan-sim bist-sim
scan-sim: $(GCI_BUILD)/6_final.odb
	scripts/gci_scan_shift_sim.sh $(GCI_BUILD)/6_final.v

bist-sim: $(GCI_BUILD)/6_final.odb
	scripts/gci_bist_netlist_sim.sh $(BIST_NETLIST_OPTIONS) $(GCI_BUILD)/6_final.v

# The kit's DRC deck with its extra rule tables, on the final GDS
# A release run leaves the extra tables out above 10,000 cells, so this runs the drc check alone with them, in a
# configuration and a report folder of its own. DRC_EXTRA_BUILD names another build folder of the level.
DRC_EXTRA_BUILD ?= $(GCI_BUILD)
DRC_EXTRA_OUT ?= build/signoff_drc_extra
DRC_EXTRA_JOBS ?= 8
.PHONY: drc-extra
drc-extra:
	@test -f $(DRC_EXTRA_BUILD)/6_final.gds || { echo "drc-extra: no $(DRC_EXTRA_BUILD)/6_final.gds, make gds first"; exit 1; }
	signoff run signoff/gci_chip_extra_drc.toml --only drc -D build=$(DRC_EXTRA_BUILD) -j $(DRC_EXTRA_JOBS) --out $(DRC_EXTRA_OUT)

# Whole sign-off run of both releases
# The RTL checks run first. The two releases then run side by side, each its flow to GDS at FLOW_CORES threads, its
# sign-off command beside its own layout checks, and the kit's extra DRC rule tables on its GDS (make signoff-chip for
# release 2.0, make signoff-eco for release 2.1), while the RTL proofs run beside them one at a time. Each part writes
# a log of its own into SIGNOFF_LOGS, which the target prints at its end. Every step runs even after a failure, and the
# target fails if any step did.
OWN_CHECKS := clock-report capture-timing fill-check top-layer antenna-strict tm2-wide-space scan-sim bist-sim \
  bist-fault-sim-netlist bist-fault-sim-netlist-bad bist-sim-sdf scan-sim-sdf handoff pad-map
RTL_PROOFS := bist-fault-sim mutant-equiv mutant-equiv-bad mutant-equiv-mbist mutant-equiv-mbist-bad mutant-equiv-core \
  mutant-equiv-core-bad
OWN_CHECK_JOBS ?= 4
SIGNOFF_JOBS ?= 10
FLOW_CORES ?= 7
RELEASE_SIGNOFF_JOBS ?= 6
RELEASE_CHECK_JOBS ?= 2
SIGNOFF_LOGS ?= build/signoff_logs
.PHONY: signoff signoff-chip rtl-proofs
signoff:
	status=0; \
	for target in model vectors-check xcheck tree-sim strobe-sim; do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	echo "signoff: releases 2.0 and 2.1 side by side at $(FLOW_CORES) threads each, and the RTL proofs, logs in $(SIGNOFF_LOGS)"; \
	$(MAKE) --no-print-directory NUM_CORES=$(FLOW_CORES) SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS) \
	  OWN_CHECK_JOBS=$(RELEASE_CHECK_JOBS) DRC_EXTRA_JOBS=$(FLOW_CORES) signoff-chip > $(SIGNOFF_LOGS)/release_2_0.log 2>&1 & chip=$$!; \
	$(MAKE) --no-print-directory NUM_CORES=$(FLOW_CORES) SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS) \
	  OWN_CHECK_JOBS=$(RELEASE_CHECK_JOBS) DRC_EXTRA_JOBS=$(FLOW_CORES) signoff-eco > $(SIGNOFF_LOGS)/release_2_1.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory rtl-proofs > $(SIGNOFF_LOGS)/rtl_proofs.log 2>&1 & proofs=$$!; \
	if wait $$chip; then echo "signoff: release 2.0 passed"; else echo "signoff: release 2.0 failed"; status=1; fi; \
	if wait $$eco; then echo "signoff: release 2.1 passed"; else echo "signoff: release 2.1 failed"; status=1; fi; \
	if wait $$proofs; then echo "signoff: RTL proofs passed"; else echo "signoff: RTL proofs failed"; status=1; fi; \
	for log in rtl_proofs release_2_0 release_2_1; do echo "signoff: ==== $(SIGNOFF_LOGS)/$$log.log"; cat $(SIGNOFF_LOGS)/$$log.log; done; \
	exit $$status

# RTL proofs of the own checks, one at a time, each run even after a failure
rtl-proofs:
	$(MAKE) --no-print-directory -k -j 1 $(RTL_PROOFS)

# Release 2.0 from its flow to GDS, its sign-off command beside its own checks, then the extra DRC rule tables
signoff-chip:
	status=0; \
	for target in place-gate floorplan-check gds timing-report; do \
	  echo "signoff-chip: make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff-chip: $$target failed"; status=1; }; \
	done; \
	mkdir -p $(GCI_BUILD)/logs; \
	echo "signoff-chip: make -k -j $(OWN_CHECK_JOBS) $(OWN_CHECKS), log in $(GCI_BUILD)/logs/own_checks.log"; \
	$(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) NUM_CORES=2 ANTENNA_THREADS=4 $(OWN_CHECKS) \
	  > $(GCI_BUILD)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_full || status=1; \
	if wait $$own; then echo "signoff-chip: own checks passed"; else echo "signoff-chip: own checks failed"; status=1; fi; \
	cat $(GCI_BUILD)/logs/own_checks.log; \
	echo "signoff-chip: make drc-extra"; \
	$(MAKE) --no-print-directory drc-extra || status=1; \
	exit $$status
