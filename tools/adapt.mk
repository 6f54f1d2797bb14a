# Tools of release 1.3: gatesyn synthesizes the patched sources for the equivalence check,
# laypnr makes the metal and via edits on the routed 1.2 database as the flow variant adapt.

ADAPT_SYNTH := $(ADAPT_BUILD)/synth
ADAPT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/hrc/adapt
ADAPT_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=adapt
ADAPT_FINAL_DIR := $(ADAPT_BUILD)/final

$(ADAPT_SYNTH)/hrc.v: $(ADAPT_BUILD)/rtl.sha tools/synth.tcl constraints/hrc_func.sdc flow/design_files.py
	mkdir -p $(ADAPT_SYNTH)
	$(PYTHON) flow/design_files.py $(ADAPT_BUILD)/design.json > $(ADAPT_SYNTH)/files.f
	$(PINNED) gatesyn --run-record $(ADAPT_SYNTH)/run.json tools/synth.tcl $(ADAPT_SYNTH)/files.f $(ADAPT_SYNTH) $(FLOW_THREADS) \
	    > $(ADAPT_SYNTH)/synth.log 2>&1 || { tail -40 $(ADAPT_SYNTH)/synth.log; exit 1; }
	$(PYTHON) flow/cell_report.py $@ $(SLOW_LIBS) > $(ADAPT_SYNTH)/cells.txt
	grep -E "^(cells|registers|area|worst slack)" $(ADAPT_SYNTH)/results.txt

# Edits on a copy of the routed 1.2 database. Nothing may repair timing or antennas here, so
# the edited database goes on as the filled one.
$(ADAPT_RESULTS)/6_adapt.odb: $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.sdc flow/adapt_eco.tcl flow/shift_mode.tcl
	rm -rf $(ADAPT_RESULTS) $(LAYOUT_WORK)/logs/ihp-sg13g2/hrc/adapt $(LAYOUT_WORK)/reports/ihp-sg13g2/hrc/adapt
	mkdir -p $(ADAPT_RESULTS)
	cp $(SPARE_RESULTS)/6_final.odb $(ADAPT_RESULTS)/6_start.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(ADAPT_RESULTS)/6_final.sdc
	$(ADAPT_MAKE) run RUN_SCRIPT=$(abspath flow/adapt_eco.tcl) DATABASE=6_start.odb ECO_OUT=$(ADAPT_RESULTS) \
	    > $(ADAPT_RESULTS)/adapt.log 2>&1 \
	    || { tail -30 $(ADAPT_RESULTS)/adapt.log; exit 1; }
	tail -1 $(ADAPT_RESULTS)/eco_adapt.txt

$(ADAPT_RESULTS)/6_1_fill.odb: $(ADAPT_RESULTS)/6_adapt.odb
	cp $< $@
	cp $(ADAPT_RESULTS)/6_final.sdc $(ADAPT_RESULTS)/6_1_fill.sdc

$(ADAPT_RESULTS)/6_final.def $(ADAPT_RESULTS)/6_final.gds $(ADAPT_RESULTS)/6_final.odb $(ADAPT_RESULTS)/6_final.v &: $(ADAPT_RESULTS)/6_1_fill.odb
	$(ADAPT_MAKE) do-6_report do-gds

$(ADAPT_FINAL_DIR)/hrc.%: $(ADAPT_RESULTS)/6_final.%
	mkdir -p $(ADAPT_FINAL_DIR)
	cp $< $@
