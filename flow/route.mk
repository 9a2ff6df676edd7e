# Routing, final database and GDS rules

KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
DRC_THREADS ?= $(NUM_CORES)

.PHONY: route eco antenna-close close mend final gds drc-klayout fill-check extract timing-report

route: $(GCI_BUILD)/10_droute.odb
eco: $(GCI_BUILD)/10_eco.odb
antenna-close: $(GCI_BUILD)/10_antenna.odb
close: $(GCI_BUILD)/10_close.odb
mend: $(GCI_BUILD)/10_mend.odb
final: $(GCI_BUILD)/6_final.odb
gds: $(GCI_BUILD)/6_final.gds $(GCI_BUILD)/6_final.png
drc-klayout: $(GCI_BUILD)/drc_klayout/summary.txt

$(GCI_BUILD)/10_droute.odb: $(STAMPS)/route.sha $(STAMPS)/antennas.sha $(GCI_BUILD)/8_cts.odb $(STAMPS)/sdc.sha
	$(OPENROAD) flow/gci_route.tcl > $(GCI_BUILD)/logs/10_route.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/10_route.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/10_route.log

# Repair the routed database on its extracted parasitics and route the changed nets again
$(GCI_BUILD)/10_eco.odb: $(STAMPS)/eco.sha $(STAMPS)/capacitance.sha $(STAMPS)/antennas.sha $(STAMPS)/unrouted.sha $(STAMPS)/extract.sha $(STAMPS)/names.sha $(GCI_BUILD)/10_droute.odb $(STAMPS)/sdc.sha
	GCI_EXTRACT_STAGE=10_droute $(OPENROAD) flow/gci_extract.tcl > $(GCI_BUILD)/logs/10_extract.log 2>&1 \
	  || (tail -20 $(GCI_BUILD)/logs/10_extract.log; exit 1)
	$(OPENROAD) flow/gci_eco.tcl > $(GCI_BUILD)/logs/10_eco.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/10_eco.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/10_eco.log

# Give every pin over or near its antenna limit a diode of its own
$(GCI_BUILD)/10_antenna.odb: $(STAMPS)/antenna_close.sha $(STAMPS)/antennas.sha $(STAMPS)/unrouted.sha $(GCI_BUILD)/10_eco.odb
	$(OPENROAD) flow/gci_antenna_close.tcl > $(GCI_BUILD)/logs/10_antenna.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/10_antenna.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/10_antenna.log

# Repair timing once more on the extracted parasitics after the last antenna round, with its own antenna rounds
$(GCI_BUILD)/10_close.odb: $(STAMPS)/eco.sha $(STAMPS)/capacitance.sha $(STAMPS)/antennas.sha $(STAMPS)/unrouted.sha $(STAMPS)/extract.sha $(STAMPS)/names.sha $(GCI_BUILD)/10_antenna.odb $(STAMPS)/sdc.sha
	GCI_EXTRACT_STAGE=10_antenna $(OPENROAD) flow/gci_extract.tcl > $(GCI_BUILD)/logs/10_close_extract.log 2>&1 \
	  || (tail -20 $(GCI_BUILD)/logs/10_close_extract.log; exit 1)
	GCI_ECO_PASS=close $(OPENROAD) flow/gci_eco.tcl > $(GCI_BUILD)/logs/10_close.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/10_close.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/10_close.log

# Upsize cells on paths under the setup margin and drivers of macro inputs near their slew limit, on the closing repair's
# extraction
$(GCI_BUILD)/10_mend.odb: $(STAMPS)/mend.sha $(STAMPS)/antennas.sha $(STAMPS)/unrouted.sha $(STAMPS)/extract.sha $(STAMPS)/names.sha $(GCI_BUILD)/10_close.odb $(STAMPS)/sdc.sha
	GCI_EXTRACT_STAGE=10_close $(OPENROAD) flow/gci_extract.tcl > $(GCI_BUILD)/logs/10_mend_extract.log 2>&1 \
	  || (tail -20 $(GCI_BUILD)/logs/10_mend_extract.log; exit 1)
	$(OPENROAD) flow/gci_mend.tcl > $(GCI_BUILD)/logs/10_mend.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/10_mend.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/10_mend.log

# Stage that the final database starts from: the last timing mend in both releases' builds
GCI_FINAL_FROM ?= 10_mend

