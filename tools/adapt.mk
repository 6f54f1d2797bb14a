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

# Slacks of the changed paths on sign-off's own parasitics of the 1.2 and 1.3 layouts, in
# openroad, sign-off's timer, one session a layout, mode and corner
ADAPT_PATHS := $(ADAPT_BUILD)/changed_paths
PATHS_SESSION = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(ADAPT_PATHS)/timer OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(FLOW_THREADS) run
SIGNOFF_SPEF_slow := slow_1p08V_125C
SIGNOFF_SPEF_fast := fast_1p32V_m40C

define adapt_changed_paths
$(ADAPT_PATHS)/$(1)_$(3)_$(4).tsv: $(BUILD)/$(1)/final/hrc.def $(BUILD)/signoff/$(2)/parasitics/$(SIGNOFF_SPEF_$(4)).spef \
    constraints/hrc_$(3).sdc flow/changed_paths.tcl
	mkdir -p $$(@D)
	$$(PATHS_SESSION) RUN_SCRIPT=$(abspath flow/changed_paths.tcl) FINAL_DEF=$(abspath $(BUILD)/$(1)/final/hrc.def) \
	    CORNERS=$(4) SPEF=$(abspath $(BUILD)/signoff/$(2)/parasitics/$(SIGNOFF_SPEF_$(4)).spef) SDC=$(abspath constraints/hrc_$(3).sdc) \
	    LAYOUT=$(1) MODE=$(3) OUT=$$@.new > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call adapt_changed_paths,spare,hrc-spare,$(mode),$(corner)))))
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call adapt_changed_paths,adapt,hrc-adapt,$(mode),$(corner)))))
ADAPT_PATH_TABLES := $(foreach layout,spare adapt,$(foreach mode,func shift,$(foreach corner,slow fast,\
    $(ADAPT_PATHS)/$(layout)_$(mode)_$(corner).tsv)))
