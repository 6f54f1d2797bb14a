# Hand-off views of hrc for chip integration, and their checks against the layout. The
# sessions that write views and timing tables from the final database are in
# tools/handoff.mk.

FINAL_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
FINAL_DEF ?= $(FINAL_ODB:.odb=.def)
FINAL_GDS ?= $(FINAL_DIR)/hrc.gds
HANDOFF_DIR := $(FLOW_BUILD)/handoff
SIGNOFF_REPORT ?= $(BUILD)/signoff/hrc/report.json
SIGNOFF_DEF ?= $(FINAL_DIR)/hrc.def

# Modes and corners
# The kit's extraction rules are nominal. Sign-off takes the slow corner's capacitance 12%
# above them and the fast corner's 12% below, and the views do the same.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_fast := 0.88
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CORNER_CELLS_slow := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib
CORNER_CELLS_fast := $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib

# Views
# Port delays are plain numbers taken at one corner's clock arrival, so the constraints
# come for each mode and corner.
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),hrc_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := hrc.gds hrc.lef hrc.v $(foreach corner,$(HANDOFF_CORNERS),hrc_$(corner).lib hrc_$(corner).spef) \
    $(HANDOFF_SDC) pin_order.cfg
HANDOFF_COMMITTED := hrc.lef $(foreach corner,$(HANDOFF_CORNERS),hrc_$(corner).lib) $(HANDOFF_SDC)

.PHONY: handoff handoff-views handoff-checks handoff-commit check-sdc-slack check-sdc-case check-lef check-lef-case check-liberty \
    check-liberty-case check-liberty-corner-case

handoff: handoff-views handoff-checks

# Views alone, for sign-off's rebuilt check, which runs before the Liberty check can
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	ls -l $^

handoff-checks: check-sdc-slack check-sdc-case check-lef check-lef-case check-liberty check-liberty-case \
    check-liberty-corner-case

# The committed copies, which sign-off holds equal to the ones just built
handoff-commit: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED))
	mkdir -p handoff
	cp $^ handoff/

$(HANDOFF_DIR)/hrc.gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/pin_order.cfg: flow/pin_order.cfg
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/hrc.lef: $(HANDOFF_DIR)/hrc_abstract.lef flow/lef_outline.py flow/outline.tcl
	$(PYTHON) flow/lef_outline.py $< $@

# The timing models count from the clock pins and take their drivers from the top
$(HANDOFF_DIR)/hrc_views.sdc: constraints/hrc_func.sdc
	mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@

# Each self-contained SDC must give every path group the worst slack that the project's
# SDC gives it, in its mode and at its corner, within 1 ps
SLACK_TABLES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(mode)/$(corner) $(HANDOFF_DIR)/slack/$(mode)_$(corner).project.tsv \
    $(HANDOFF_DIR)/slack/$(mode)_$(corner).handoff.tsv $(HANDOFF_DIR)/hrc_$(mode)_$(corner).sdc))

check-sdc-slack: $(filter %.tsv %.sdc,$(SLACK_TABLES)) flow/handoff/compare_slack.py
	$(PYTHON) flow/handoff/compare_slack.py $(SLACK_TABLES) > $(HANDOFF_DIR)/slack/compare.txt; \
	    status=$$?; cat $(HANDOFF_DIR)/slack/compare.txt; exit $$status

# The comparison must reject a functional SDC whose setup delay on in_i[5] alone is 50 ps late
$(HANDOFF_DIR)/cases/port_delay_case.sdc: $(HANDOFF_DIR)/hrc_func_slow.sdc tests/cases/sdc_port_delay_case.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/sdc_port_delay_case.py $< $@

check-sdc-case: $(HANDOFF_DIR)/slack/func_slow.project.tsv $(HANDOFF_DIR)/slack/port_delay_case.tsv \
    $(HANDOFF_DIR)/cases/port_delay_case.sdc flow/handoff/compare_slack.py
	! $(PYTHON) flow/handoff/compare_slack.py func/slow $(filter-out %.py,$^) > $(HANDOFF_DIR)/cases/port_delay_case.txt
	grep "^FAIL func/slow max from in_i\[5\]: .*(-50.0 ps)$$" $(HANDOFF_DIR)/cases/port_delay_case.txt
	test $$(grep -c "^FAIL " $(HANDOFF_DIR)/cases/port_delay_case.txt) -eq 1

# The abstract against the L, its free top metal and the pin order
check-lef: $(HANDOFF_DIR)/hrc.lef flow/handoff/check_lef.py flow/pin_order.cfg flow/outline.tcl
	$(PYTHON) flow/handoff/check_lef.py $< > $(HANDOFF_DIR)/lef_check.txt; \
	    status=$$?; cat $(HANDOFF_DIR)/lef_check.txt; exit $$status

# The check must reject an abstract with a Metal3 obstruction that reaches into the notch
check-lef-case: $(HANDOFF_DIR)/hrc.lef tests/cases/lef_notch_case.py flow/handoff/check_lef.py
	mkdir -p $(HANDOFF_DIR)/cases
	$(PYTHON) tests/cases/lef_notch_case.py $< $(HANDOFF_DIR)/cases/lef_notch_case.lef
	! $(PYTHON) flow/handoff/check_lef.py $(HANDOFF_DIR)/cases/lef_notch_case.lef > $(HANDOFF_DIR)/cases/lef_notch_case.txt
	grep "^FAIL notch: 1 obstructions enter the notch" $(HANDOFF_DIR)/cases/lef_notch_case.txt

