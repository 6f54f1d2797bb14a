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

# Equivalence of the routed hrc4 netlist with its RTL, by eqcheck against the reference of
# gatesyn ref, as for hrc. At two lanes the RTL indexes its per-channel arrays with a 3-bit
# tag that never exceeds 3 once the input has dropped tags 4 to 7, so the reference holds
# unknown bits for tags 4 to 7 (the sideband address, among 61 points), which eqcheck
# judges as don't-care values.
HRC4_EQCHECK_DIR = $(realpath $(BUILD))/hrc4/eqcheck

.PHONY: hrc4-equivalence
hrc4-equivalence: $(HRC4_SYNTH)/hrc4.v $(HRC4_ECO_RESULTS)/6_final.v
	rm -rf $(HRC4_EQCHECK_DIR) && mkdir -p $(HRC4_EQCHECK_DIR)/in
	gatesyn ref --top hrc4 $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --threads $(HRC4_THREADS) -o $(HRC4_EQCHECK_DIR)/in/ref.v $(HRC4_RTL_FILES) > $(HRC4_EQCHECK_DIR)/ref.log 2>&1
	$(PYTHON) tools/eqcheck_job.py --top hrc4 --golden-x dont_care --netlist $(HRC4_ECO_RESULTS)/6_final.v --stages $(HRC4_SYNTH)/stages \
	    --folder $(HRC4_EQCHECK_DIR) --threads $(HRC4_THREADS) $(SLOW_LIBS)
	cd $(HRC4_EQCHECK_DIR) && $(HRC4_PINNED) eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; exit $$status

# Endpoint slacks of the routed hrc4 as the flow times it (laypnr on the ECO's extraction,
# scaled for the corner) and as sign-off does (openroad on sign-off's own parasitics), one
# session a mode and corner, and the gap between them. Run after sign-off.
HRC4_GAP := $(HRC4_BUILD)/slack_gap
HRC4_SPEF_flow_slow = $(HRC4_GAP)/flow_slow.spef
HRC4_SPEF_flow_fast = $(HRC4_GAP)/flow_fast.spef
HRC4_SPEF_signoff_slow = $(abspath $(BUILD))/signoff/hrc4/parasitics/slow_1p08V_125C.spef
HRC4_SPEF_signoff_fast = $(abspath $(BUILD))/signoff/hrc4/parasitics/fast_1p32V_m40C.spef
HRC4_TIMER_flow := laypnr
HRC4_TIMER_signoff := openroad

# The ECO's extraction, with the capacitance of each corner as the ECO scales it
$(HRC4_GAP)/flow_slow.spef $(HRC4_GAP)/flow_fast.spef: $(HRC4_GAP)/flow_%.spef: $(HRC4_ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	sed -e "s/^\*C_UNIT 1 PF/*C_UNIT $(if $(filter slow,$*),1.12,0.88) PF/" $(HRC4_ECO_RESULTS)/after.spef > $@

define hrc4_slack_table
$(HRC4_GAP)/$(1)_$(2)_$(3).tsv: $(HRC4_FINAL)/hrc4.def $(HRC4_SPEF_$(1)_$(3)) constraints/hrc_$(2).sdc flow/slack_table.tcl
	mkdir -p $$(@D)
	$(HRC4_PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath hrc4/config.mk) \
	    WORK_HOME=$(HRC4_GAP)/work OPENROAD_EXE=$$(shell command -v $(HRC4_TIMER_$(1))) NUM_CORES=$(HRC4_THREADS) run \
	    RUN_SCRIPT=$(abspath flow/slack_table.tcl) FINAL_DEF=$(HRC4_FINAL)/hrc4.def CORNERS=$(3) \
	    SPEF=$(HRC4_SPEF_$(1)_$(3)) SDC=$(abspath constraints/hrc_$(2).sdc) COUNT=2000 OUT=$$@.new \
	    > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach source,flow signoff,$(foreach mode,func shift,$(foreach corner,slow fast,\
    $(eval $(call hrc4_slack_table,$(source),$(mode),$(corner))))))
HRC4_GAP_TABLES := $(foreach mode,func shift,$(foreach corner,slow fast,\
    $(HRC4_GAP)/flow_$(mode)_$(corner).tsv $(HRC4_GAP)/signoff_$(mode)_$(corner).tsv))

# Worst setup paths of the review's rows D2 and D3 on the placed and the routed database:
# the sideband buffer's read register and the front end's sample register after it, and
# the unregistered clearing flag into the input's clock-gate enables
HRC4_PATHS := $(HRC4_BUILD)/paths
HRC4_PATH_read := THROUGH='u_front_end.u_sideband_ram.u_macro/A_DOUT*'
HRC4_PATH_sample := TO='u_front_end.sample*/D'
HRC4_PATH_clearing := FROM='u_control.clearing*/Q' TO='u_input.*/GATE'

define hrc4_path_report
$(HRC4_PATHS)/$(1)_place.txt: $(HRC4_RESULTS)/3_place.odb flow/path_slack.tcl
	mkdir -p $$(@D)
	$(HRC4_MAKE) run RUN_SCRIPT=$(abspath flow/path_slack.tcl) DATABASE=3_place.odb SDC=3_place.sdc \
	    $(HRC4_PATH_$(1)) REPORT=$$@ > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$(HRC4_PATHS)/$(1)_route.txt: $(HRC4_ECO_RESULTS)/6_final.odb flow/path_slack.tcl
	mkdir -p $$(@D)
	$(HRC4_ECO_MAKE) run RUN_SCRIPT=$(abspath flow/path_slack.tcl) DATABASE=6_final.odb SDC=6_final.sdc \
	    $(HRC4_PATH_$(1)) REPORT=$$@ > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
endef
$(foreach path,read sample clearing,$(eval $(call hrc4_path_report,$(path))))
HRC4_PATH_REPORTS := $(foreach path,read sample clearing,$(HRC4_PATHS)/$(path)_place.txt $(HRC4_PATHS)/$(path)_route.txt)
