# Sessions that write the hand-off views and the timing tables of their checks from the
# final layout. flow/handoff.mk names the targets and runs the checks.

HANDOFF_SESSION = $(LAYOUT_MAKE) run FINAL_ODB=$(abspath $(FINAL_ODB))

$(HANDOFF_DIR)/hrc_abstract.lef: $(FINAL_ODB) flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff.tcl) VIEW=lef OUT=$(HANDOFF_DIR) > $(HANDOFF_DIR)/lef.log 2>&1

$(HANDOFF_DIR)/hrc.v: $(FINAL_ODB) flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff.tcl) VIEW=netlist OUT=$(HANDOFF_DIR) > $(HANDOFF_DIR)/netlist.log 2>&1

# Parasitics and timing model of each corner
define handoff_corner
$(HANDOFF_DIR)/hrc_$(1).lib $(HANDOFF_DIR)/hrc_$(1).spef &: $(FINAL_ODB) flow/handoff.tcl $(HANDOFF_DIR)/hrc_views.sdc
	$$(HANDOFF_SESSION) RUN_SCRIPT=$(abspath flow/handoff.tcl) VIEW=corner OUT=$(HANDOFF_DIR) CORNERS=$(1) \
	    VIEW_SDC=$(HANDOFF_DIR)/hrc_views.sdc VIEW_CAP_SCALE=$(HANDOFF_CAP_SCALE_$(1)) > $(HANDOFF_DIR)/$(1).log 2>&1
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Self-contained constraints of a mode at a corner, and worst slacks under them and under
# the project's own, on that corner's hand-off parasitics. These sessions run in openroad,
# sign-off's own timer, on the final DEF: laypnr reads a reference pin on an output delay at
# the register's early arrival with a reconvergence credit, where openroad takes its late
# arrival without one, and on out_i[2] that put the two 0.11 ns apart on the same parasitics.
TIMER_SESSION = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(HANDOFF_DIR)/timer OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(FLOW_THREADS) \
    run FINAL_DEF=$(abspath $(FINAL_DEF))

define handoff_constraints
$(HANDOFF_DIR)/hrc_$(1)_$(2).sdc: $(FINAL_DEF) $(HANDOFF_DIR)/hrc_$(2).spef constraints/hrc_$(1).sdc flow/handoff/write_sdc.tcl
	$$(TIMER_SESSION) RUN_SCRIPT=$(abspath flow/handoff/write_sdc.tcl) CORNERS=$(2) SPEF=$(HANDOFF_DIR)/hrc_$(2).spef \
	    MODE_SDC=$(abspath constraints/hrc_$(1).sdc) OUT=$$@ > $$@.log 2>&1

$(HANDOFF_DIR)/slack/$(1)_$(2).project.tsv: $(FINAL_DEF) $(HANDOFF_DIR)/hrc_$(2).spef constraints/hrc_$(1).sdc flow/handoff/sdc_slack.tcl
	mkdir -p $$(@D)
	$$(TIMER_SESSION) RUN_SCRIPT=$(abspath flow/handoff/sdc_slack.tcl) CORNERS=$(2) SPEF=$(HANDOFF_DIR)/hrc_$(2).spef \
	    SDC=$(abspath constraints/hrc_$(1).sdc) PROJECT_SDC=1 OUT=$$@ > $$@.log 2>&1

$(HANDOFF_DIR)/slack/$(1)_$(2).handoff.tsv: $(FINAL_DEF) $(HANDOFF_DIR)/hrc_$(2).spef $(HANDOFF_DIR)/hrc_$(1)_$(2).sdc flow/handoff/sdc_slack.tcl
	mkdir -p $$(@D)
	$$(TIMER_SESSION) RUN_SCRIPT=$(abspath flow/handoff/sdc_slack.tcl) CORNERS=$(2) SPEF=$(HANDOFF_DIR)/hrc_$(2).spef \
	    SDC=$(HANDOFF_DIR)/hrc_$(1)_$(2).sdc PROJECT_SDC=0 OUT=$$@ > $$@.log 2>&1
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(mode),$(corner)))))

$(HANDOFF_DIR)/slack/port_delay_case.tsv: $(FINAL_DEF) $(HANDOFF_DIR)/hrc_slow.spef $(HANDOFF_DIR)/cases/port_delay_case.sdc flow/handoff/sdc_slack.tcl
	mkdir -p $(@D)
	$(TIMER_SESSION) RUN_SCRIPT=$(abspath flow/handoff/sdc_slack.tcl) CORNERS=slow SPEF=$(HANDOFF_DIR)/hrc_slow.spef \
	    SDC=$(HANDOFF_DIR)/cases/port_delay_case.sdc PROJECT_SDC=0 OUT=$@ > $@.log 2>&1
