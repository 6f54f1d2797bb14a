# Tools of the release 1.1 ECO: gatesyn synthesizes the patched sources, laypnr runs the
# functional and timing ECO on the routed 1.0 database as the flow variant sat.

SAT_SYNTH := $(SAT_BUILD)/synth
SAT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/hrc/sat
SAT_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=sat
SAT_FINAL_DIR := $(SAT_BUILD)/final

$(SAT_SYNTH)/hrc.v: $(SAT_BUILD)/rtl.sha tools/synth.tcl constraints/hrc_func.sdc flow/design_files.py
	mkdir -p $(SAT_SYNTH)
	$(PYTHON) flow/design_files.py $(SAT_BUILD)/design.json > $(SAT_SYNTH)/files.f
	$(PINNED) gatesyn --run-record $(SAT_SYNTH)/run.json tools/synth.tcl $(SAT_SYNTH)/files.f $(SAT_SYNTH) $(FLOW_THREADS) \
	    > $(SAT_SYNTH)/synth.log 2>&1 || { tail -40 $(SAT_SYNTH)/synth.log; exit 1; }
	$(PYTHON) flow/cell_report.py $@ $(SLOW_LIBS) > $(SAT_SYNTH)/cells.txt
	grep -E "^(cells|registers|area|worst slack)" $(SAT_SYNTH)/results.txt

# Functional ECO: the cones go into the routed 1.0 database, which is copied in as the start
$(SAT_RESULTS)/6_functional.odb: $(SAT_BUILD)/edits.tcl $(SAT_START)/6_final.odb $(SAT_START)/6_final.sdc flow/functional_eco.tcl
	rm -rf $(SAT_RESULTS) $(LAYOUT_WORK)/logs/ihp-sg13g2/hrc/sat $(LAYOUT_WORK)/reports/ihp-sg13g2/hrc/sat
	mkdir -p $(SAT_RESULTS)
	cp $(SAT_START)/6_final.odb $(SAT_RESULTS)/6_start.odb
	cp $(SAT_START)/6_final.sdc $(SAT_RESULTS)/6_final.sdc
	$(SAT_MAKE) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) DATABASE=6_start.odb EDITS=$(SAT_BUILD)/edits.tcl \
	    ECO_OUT=$(SAT_RESULTS) > $(SAT_RESULTS)/functional.log 2>&1 \
	    || { tail -30 $(SAT_RESULTS)/functional.log; exit 1; }
	head -4 $(SAT_RESULTS)/eco_functional.txt

# Timing ECO on the functional ECO's database, which goes on unchanged when it is clean
$(SAT_RESULTS)/6_1_fill.odb: $(SAT_RESULTS)/6_functional.odb flow/eco.tcl flow/shift_mode.tcl flow/eco_check.py
	$(SAT_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) DATABASE=6_functional.odb ECO_OUT=$(SAT_RESULTS) \
	    > $(SAT_RESULTS)/eco.log 2>&1 \
	    || { tail -30 $(SAT_RESULTS)/eco.log; exit 1; }
	grep -A12 "^before" $(SAT_RESULTS)/eco_changes.txt | grep -v "^added\|^resized"
	$(PYTHON) flow/eco_check.py $(SAT_RESULTS)/eco_changes.txt || { rm -f $@; exit 1; }
	test -f $@ || cp $(SAT_RESULTS)/6_functional.odb $@
	cp $(SAT_RESULTS)/6_final.sdc $(SAT_RESULTS)/6_1_fill.sdc

$(SAT_RESULTS)/6_final.def $(SAT_RESULTS)/6_final.gds $(SAT_RESULTS)/6_final.odb $(SAT_RESULTS)/6_final.v &: $(SAT_RESULTS)/6_1_fill.odb
	$(SAT_MAKE) do-6_report do-gds

$(SAT_FINAL_DIR)/hrc.%: $(SAT_RESULTS)/6_final.%
	mkdir -p $(SAT_FINAL_DIR)
	cp $< $@

$(SAT_FINAL_DIR)/hrc.png: $(SAT_FINAL_DIR)/hrc.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def=$< -rd png=$@ -rd width=1000

# The layout with every cell that the two ECO stages added marked
$(SAT_FINAL_DIR)/added.txt: $(SAT_RESULTS)/6_1_fill.odb
	mkdir -p $(SAT_FINAL_DIR)
	grep -h "^added " $(SAT_RESULTS)/eco_functional.txt $(SAT_RESULTS)/eco_changes.txt | cut -d' ' -f2 > $@

$(SAT_FINAL_DIR)/hrc_added.png: $(SAT_FINAL_DIR)/hrc.def $(SAT_FINAL_DIR)/added.txt flow/picture.py
	klayout -zz -r flow/picture.py -rd def=$< -rd png=$@ -rd width=1000 -rd marked=$(SAT_FINAL_DIR)/added.txt
