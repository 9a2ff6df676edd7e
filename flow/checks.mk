# Own layout checks

NUM_CORES ?= 8
GCI_BUILD ?= build/gci_chip
OPENROAD ?= openroad -no_init -exit
ANTENNA_THREADS ?= $(NUM_CORES)
ANTENNA_OUT ?= $(GCI_BUILD)/antenna_strict
TOP_LAYER_LOG ?= $(GCI_BUILD)/logs/13_top_layer.log
TM2_WIDE_SPACE_OUT ?= $(GCI_BUILD)/tm2_wide_space
TM2_WIDE_SPACE_CASES ?= build/tm2_wide_space_cases

.PHONY: antenna-strict top-layer tm2-wide-space tm2-wide-space-bad

# TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR) on the final GDS
tm2-wide-space: $(GCI_BUILD)/6_final.gds
	scripts/gci_tm2_wide_space.sh --out $(TM2_WIDE_SPACE_OUT) $(GCI_BUILD)/6_final.gds

# The same deck on small layouts: two must fail and three pass
tm2-wide-space-bad:
	rm -rf $(TM2_WIDE_SPACE_CASES)
	klayout -zz -rd out=$(TM2_WIDE_SPACE_CASES) -r scripts/gci_tm2_wide_space_cases.py
	scripts/gci_tm2_wide_space.sh --cases $(TM2_WIDE_SPACE_CASES)

# Antennas on the GDS with the driver's diffusion counted only from the metal that joins it
antenna-strict: $(GCI_BUILD)/6_final.gds
	scripts/gci_antenna_strict.sh --threads $(ANTENNA_THREADS) --out $(ANTENNA_OUT) $(GCI_BUILD)/6_final.gds

# Signal wiring above Metal5 in the routed database
top-layer: $(GCI_BUILD)/6_final.odb
	@mkdir -p $(dir $(TOP_LAYER_LOG))
	GCI_TOP_LAYER_DB=$(GCI_BUILD)/6_final.odb $(OPENROAD) -threads 1 scripts/gci_top_layer.tcl > $(TOP_LAYER_LOG) 2>&1 \
	  || (tail -30 $(TOP_LAYER_LOG); exit 1)
	grep "top-layer:" $(TOP_LAYER_LOG)
