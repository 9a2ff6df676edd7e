# Metal-only ECO of release 2.1

ECO_BASE ?= $(GCI_BUILD)
ECO_BUILD ?= build/gci_chip_eco
ECO_SRC ?= build/eco_src
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(GCI_RTL_FILES))

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/stamp

# Copy the frozen RTL and bench, then apply the patches
$(ECO_SRC)/stamp: eco/gci_rtl.patch eco/gci_tb.patch $(wildcard rtl/*.sv) tb/gci_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/gci_rtl.patch
	[ ! -s eco/gci_tb.patch ] || patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/gci_tb.patch
	touch $@

# Synthesize the patched RTL with the frozen synthesis script
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/stamp flow/gci_synth.tcl flow/gci_settings.tcl
	mkdir -p $(ECO_BUILD)/logs
	GCI_BUILD=$(ECO_BUILD) GCI_RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/gci_synth.tcl > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1)
	grep "GCI:" $(ECO_BUILD)/logs/1_synth.log

# Wire the changes into release 2.0's final database
# The scan chains stay as release 2.0 stitched them, so the scan shift simulation reads its chain report.
.PHONY: metal-eco
metal-eco: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/stamps/metal_eco.sha: FORCE
	$(call stamp_recipe,flow/gci_metal_eco.tcl flow/gci_wire_dump.tcl scripts/gci_rerouted_nets.py flow/gci_antennas.tcl flow/gci_unrouted.tcl $(FLOW_TCL) $(GCI_SDC))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/metal_eco.sha $(ECO_BASE)/6_final.odb
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp $(ECO_BASE)/reports/7_stitch_chains.txt $(ECO_BUILD)/reports/7_stitch_chains.txt
	GCI_BUILD=$(ECO_BUILD) GCI_ECO_BASE=$(ECO_BASE) $(OPENROAD) flow/gci_metal_eco.tcl > $(ECO_BUILD)/logs/12_metal_eco.log 2>&1 \
	  || (grep "GCI:" $(ECO_BUILD)/logs/12_metal_eco.log; tail -20 $(ECO_BUILD)/logs/12_metal_eco.log; exit 1)
	grep "GCI:" $(ECO_BUILD)/logs/12_metal_eco.log
	for stage in before after; do \
	  database=$$([ $$stage = before ] && echo $(ECO_BASE) || echo $(ECO_BUILD))/6_final.odb; \
	  GCI_WIRE_DUMP_DB=$$database GCI_WIRE_DUMP_OUT=$(ECO_BUILD)/reports/12_wires_$$stage.txt \
	    $(OPENROAD) -threads 1 flow/gci_wire_dump.tcl > $(ECO_BUILD)/logs/12_wires_$$stage.log 2>&1 || exit 1; \
	done
	$(PYTHON_EXE) scripts/gci_rerouted_nets.py $(ECO_BUILD)/reports/12_wires_before.txt \
	  $(ECO_BUILD)/reports/12_wires_after.txt --out $(ECO_BUILD)/reports/12_metal_eco_nets.txt \
	  || { rm -f $@; exit 1; }

# Steps on the ECO database
# The flow's rules run on the ECO's build folder with its final database taken as made, so that make never rebuilds
# it through the flow's stages.
ECO_MAKE = $(MAKE) --no-print-directory GCI_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb
ECO_IDCODE ?= 26C1B001
# The pad map of the integration notes stays release 2.0's: the hand-off's pad table is checked against the RTL on
# the ECO database, whose pads the frozen check holds unchanged.
ECO_OWN_CHECKS := clock-report capture-timing fill-check top-layer antenna-strict scan-sim scan-sim-sdf bist-sim \
  bist-sim-sdf bist-fault-sim-netlist bist-fault-sim-netlist-bad handoff
ECO_SIGNOFF_CONFIG := signoff/gci_chip_eco.toml
ECO_TIMING_MODES ?= func shift mbist

.PHONY: eco-frozen eco-gds eco-timing eco-checks eco-signoff

# Frozen layers and cells, on the database before the fill
# The cell goals are judged in the whole run, since the locked goals need figures of other checks; here the four cell
# figures of the frozen check must be 0.
eco-frozen: $(ECO_BUILD)/6_final.odb
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen -j 2 -D base=$(ECO_BASE) --out build/signoff_eco_frozen
	$(PYTHON_EXE) -c 'import json, sys; \
	  figures = json.load(open("build/signoff_eco_frozen/report.json"))["checks"]["frozen"]["figures"]; \
	  values = {name: figures[name]["value"] for name in sorted(figures)}; print("eco-frozen:", values); \
	  sys.exit(any(values[name] != 0 for name in ("cells_added", "cells_removed", "cells_moved", "cells_resized")))'

eco-gds: $(ECO_BUILD)/6_final.odb
	$(ECO_MAKE) gds

# Touched nets timed on release 2.0's and the ECO's parasitics, each mode and corner in a session of its own
eco-timing: $(ECO_BUILD)/6_final.odb
	$(ECO_MAKE) extract timing-report
	rm -f $(ECO_BUILD)/reports/12_metal_eco_timing.txt
	for corner in slow fast; do \
	  for mode in $(ECO_TIMING_MODES); do \
	    for label in before after; do \
	      timed=$$([ $$label = before ] && echo $(ECO_BASE) || echo $(ECO_BUILD)); \
	      GCI_BUILD=$(ECO_BUILD) GCI_ECO_TIMING_BUILD=$$timed GCI_ECO_TIMING_LABEL=$$label GCI_TIMING_CORNER=$$corner \
	        GCI_TIMING_MODE=$$mode NUM_CORES=2 $(OPENROAD) flow/gci_metal_eco_timing.tcl \
	        > $(ECO_BUILD)/logs/12_metal_eco_timing_$${label}_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done & \
	  done; \
	done; wait
	for corner in slow fast; do for mode in $(ECO_TIMING_MODES); do for label in before after; do \
	  grep "GCI: touched" $(ECO_BUILD)/logs/12_metal_eco_timing_$${label}_$${mode}_$$corner.log || exit 1; \
	done; done; done > $(ECO_BUILD)/reports/12_metal_eco_timing.txt
	cat $(ECO_BUILD)/reports/12_metal_eco_timing.txt

# Own checks on the ECO database, with the new IDCODE in the netlist BIST bench
eco-checks: $(ECO_BUILD)/6_final.odb
	$(ECO_MAKE) -k -j $(OWN_CHECK_JOBS) NUM_CORES=2 ANTENNA_THREADS=4 BIST_NETLIST_OPTIONS="--idcode $(ECO_IDCODE)" \
	  GCI_BIST_OUT=$(ECO_BUILD)/bist_netlist_sim GCI_SCAN_OUT=$(ECO_BUILD)/scan_shift $(ECO_OWN_CHECKS)

# Sign-off command on the ECO
eco-signoff: $(ECO_BUILD)/6_final.odb
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D base=$(ECO_BASE) --out build/signoff_eco
