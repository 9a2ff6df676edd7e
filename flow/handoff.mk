# Hand-off rules

HANDOFF = $(GCI_BUILD)/handoff
HANDOFF_LOGS = $(GCI_BUILD)/logs/handoff
HANDOFF_REPORTS = $(GCI_BUILD)/reports
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist

# Extracted parasitics, HANDOFF_SPEF.CORNER.spef, written by the extraction of the final database
HANDOFF_SPEF ?= $(GCI_BUILD)/6_final
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_typ = 1.0
HANDOFF_CAP_SCALE_fast = 0.88

HANDOFF_VIEWS = $(HANDOFF)/gci_chip.gds $(HANDOFF)/gci_chip.v $(HANDOFF)/gci_chip.pg.v $(HANDOFF)/gci_chip.lef \
  $(HANDOFF)/gci_chip.pads.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gci_chip.$(corner).spef $(HANDOFF)/gci_chip.$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gci_chip.$(mode).$(corner).sdc))
HANDOFF_READBACKS = $(HANDOFF_REPORTS)/handoff_readback_gds.txt $(HANDOFF_REPORTS)/handoff_readback_abstract.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/handoff_readback_$(mode)_$(corner).txt))

.PHONY: handoff pad-map

# Every view is read back by a tool that consumes it before the manifest is written, and a stale manifest is removed
# whenever a view or a read-back is made again.
# Negative case: truncate a view, for example truncate -s 1M $(HANDOFF)/gci_chip.slow.spef, and make handoff fails in
# its read-back and leaves no manifest. Remove the view to have it made again.
# On a build made before the current flow scripts, add -o $(GCI_BUILD)/6_final.odb -o $(GCI_BUILD)/6_final.gds, or
# make rebuilds the whole flow to bring the final database up to date first.
handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: flow/gci_handoff_manifest.py $(HANDOFF_VIEWS) $(HANDOFF_READBACKS)
	$(PYTHON_EXE) flow/gci_handoff_manifest.py $(HANDOFF) $(GCI_BUILD)/6_final.odb

# Copy the final GDS with seal ring and fill
$(HANDOFF)/gci_chip.gds: $(GCI_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/manifest.txt
	cp $< $@

# Write both netlists and the abstract
$(HANDOFF)/gci_chip.v $(HANDOFF)/gci_chip.pg.v $(HANDOFF)/gci_chip.lef &: flow/gci_handoff_views.tcl $(GCI_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/manifest.txt
	GCI_HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/gci_handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/views.log; exit 1)
	grep "handoff:" $(HANDOFF_LOGS)/views.log

# List the pads with their bond-pad centres, checked against the RTL
$(HANDOFF)/gci_chip.pads.csv: scripts/gci_pad_map.py rtl/gci_chip.sv $(GCI_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/manifest.txt
	$(PYTHON_EXE) scripts/gci_pad_map.py $(GCI_BUILD)/6_final.odb --csv $@

pad-map: $(GCI_BUILD)/6_final.odb
	$(PYTHON_EXE) scripts/gci_pad_map.py $(GCI_BUILD)/6_final.odb --doc doc/integration.rst

# Copy the parasitics of each corner, whose capacitance scale is in the unit line
$(HANDOFF)/gci_chip.%.spef: $(HANDOFF_SPEF).slow.spef
	@mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/manifest.txt
	grep -m 1 -x '\*C_UNIT $(HANDOFF_CAP_SCALE_$*) PF' $(HANDOFF_SPEF).$*.spef \
	  || (echo "handoff: $(HANDOFF_SPEF).$*.spef lacks *C_UNIT $(HANDOFF_CAP_SCALE_$*) PF"; exit 1)
	cp $(HANDOFF_SPEF).$*.spef $@

# Write each mode's constraints at each corner
define handoff_timing_rule
$(HANDOFF)/gci_chip.$(1).$(2).sdc $(HANDOFF_REPORTS)/handoff_$(1)_$(2).txt &: \
  flow/gci_handoff_timing.tcl $(GCI_BUILD)/6_final.odb $(HANDOFF)/gci_chip.$(2).spef $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_REPORTS)
	rm -f $(HANDOFF)/manifest.txt
	GCI_HANDOFF_MODE=$(1) GCI_HANDOFF_CORNER=$(2) GCI_HANDOFF_DIR=$(HANDOFF) GCI_HANDOFF_SPEF=$(HANDOFF_SPEF).$(2).spef \
	  $(OPENROAD) flow/gci_handoff_timing.tcl > $(HANDOFF_LOGS)/timing_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/timing_$(1)_$(2).log; exit 1)
	grep "handoff:" $(HANDOFF_LOGS)/timing_$(1)_$(2).log
