# SDF-annotated netlist simulations

GCI_BUILD ?= build/gci_chip
NUM_CORES ?= 8
SDF_THREADS ?= 2
OPENROAD_SDF = openroad -no_init -exit -threads $(SDF_THREADS)

# Core clock period of each corner's BIST run, in ns
BIST_PERIOD_slow ?= 9.775
BIST_PERIOD_fast ?= 9.775

.PHONY: sdf bist-sim-sdf scan-sim-sdf sim-excerpts bist-fault-sim-netlist bist-fault-sim-netlist-bad

sdf: $(GCI_BUILD)/6_final.slow.sdf $(GCI_BUILD)/6_final.fast.sdf

# Write each corner's SDF in a session of its own
# The extraction writes the fast SPEF beside the slow one, which is the rule's target.
$(GCI_BUILD)/6_final.%.sdf: $(GCI_BUILD)/6_final.odb $(GCI_BUILD)/6_final.slow.spef flow/gci_sdf.tcl
	mkdir -p $(GCI_BUILD)/logs
	GCI_SDF_CORNER=$* GCI_SDF_SPEF=$(GCI_BUILD)/6_final.$*.spef GCI_SDF_OUT=$@ NUM_CORES=$(SDF_THREADS) \
	  $(OPENROAD_SDF) flow/gci_sdf.tcl > $(GCI_BUILD)/logs/11_sdf_$*.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/11_sdf_$*.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/11_sdf_$*.log

# Both corners run even when the first fails, and the target fails if either did
bist-sim-sdf: $(GCI_BUILD)/6_final.v $(GCI_BUILD)/6_final.slow.sdf $(GCI_BUILD)/6_final.fast.sdf
	status=0; \
	for corner in slow fast; do \
	  period=$(BIST_PERIOD_slow); [ $$corner = slow ] || period=$(BIST_PERIOD_fast); \
	  GCI_BIST_OUT=$(GCI_BUILD)/bist_sim_sdf_$$corner scripts/gci_bist_netlist_sim.sh $(BIST_NETLIST_OPTIONS) \
	    --sdf $(GCI_BUILD)/6_final.$$corner.sdf --corner $$corner --core-period $$period $(GCI_BUILD)/6_final.v || status=1; \
	done; \
	exit $$status

scan-sim-sdf: $(GCI_BUILD)/6_final.v $(GCI_BUILD)/6_final.slow.sdf $(GCI_BUILD)/6_final.fast.sdf
	status=0; \
	for corner in slow fast; do \
	  scripts/gci_scan_shift_sim.sh --sdf $(GCI_BUILD)/6_final.$$corner.sdf --corner $$corner \
	    --out $(GCI_BUILD)/scan_shift_sdf_$$corner $(GCI_BUILD)/6_final.v || status=1; \
	done; \
	exit $$status

# Read faults planted in a sample bank and a result memory, each found by macro and address through the TAP
# Each fault is given as macro, address and bit. Both run even when the first fails.
BIST_FAULTS ?= 5:677:19 9:300:45

bist-fault-sim-netlist: $(GCI_BUILD)/6_final.v
	status=0; \
	for fault in $(BIST_FAULTS); do \
	  set -- $$(echo $$fault | tr : ' '); \
	  GCI_BIST_OUT=$(GCI_BUILD)/bist_fault_netlist_$$1 scripts/gci_bist_netlist_sim.sh $(BIST_NETLIST_OPTIONS) --fault-macro $$1 \
	    --fault-address $$2 --fault-bit $$3 $(GCI_BUILD)/6_final.v || status=1; \
	done; \
	exit $$status

# A wrong expected address must fail the run, after the search has found the planted address
bist-fault-sim-netlist-bad: $(GCI_BUILD)/6_final.v
	@GCI_BIST_OUT=$(GCI_BUILD)/bist_fault_netlist_bad scripts/gci_bist_netlist_sim.sh $(BIST_NETLIST_OPTIONS) --fault-macro 8 \
	  --fault-address 37 --fault-bit 2 --expect-address 38 $(GCI_BUILD)/6_final.v; \
	log=$(GCI_BUILD)/bist_fault_netlist_bad/run.log; \
	if grep -q "^bist netlist: PASS" $(GCI_BUILD)/bist_fault_netlist_bad/summary.txt; then \
	  echo "bist-fault-sim-netlist-bad: the run passed with a wrong expected address"; exit 1; \
	elif grep -q "^bist netlist: result: macro 8, address 37," $$log && \
	     grep -q "ERROR: macro 8 first fails at address 37, expected macro 8, address 38$$" $$log && \
	     [ "$$(grep -c ERROR $$log)" = 1 ]; then \
	  echo "bist-fault-sim-netlist-bad: the run failed as it must, on the expected address alone"; \
	else \
	  echo "bist-fault-sim-netlist-bad: the run broke before the address was compared"; exit 1; \
	fi

# Log excerpts of every netlist simulation, from the logs the runs above left
SIM_EXCERPTS ?= runs/021_netlist_sims_excerpts.txt
sim-excerpts:
	tests/bist/gci_sim_excerpts.sh > $(SIM_EXCERPTS)