$(GCI_BUILD)/6_final.odb: $(STAMPS)/final.sha $(STAMPS)/names.sha $(GCI_BUILD)/$(GCI_FINAL_FROM).odb $(STAMPS)/sdc.sha
	GCI_FINAL_FROM=$(GCI_FINAL_FROM) $(OPENROAD) flow/gci_final.tcl > $(GCI_BUILD)/logs/11_final.log 2>&1 \
	  || (tail -20 $(GCI_BUILD)/logs/11_final.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/11_final.log

# Extract the final database, then time each mode at each corner in a session of its own
extract: $(GCI_BUILD)/6_final.slow.spef
timing-report: $(GCI_BUILD)/reports/11_timing.txt

$(GCI_BUILD)/6_final.slow.spef: $(STAMPS)/extract.sha $(GCI_BUILD)/6_final.odb
	GCI_EXTRACT_STAGE=6_final $(OPENROAD) flow/gci_extract.tcl > $(GCI_BUILD)/logs/11_extract.log 2>&1 \
	  || (tail -20 $(GCI_BUILD)/logs/11_extract.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/11_extract.log

$(GCI_BUILD)/reports/11_timing.txt: $(STAMPS)/timing.sha $(GCI_BUILD)/6_final.slow.spef $(STAMPS)/sdc.sha
	rm -f $@
	for corner in slow typ fast; do \
	  for mode in func shift mbist; do \
	    GCI_TIMING_CORNER=$$corner GCI_TIMING_MODE=$$mode NUM_CORES=4 $(OPENROAD) flow/gci_timing.tcl \
	      > $(GCI_BUILD)/logs/11_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done & \
	done; wait
	for corner in slow typ fast; do for mode in func shift mbist; do \
	  grep "GCI: timing" $(GCI_BUILD)/logs/11_timing_$${mode}_$$corner.log || exit 1; done; done > $@.new
	mv $@.new $@
	cat $@

$(STAMPS)/gds.sha: FORCE
	$(call stamp_recipe,flow/gci_gds.py flow/gci_fill.py)

$(STAMPS)/picture.sha: FORCE
	$(call stamp_recipe,flow/gci_layout_picture.py)

$(STAMPS)/drc_count.sha: FORCE
	$(call stamp_recipe,flow/gci_drc_count.py)

# Stream out, add the kit's seal ring on the die outline, then fill every layer
$(GCI_BUILD)/6_final.gds: $(STAMPS)/gds.sha $(GCI_BUILD)/6_final.odb
	klayout -zz -rd in_def=$(GCI_BUILD)/11_final.def -rd out_gds=$(GCI_BUILD)/11_final.gds -r flow/gci_gds.py \
	  > $(GCI_BUILD)/logs/12_gds.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/12_gds.log; exit 1)
	width=$$(awk '$$1 == "UNITS" {unit = $$4} $$1 == "DIEAREA" {print ($$7 - $$3) / unit}' $(GCI_BUILD)/11_final.def) && \
	height=$$(awk '$$1 == "UNITS" {unit = $$4} $$1 == "DIEAREA" {print ($$8 - $$4) / unit}' $(GCI_BUILD)/11_final.def) && \
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$width -rd height=$$height \
	  -rd input=$(GCI_BUILD)/11_final.gds -rd output=$(GCI_BUILD)/11_final_seal.gds >> $(GCI_BUILD)/logs/12_gds.log 2>&1 \
	  || (tail -20 $(GCI_BUILD)/logs/12_gds.log; exit 1)
	klayout -zz -rd in_gds=$(GCI_BUILD)/11_final_seal.gds -rd out_gds=$@ -r flow/gci_fill.py \
	  >> $(GCI_BUILD)/logs/12_gds.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/12_gds.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/12_gds.log

$(GCI_BUILD)/6_final.png: $(STAMPS)/picture.sha $(GCI_BUILD)/6_final.gds
	klayout -zz -rd in_gds=$(GCI_BUILD)/6_final.gds -rd out_png=$@ -r flow/gci_layout_picture.py \
	  > $(GCI_BUILD)/logs/12_picture.log 2>&1 || (tail -20 $(GCI_BUILD)/logs/12_picture.log; exit 1)
	grep "GCI:" $(GCI_BUILD)/logs/12_picture.log

# Run the kit's DRC deck as a first look
# The deck exits non-zero on any marker, so the count below judges the run and fails without a report. Every table
# runs with as many threads as the density table is given, so that is held at one.
$(GCI_BUILD)/drc_klayout/summary.txt: $(STAMPS)/drc_count.sha $(GCI_BUILD)/6_final.gds
	rm -rf $(GCI_BUILD)/drc_klayout
	-$(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(GCI_BUILD)/6_final.gds --topcell=gci_chip \
	  --run_dir=$(GCI_BUILD)/drc_klayout --mp=$(DRC_THREADS) --density_thr=1 --disable_extra_rules \
	  > $(GCI_BUILD)/logs/13_drc_klayout.log 2>&1
	klayout -zz -rd run_dir=$(GCI_BUILD)/drc_klayout -r flow/gci_drc_count.py > $@ || (cat $@; exit 1)
	cat $@

fill-check: $(GCI_BUILD)/6_final.odb
	$(PYTHON_EXE) scripts/gci_check_fill.py $(GCI_BUILD)/6_final.odb