endef

# Write the timing model of each corner in the functional mode, in a session of its own and without the board drivers
define handoff_model_rule
$(HANDOFF)/gci_chip.$(1).lib $(HANDOFF_REPORTS)/handoff_model_$(1).txt &: \
  flow/gci_handoff_timing.tcl $(GCI_BUILD)/6_final.odb $(HANDOFF)/gci_chip.$(1).spef $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_REPORTS)
	rm -f $(HANDOFF)/manifest.txt
	GCI_HANDOFF_MODEL=1 GCI_HANDOFF_MODE=func GCI_HANDOFF_CORNER=$(1) GCI_HANDOFF_DIR=$(HANDOFF) \
	  GCI_HANDOFF_SPEF=$(HANDOFF_SPEF).$(1).spef $(OPENROAD) flow/gci_handoff_timing.tcl > $(HANDOFF_LOGS)/model_$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/model_$(1).log; exit 1)
	grep "handoff:" $(HANDOFF_LOGS)/model_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))

# Read the netlist, constraints, parasitics and timing model back in OpenSTA
define handoff_readback_rule
$(HANDOFF_REPORTS)/handoff_readback_$(1)_$(2).txt: flow/gci_handoff_readback.tcl $(HANDOFF)/gci_chip.v \
  $(HANDOFF)/gci_chip.$(1).$(2).sdc $(HANDOFF)/gci_chip.$(2).spef $(HANDOFF_REPORTS)/handoff_$(1)_$(2).txt \
  $(if $(filter func,$(1)),$(HANDOFF)/gci_chip.$(2).lib $(HANDOFF_REPORTS)/handoff_model_$(2).txt)
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/manifest.txt $$@
	GCI_HANDOFF_MODE=$(1) GCI_HANDOFF_CORNER=$(2) GCI_HANDOFF_DIR=$(HANDOFF) \
	  sta -no_init -no_splash -exit -threads 1 flow/gci_handoff_readback.tcl > $(HANDOFF_LOGS)/readback_$(1)_$(2).log 2>&1 \
	  || (grep -i "readback:\|error" $(HANDOFF_LOGS)/readback_$(1)_$(2).log | tail -20; exit 1)
	grep "readback:" $(HANDOFF_LOGS)/readback_$(1)_$(2).log > $$@
	cat $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_rule,$(mode),$(corner)))$(eval $(call handoff_readback_rule,$(mode),$(corner)))))

# Read the abstract and the netlist with supply pins back in OpenROAD
$(HANDOFF_REPORTS)/handoff_readback_abstract.txt: flow/gci_handoff_lef.tcl $(HANDOFF)/gci_chip.lef $(HANDOFF)/gci_chip.pg.v
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/manifest.txt $@
	GCI_HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -threads 1 flow/gci_handoff_lef.tcl > $(HANDOFF_LOGS)/readback_abstract.log 2>&1 \
	  || (grep -i "readback:\|error" $(HANDOFF_LOGS)/readback_abstract.log | tail -20; exit 1)
	grep "readback:" $(HANDOFF_LOGS)/readback_abstract.log > $@
	cat $@

# Read the GDS back in KLayout
$(HANDOFF_REPORTS)/handoff_readback_gds.txt: flow/gci_handoff_gds.py $(HANDOFF)/gci_chip.gds $(HANDOFF)/gci_chip.lef
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/manifest.txt $@
	$(PYTHON_EXE) flow/gci_handoff_gds.py $(HANDOFF)/gci_chip.gds $(HANDOFF)/gci_chip.lef > $(HANDOFF_LOGS)/readback_gds.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/readback_gds.log; exit 1)
	grep "gds:" $(HANDOFF_LOGS)/readback_gds.log > $@
	cat $@