# Each timing model as a cell under the hand-off constraints of its corner, against
# sign-off's own port slacks there. The model's delay arcs carry no derate, so the
# constraints keep theirs.
$(HANDOFF_DIR)/liberty/hrc_wrapper.v: $(HANDOFF_DIR)/hrc_slow.lib flow/handoff/liberty_wrapper.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/liberty_wrapper.py $< $@

$(HANDOFF_DIR)/liberty/%.tsv: $(HANDOFF_DIR)/hrc_%.lib $(HANDOFF_DIR)/liberty/hrc_wrapper.v $(HANDOFF_DIR)/hrc_func_%.sdc \
    flow/handoff/liberty_slack.tcl
	CELL_LIB=$(CORNER_CELLS_$*) MODEL_LIB=$< WRAPPER=$(HANDOFF_DIR)/liberty/hrc_wrapper.v \
	    SDC=$(HANDOFF_DIR)/hrc_func_$*.sdc OUT=$@ $(PINNED) sta -no_init -no_splash -exit \
	    flow/handoff/liberty_slack.tcl > $(HANDOFF_DIR)/liberty/$*.log 2>&1

# The model must hold the flat layout's port slacks on the same parasitics within 5 ps.
# Against sign-off the hand-off's own extraction moves them by up to 24 ps (the fast
# corner's sample inputs), so that comparison allows 30 ps.
LIBERTY_TOLERANCE_PS ?= 30
check-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/liberty/$(corner).tsv $(HANDOFF_DIR)/slack/func_$(corner).handoff.tsv) \
    flow/handoff/compare_liberty.py
	$(PYTHON) flow/handoff/compare_liberty.py --report $(SIGNOFF_REPORT) --def $(SIGNOFF_DEF) \
	    --tolerance $(LIBERTY_TOLERANCE_PS) --model-tolerance 5 \
	    $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/liberty/$(corner).tsv $(HANDOFF_DIR)/slack/func_$(corner).handoff.tsv) \
	    > $(HANDOFF_DIR)/liberty/compare.txt; status=$$?; cat $(HANDOFF_DIR)/liberty/compare.txt; exit $$status

# The comparison must reject a slow model whose setup checks on the sample inputs are 50 ps
# longer. Sign-off's figures are left out of this case, so that it holds while they are of an
# earlier layout.
$(HANDOFF_DIR)/cases/liberty_setup_case.lib: $(HANDOFF_DIR)/hrc_slow.lib tests/cases/liberty_setup_case.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/liberty_setup_case.py $< $@

$(HANDOFF_DIR)/cases/liberty_setup_case.tsv: $(HANDOFF_DIR)/cases/liberty_setup_case.lib $(HANDOFF_DIR)/liberty/hrc_wrapper.v \
    $(HANDOFF_DIR)/hrc_func_slow.sdc flow/handoff/liberty_slack.tcl
	CELL_LIB=$(CORNER_CELLS_slow) MODEL_LIB=$< WRAPPER=$(HANDOFF_DIR)/liberty/hrc_wrapper.v \
	    SDC=$(HANDOFF_DIR)/hrc_func_slow.sdc OUT=$@ $(PINNED) sta -no_init -no_splash -exit \
	    flow/handoff/liberty_slack.tcl > $@.log 2>&1

check-liberty-case: $(HANDOFF_DIR)/cases/liberty_setup_case.tsv $(HANDOFF_DIR)/slack/func_slow.handoff.tsv flow/handoff/compare_liberty.py
	! $(PYTHON) flow/handoff/compare_liberty.py --report $(SIGNOFF_REPORT) --def $(SIGNOFF_DEF) \
	    --tolerance 1e9 --model-tolerance 5 slow $(filter %.tsv,$^) > $(HANDOFF_DIR)/cases/liberty_setup_case.txt
	grep "^slow    setup  samples .* FAIL$$" $(HANDOFF_DIR)/cases/liberty_setup_case.txt
	test $$(grep -c " FAIL$$" $(HANDOFF_DIR)/cases/liberty_setup_case.txt) -eq 1

# Each corner's model is written in a session that loads that corner alone. With both loaded
# the fast model would take the slow corner's delays, and at the top its output hold would
# look over a nanosecond better than it is. The comparison must reject the slow model read as
# the fast one: every group, the stream's output hold among them, then lies far off.
$(HANDOFF_DIR)/cases/liberty_corner_case.tsv: $(HANDOFF_DIR)/hrc_slow.lib $(HANDOFF_DIR)/liberty/hrc_wrapper.v \
    $(HANDOFF_DIR)/hrc_func_fast.sdc flow/handoff/liberty_slack.tcl
	mkdir -p $(@D)
	CELL_LIB=$(CORNER_CELLS_fast) MODEL_LIB=$< WRAPPER=$(HANDOFF_DIR)/liberty/hrc_wrapper.v \
	    SDC=$(HANDOFF_DIR)/hrc_func_fast.sdc OUT=$@ $(PINNED) sta -no_init -no_splash -exit \
	    flow/handoff/liberty_slack.tcl > $@.log 2>&1

check-liberty-corner-case: $(HANDOFF_DIR)/cases/liberty_corner_case.tsv $(HANDOFF_DIR)/slack/func_fast.handoff.tsv \
    flow/handoff/compare_liberty.py
	! $(PYTHON) flow/handoff/compare_liberty.py --report $(SIGNOFF_REPORT) --def $(SIGNOFF_DEF) \
	    --tolerance 1e9 --model-tolerance 5 fast $(filter %.tsv,$^) > $(HANDOFF_DIR)/cases/liberty_corner_case.txt
	grep "^fast    hold   stream .* FAIL$$" $(HANDOFF_DIR)/cases/liberty_corner_case.txt
	test $$(grep -c " FAIL$$" $(HANDOFF_DIR)/cases/liberty_corner_case.txt) -eq 10
