# Tools of hrc4: gatesyn synthesizes the hrc4 sources with the script of hrc.

HRC4_SYNTH := $(HRC4_BUILD)/synth

$(HRC4_SYNTH)/hrc4.v: $(HRC4_BUILD)/rtl.sha tools/synth.tcl constraints/hrc_func.sdc flow/design_files.py
	mkdir -p $(HRC4_SYNTH)
	$(PYTHON) flow/design_files.py $(HRC4_BUILD)/design.json > $(HRC4_SYNTH)/files.f
	$(PINNED) gatesyn --run-record $(HRC4_SYNTH)/run.json tools/synth.tcl $(HRC4_SYNTH)/files.f $(HRC4_SYNTH) \
	    $(FLOW_THREADS) hrc4 > $(HRC4_SYNTH)/synth.log 2>&1 || { tail -40 $(HRC4_SYNTH)/synth.log; exit 1; }
	$(PYTHON) flow/cell_report.py $@ $(SLOW_LIBS) > $(HRC4_SYNTH)/cells.txt
	grep -E "^(cells|registers|area|worst slack)" $(HRC4_SYNTH)/results.txt

# Layout: OpenROAD-flow-scripts on laypnr with hrc4/config.mk, as for hrc
HRC4_WORK := $(HRC4_BUILD)/orfs
HRC4_RESULTS := $(HRC4_WORK)/results/ihp-sg13g2/hrc4/base
HRC4_REPORTS := $(HRC4_WORK)/reports/ihp-sg13g2/hrc4/base
HRC4_LOGS := $(HRC4_WORK)/logs/ihp-sg13g2/hrc4/base
HRC4_THREADS ?= $(FLOW_THREADS)
HRC4_FIRST_CORE ?= 0
HRC4_PINNED := taskset -c $(HRC4_FIRST_CORE)-$(shell expr $(HRC4_FIRST_CORE) + $(HRC4_THREADS) - 1)
HRC4_LAYOUT_INPUTS := $(LAYOUT_INPUTS) $(wildcard hrc4/*.tcl) hrc4/config.mk
HRC4_MAKE = $(HRC4_PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath hrc4/config.mk) WORK_HOME=$(HRC4_WORK) \
    OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(HRC4_THREADS) \
    -o $(HRC4_RESULTS)/1_2_yosys.v -o $(HRC4_RESULTS)/1_2_yosys.sdc

$(HRC4_RESULTS)/1_2_yosys.v: $(HRC4_SYNTH)/hrc4.v $(HRC4_LAYOUT_INPUTS)
	rm -rf $(HRC4_WORK)
	mkdir -p $(HRC4_RESULTS)
	cp $(HRC4_SYNTH)/hrc4.v $@
	cp constraints/hrc_func.sdc $(HRC4_RESULTS)/1_2_yosys.sdc

hrc4-layout-%: $(HRC4_RESULTS)/1_2_yosys.v
	$(HRC4_MAKE) $*

# A database as DEF and its timing, through the flow's own environment
$(HRC4_BUILD)/%.def: $(HRC4_RESULTS)/%.odb
	$(HRC4_MAKE) run RUN_SCRIPT=$(abspath flow/export.tcl) DATABASE=$*.odb DEF_OUT=$@ > $(HRC4_BUILD)/$*.def.log 2>&1

$(HRC4_BUILD)/%_timing.txt: $(HRC4_RESULTS)/%.odb flow/timing_report.tcl flow/shift_mode.tcl
	$(HRC4_MAKE) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) DATABASE=$*.odb SDC=$*.sdc \
	    REPORT=$@ > $(HRC4_BUILD)/$*_timing.log 2>&1

$(HRC4_RESULTS)/6_final.odb $(HRC4_RESULTS)/6_final.sdc &: $(HRC4_RESULTS)/1_2_yosys.v
	$(HRC4_MAKE) finish

# Timing ECO on the routed database, as for hrc, finished as the flow variant eco
HRC4_ECO_RESULTS := $(HRC4_WORK)/results/ihp-sg13g2/hrc4/eco
HRC4_ECO_MAKE = $(HRC4_MAKE) FLOW_VARIANT=eco

$(HRC4_ECO_RESULTS)/6_1_fill.odb: $(HRC4_RESULTS)/6_final.odb $(HRC4_RESULTS)/6_final.sdc flow/eco.tcl flow/shift_mode.tcl \
    flow/eco_check.py
	rm -rf $(HRC4_ECO_RESULTS) $(HRC4_WORK)/logs/ihp-sg13g2/hrc4/eco $(HRC4_WORK)/reports/ihp-sg13g2/hrc4/eco
	mkdir -p $(HRC4_ECO_RESULTS)
	$(HRC4_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) DATABASE=6_final.odb ECO_OUT=$(HRC4_ECO_RESULTS) \
	    > $(HRC4_ECO_RESULTS)/eco.log 2>&1 \
	    || { tail -30 $(HRC4_ECO_RESULTS)/eco.log; exit 1; }
	grep -A12 "^before" $(HRC4_ECO_RESULTS)/eco_changes.txt | grep -v "^added\|^resized"
	test -f $@ || { cp $(HRC4_RESULTS)/6_final.odb $@ && cp $(HRC4_REPORTS)/5_route_drc.rpt $(HRC4_ECO_RESULTS)/6_eco_drc.rpt; }
	cp $(HRC4_RESULTS)/6_final.sdc $(HRC4_ECO_RESULTS)/6_1_fill.sdc
	cp $(HRC4_RESULTS)/6_final.sdc $(HRC4_ECO_RESULTS)/6_final.sdc

$(HRC4_ECO_RESULTS)/6_final.def $(HRC4_ECO_RESULTS)/6_final.gds $(HRC4_ECO_RESULTS)/6_final.odb $(HRC4_ECO_RESULTS)/6_final.v &: \
    $(HRC4_ECO_RESULTS)/6_1_fill.odb
	$(HRC4_ECO_MAKE) do-6_report do-gds

# Timing and checks of the routed database after the ECO
$(HRC4_FINAL)/timing.txt: $(HRC4_ECO_RESULTS)/6_final.odb flow/timing_report.tcl flow/shift_mode.tcl
	mkdir -p $(HRC4_FINAL)
	$(HRC4_ECO_MAKE) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) DATABASE=6_final.odb SDC=6_final.sdc \
	    REPORT=$@ > $(HRC4_FINAL)/timing.log 2>&1

$(HRC4_FINAL)/flow_checks.txt: $(HRC4_ECO_RESULTS)/6_final.odb flow/flow_checks.tcl flow/shift_mode.tcl
	mkdir -p $(HRC4_FINAL)
	$(HRC4_ECO_MAKE) run RUN_SCRIPT=$(abspath flow/flow_checks.tcl) DATABASE=6_final.odb SDC=6_final.sdc \
	    REPORT=$@ > $(HRC4_FINAL)/flow_checks.log 2>&1
