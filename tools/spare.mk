# Tools of release 1.2: laypnr places the spare cells on the routed 1.1 database, routes
# their ties and runs the timing ECO as the flow variant spare.

SPARE_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/hrc/spare
SPARE_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=spare
SPARE_FINAL_DIR := $(SPARE_BUILD)/final

# Spares and ties go into the routed 1.1 database, which is copied in as the start
$(SPARE_RESULTS)/6_spare.odb: $(SPARE_BUILD)/spares.tcl $(SAT_RESULTS)/6_final.odb $(SAT_RESULTS)/6_final.sdc flow/spare_eco.tcl
	rm -rf $(SPARE_RESULTS) $(LAYOUT_WORK)/logs/ihp-sg13g2/hrc/spare $(LAYOUT_WORK)/reports/ihp-sg13g2/hrc/spare
	mkdir -p $(SPARE_RESULTS)
	cp $(SAT_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_start.odb
	cp $(SAT_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_final.sdc
	$(SPARE_MAKE) run RUN_SCRIPT=$(abspath flow/spare_eco.tcl) DATABASE=6_start.odb SPARES=$(SPARE_BUILD)/spares.tcl \
	    ECO_OUT=$(SPARE_RESULTS) > $(SPARE_RESULTS)/spare.log 2>&1 \
	    || { tail -30 $(SPARE_RESULTS)/spare.log; exit 1; }
	head -1 $(SPARE_RESULTS)/eco_spare.txt

# Timing ECO on the spares' database, which goes on unchanged when it is clean
$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/6_spare.odb flow/eco.tcl flow/shift_mode.tcl flow/eco_check.py
	$(SPARE_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) DATABASE=6_spare.odb ECO_OUT=$(SPARE_RESULTS) \
	    > $(SPARE_RESULTS)/eco.log 2>&1 \
	    || { tail -30 $(SPARE_RESULTS)/eco.log; exit 1; }
	grep -A12 "^before" $(SPARE_RESULTS)/eco_changes.txt | grep -v "^added\|^resized"
	$(PYTHON) flow/eco_check.py $(SPARE_RESULTS)/eco_changes.txt || { rm -f $@; exit 1; }
	test -f $@ || cp $(SPARE_RESULTS)/6_spare.odb $@
	cp $(SPARE_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_1_fill.sdc

$(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.v &: $(SPARE_RESULTS)/6_1_fill.odb
	$(SPARE_MAKE) do-6_report do-gds

$(SPARE_FINAL_DIR)/hrc.%: $(SPARE_RESULTS)/6_final.%
	mkdir -p $(SPARE_FINAL_DIR)
	cp $< $@
