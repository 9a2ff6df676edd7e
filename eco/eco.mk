# Release 2.1, laid out from the patched RTL

ECO_BUILD ?= build/gci_chip_eco
ECO_SRC ?= build/eco_src
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(GCI_RTL_FILES))
ECO_IDCODE ?= 26C1B001
ECO_SIGNOFF_CONFIG := signoff/gci_chip_eco.toml

.PHONY: eco-src eco-synth eco-xcheck eco-status-proof eco-status-proof-bad eco-bist-sim-rtl eco-gds eco-checks eco-signoff signoff-eco

eco-src: $(ECO_SRC)/stamp

# Copy the frozen RTL and bench, then apply the patches
$(ECO_SRC)/stamp: eco/gci_rtl.patch eco/gci_tb.patch $(wildcard rtl/*.sv) tb/gci_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/gci_rtl.patch
	[ ! -s eco/gci_tb.patch ] || patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/gci_tb.patch
	touch $@

# Flow rules on the patched RTL, in a build folder of their own, with the setup mend before the final database
ECO_MAKE = $(MAKE) --no-print-directory GCI_BUILD=$(ECO_BUILD) GCI_RTL_FILES="$(ECO_RTL_FILES)" GCI_FINAL_FROM=10_mend

eco-synth: eco-src
	$(ECO_MAKE) synth

eco-gds: eco-src
	$(ECO_MAKE) place-gate floorplan-check gds timing-report

# RTL checks on the patched copy
eco-xcheck: eco-src
	$(PYTHON) scripts/gci_reset_xcheck.py --files $(ECO_RTL_FILES)

eco-status-proof: eco-src
	GCI_STATUS_RTL=$(ECO_SRC)/rtl scripts/gci_status_proof.sh

# BIST and TAP bench on the patched RTL
eco-bist-sim-rtl: eco-src
	GCI_BIST_OUT=build/bist_rtl_sim_eco scripts/gci_bist_netlist_sim.sh --rtl $(ECO_SRC)/rtl --idcode $(ECO_IDCODE)

# Busy let fall before done rises must fail the same proof
eco-status-proof-bad: eco-src
	@GCI_STATUS_RTL=$(ECO_SRC)/rtl scripts/gci_status_proof.sh --bad | tee build/status_proof_bad.log; \
	if grep -q "^status proof: PASS" build/status_proof_bad.log; then \
	  echo "eco-status-proof-bad: the proof passed an order that shows a cancelled run"; exit 1; \
	elif grep -q "a property fails: .*cancel_after_reset" build/status_proof_bad.log; then \
	  echo "eco-status-proof-bad: the proof failed as it must"; \
	else \
	  echo "eco-status-proof-bad: the run broke before the proof"; exit 1; \
	fi

# Own checks on the release 2.1 database, with its IDCODE in the netlist BIST bench
ECO_OWN_CHECKS := clock-report capture-timing fill-check top-layer antenna-strict tm2-wide-space scan-sim scan-sim-sdf bist-sim \
  bist-sim-sdf bist-fault-sim-netlist bist-fault-sim-netlist-bad handoff
eco-checks: eco-src
	$(ECO_MAKE) -k -j $(OWN_CHECK_JOBS) NUM_CORES=2 ANTENNA_THREADS=4 BIST_NETLIST_OPTIONS="--idcode $(ECO_IDCODE)" \
	  GCI_BIST_OUT=$(ECO_BUILD)/bist_netlist_sim GCI_SCAN_OUT=$(ECO_BUILD)/scan_shift $(ECO_OWN_CHECKS)

eco-signoff: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_eco

# Whole release 2.1 run, with the extra DRC rule tables on its GDS at the end
# As in make signoff-chip, every step runs after a failure, and the own checks build beside the sign-off command.
signoff-eco:
	status=0; \
	for target in eco-src eco-xcheck eco-status-proof eco-status-proof-bad eco-bist-sim-rtl eco-gds; do \
	  echo "signoff-eco: make $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "signoff-eco: $$target failed"; status=1; }; \
	done; \
	mkdir -p $(ECO_BUILD)/logs; \
	echo "signoff-eco: make eco-checks, log in $(ECO_BUILD)/logs/own_checks.log"; \
	$(MAKE) --no-print-directory eco-checks > $(ECO_BUILD)/logs/own_checks.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	if wait $$own; then echo "signoff-eco: own checks passed"; else echo "signoff-eco: own checks failed"; status=1; fi; \
	cat $(ECO_BUILD)/logs/own_checks.log; \
	echo "signoff-eco: make drc-extra"; \
	$(MAKE) --no-print-directory drc-extra DRC_EXTRA_BUILD=$(ECO_BUILD) DRC_EXTRA_OUT=build/signoff_drc_extra_eco || status=1; \
	exit $$status
