# Tools of the hrc flow: gatesyn synthesizes, laypnr runs OpenROAD-flow-scripts, eqcheck
# proves the netlists against the RTL. flow/flow.mk includes this file and names the
# targets; every tool command of the flow is here.

SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/hrc.v
LAYOUT_WORK := $(FLOW_BUILD)/orfs
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/hrc/base
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/ihp-sg13g2/hrc/base
EQCHECK_DIR = $(realpath $(BUILD))/flow/eqcheck

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Threads of one run, pinned to as many cores
PINNED := taskset -c 0-$(shell expr $(FLOW_THREADS) - 1)

RTL_FILES := $(shell $(PYTHON) flow/design_files.py design.json | grep -v '^+incdir')

# Synthesis
# The file list is rewritten only when its content changes, so that an edit of the bench's
# part of design.json leaves the netlist and the layout as they are.
$(SYNTH_DIR)/files.f: design.json flow/design_files.py
	mkdir -p $(SYNTH_DIR)
	$(PYTHON) flow/design_files.py design.json > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/files.f tools/synth.tcl constraints/hrc_func.sdc $(RTL_FILES)
	$(PINNED) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR)/files.f $(SYNTH_DIR) $(FLOW_THREADS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	cp constraints/hrc_func.sdc $(SYNTH_DIR)/hrc.sdc
	$(PYTHON) flow/cell_report.py $@ $(SLOW_LIBS) > $(SYNTH_DIR)/cells.txt
	grep -E "^(cells|registers|area|worst slack|total negative)" $(SYNTH_DIR)/results.txt
	tail -2 $(SYNTH_DIR)/cells.txt

# Layout: OpenROAD-flow-scripts on laypnr, from the synthesized netlist. The flow is told
# with -o to take the netlist as it stands, which also keeps it from noticing a new one,
# so any change of the netlist, scripts or settings empties the flow's folder first.
REPORT_SCRIPTS := flow/export.tcl flow/timing_report.tcl flow/clock_report.tcl flow/handoff.tcl flow/flow_checks.tcl \
    flow/eco.tcl flow/functional_eco.tcl flow/spare_eco.tcl flow/slack_table.tcl flow/path_slack.tcl
LAYOUT_INPUTS := $(filter-out $(REPORT_SCRIPTS),$(wildcard flow/*.tcl flow/*.cfg)) flow/config.mk \
    constraints/hrc_func.sdc constraints/hrc_shift.sdc
LAYOUT_MAKE = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_WORK) \
    OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS) \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(LAYOUT_INPUTS)
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp $(SYNTH_DIR)/hrc.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc

layout-%: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) $*

# A flow database as DEF and its timing, through the flow's own environment
$(FLOW_BUILD)/%.def: $(LAYOUT_RESULTS)/%.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/export.tcl) DATABASE=$*.odb DEF_OUT=$@ > $(FLOW_BUILD)/$*.def.log 2>&1

$(FLOW_BUILD)/%.v: $(LAYOUT_RESULTS)/%.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/export.tcl) DATABASE=$*.odb VERILOG_OUT=$@ > $(FLOW_BUILD)/$*.v.log 2>&1

$(FLOW_BUILD)/%_timing.txt: $(LAYOUT_RESULTS)/%.odb flow/timing_report.tcl flow/shift_mode.tcl
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) DATABASE=$*.odb SDC=$*.sdc \
	    REPORT=$@ > $(FLOW_BUILD)/$*_timing.log 2>&1

$(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc &: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_MAKE) finish

# Timing ECO on the routed database, against the parasitics of both corners, finished as the
# flow variant eco. When the repairs change nothing, the routed database goes on as it is.
ECO_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/hrc/eco
ECO_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco

$(ECO_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc flow/eco.tcl flow/shift_mode.tcl \
    flow/eco_check.py
	rm -rf $(ECO_RESULTS) $(LAYOUT_WORK)/logs/ihp-sg13g2/hrc/eco $(LAYOUT_WORK)/reports/ihp-sg13g2/hrc/eco
	mkdir -p $(ECO_RESULTS)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) DATABASE=6_final.odb ECO_OUT=$(ECO_RESULTS) \
	    > $(ECO_RESULTS)/eco.log 2>&1 \
	    || { tail -30 $(ECO_RESULTS)/eco.log; exit 1; }
	grep -A12 "^before" $(ECO_RESULTS)/eco_changes.txt | grep -v "^added\|^resized"
	$(PYTHON) flow/eco_check.py $(ECO_RESULTS)/eco_changes.txt || { rm -f $@; exit 1; }
	test -f $@ || { cp $(LAYOUT_RESULTS)/6_final.odb $@ && cp $(LAYOUT_REPORTS)/5_route_drc.rpt $(ECO_RESULTS)/6_eco_drc.rpt; }
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v &: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report do-gds

# Files that sign-off reads, from the database after the ECO
FINAL_RESULTS := $(ECO_RESULTS)
FINAL_ODB := $(FINAL_RESULTS)/6_final.odb
FINAL_DIR := $(FLOW_BUILD)/final
$(FINAL_DIR)/hrc.def: $(FINAL_RESULTS)/6_final.def
	mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/hrc.gds: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/hrc.v: $(FINAL_RESULTS)/6_final.v
	mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/timing.txt: $(FINAL_ODB) flow/timing_report.tcl flow/shift_mode.tcl
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) DATABASE=6_final.odb SDC=6_final.sdc \
	    REPORT=$@ > $(FINAL_DIR)/timing.log 2>&1

$(FINAL_DIR)/clock.txt: $(FINAL_ODB) flow/clock_report.tcl
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) DATABASE=6_final.odb SDC=6_final.sdc \
	    REPORT=$@ > $(FINAL_DIR)/clock.log 2>&1

# The flow's own checks on the routed database
$(FINAL_DIR)/flow_checks.txt: $(FINAL_ODB) flow/flow_checks.tcl flow/shift_mode.tcl
	mkdir -p $(FINAL_DIR)
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath flow/flow_checks.tcl) DATABASE=6_final.odb SDC=6_final.sdc \
	    REPORT=$@ > $(FINAL_DIR)/flow_checks.log 2>&1
ROUTE_DRC := $(ECO_RESULTS)/6_eco_drc.rpt

$(FLOW_BUILD)/%_clock.txt: $(LAYOUT_RESULTS)/%.odb flow/clock_report.tcl
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) DATABASE=$*.odb SDC=$*.sdc \
	    REPORT=$@ > $(FLOW_BUILD)/$*_clock.log 2>&1

# Equivalence of the synthesized netlist, or of EQUIVALENCE_NETLIST, with the RTL
.PHONY: equivalence
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top hrc $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --threads $(FLOW_THREADS) -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1
	$(PYTHON) tools/eqcheck_job.py --netlist $(EQUIVALENCE_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --folder $(EQCHECK_DIR) --threads $(FLOW_THREADS) $(SLOW_LIBS)
	cd $(EQCHECK_DIR) && $(PINNED) eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; exit $$status
