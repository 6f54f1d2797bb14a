# Release 1.3: CTRL adapt resets to 0, by metal and via edits on the routed layout of release
# 1.2. The patched sources are a copy of release 1.1's patched sources, and of the reset
# check's bench, with eco/adapt_reset.patch applied. The 1.0 to 1.2 sources, patches,
# scripts and sign-off configurations stay as they are. The tool rules are in tools/adapt.mk.

ADAPT_BUILD := $(abspath $(BUILD))/adapt
ADAPT_SOURCES := $(ADAPT_BUILD)/src
ADAPT_PATCH := eco/adapt_reset.patch
ADAPT_START_DEF := $(SPARE_FINAL_DIR)/hrc.def
ADAPT_START_GDS := $(SPARE_FINAL_DIR)/hrc.gds

include tools/adapt.mk

.PHONY: adapt-sources adapt-synth adapt-layout adapt-final adapt-checks adapt-signoff-ci adapt-test \
    adapt-bench-lanes adapt-mask-list check-mask-case check-adapt-reset-case check-tie-case \
    check-adapt-bench-case

# Sources
$(ADAPT_BUILD)/design.json: $(ADAPT_PATCH) $(SAT_BUILD)/design.json eco/design_copy.py $(shell find tests/reset -type f)
	rm -rf $(ADAPT_SOURCES) && mkdir -p $(ADAPT_SOURCES)
	cd $(SAT_SOURCES) && cp -r --parents $(SAT_COPIED) $(ADAPT_SOURCES)
	cp -r --parents tests/reset $(ADAPT_SOURCES)
	patch -d $(ADAPT_SOURCES) -p1 --quiet --no-backup-if-mismatch < $(ADAPT_PATCH)
	$(PYTHON) eco/design_copy.py $(ADAPT_SOURCES)/design.json $(patsubst $(CURDIR)/%,%,$(ADAPT_SOURCES)) > $@

# Synthesis follows the content of the patched RTL, not the dates of the fresh copy
$(ADAPT_BUILD)/rtl.sha: $(ADAPT_BUILD)/design.json
	$(PYTHON) flow/design_files.py $< | grep -v '^+incdir' | xargs sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

adapt-sources: $(ADAPT_BUILD)/design.json

adapt-synth: $(ADAPT_SYNTH)/hrc.v

adapt-layout: $(ADAPT_FINAL_DIR)/hrc.def $(ADAPT_FINAL_DIR)/hrc.gds $(ADAPT_FINAL_DIR)/hrc.v

# The synthesis of the patched sources is what sign-off proves the 1.3 netlist against
adapt-final: adapt-layout adapt-synth $(ADAPT_FINAL_DIR)/hrc.png $(ADAPT_FINAL_DIR)/hrc_changed.png $(ADAPT_FINAL_DIR)/masks.txt

# Pictures: the layout, and the layout with the cells whose pins the ECO moved marked
$(ADAPT_FINAL_DIR)/hrc.png: $(ADAPT_FINAL_DIR)/hrc.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def=$< -rd png=$@ -rd width=1000

$(ADAPT_FINAL_DIR)/changed.txt: $(ADAPT_FINAL_DIR)/hrc.def
	grep -E "^(moved|tied) " $(ADAPT_RESULTS)/eco_adapt.txt | cut -d' ' -f2 | sed 's|/[A-Z0-9_]*$$||' | sort -u > $@

$(ADAPT_FINAL_DIR)/hrc_changed.png: $(ADAPT_FINAL_DIR)/hrc.def $(ADAPT_FINAL_DIR)/changed.txt flow/picture.py
	klayout -zz -r flow/picture.py -rd def=$< -rd png=$@ -rd width=1000 -rd marked=$(ADAPT_FINAL_DIR)/changed.txt

# The masks that differ from release 1.2, which must all be metal and via masks
$(ADAPT_FINAL_DIR)/masks.txt: $(ADAPT_FINAL_DIR)/hrc.gds $(ADAPT_START_GDS) flow/mask_list.py
	klayout -zz -r flow/mask_list.py -rd old=$(ADAPT_START_GDS) -rd new=$< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

adapt-mask-list: $(ADAPT_FINAL_DIR)/masks.txt
	cat $<

# The mask list must fail on the 1.2 layout with one cell moved by one site
check-mask-case: $(ADAPT_START_GDS) flow/mask_list.py tests/cases/mask_moved_case.py
	mkdir -p $(ADAPT_BUILD)/cases
	klayout -zz -r tests/cases/mask_moved_case.py -rd gds=$< -rd out=$(ADAPT_BUILD)/cases/moved.gds
	! klayout -zz -r flow/mask_list.py -rd old=$< -rd new=$(ADAPT_BUILD)/cases/moved.gds > $(ADAPT_BUILD)/cases/masks.txt
	grep "^Activ .* changed" $(ADAPT_BUILD)/cases/masks.txt
	grep "^FAIL masks outside" $(ADAPT_BUILD)/cases/masks.txt

# The project's own checks on release 1.3: scan shift through the unchanged chains, the
# four-state reset check with every channel's adapt read as 0, on the patched RTL and on the
# 1.3 netlist, the clock-gating share over functional flops and over all flops, the
# floorplan check with the spares that the ECO took, the mask list, and the cases that each
# must fail, the 1.3 bench on the 1.2 netlist among them
ADAPT_NETLIST := $(ADAPT_RESULTS)/6_final.v
ADAPT_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ADAPT_BUILD)/design.json"))["files"]))')
ADAPT_RESET_BENCH = $(addprefix $(ADAPT_SOURCES)/tests/reset/,reset_probe.sv reset_cell_probes.sv reset_x_tb.sv)

adapt-checks: adapt-layout $(ADAPT_FINAL_DIR)/masks.txt $(ADAPT_BUILD)/design.json
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ADAPT_NETLIST) SCAN_BUILD=$(CHECKS_BUILD)/adapt_scan
	$(MAKE) --no-print-directory reset-check-rtl CHECK_RTL_FILES="$(ADAPT_RTL_FILES)" RESET_BUILD=$(CHECKS_BUILD)/adapt_reset \
	    RESET_BENCH="$(ADAPT_RESET_BENCH)"
	$(MAKE) --no-print-directory reset-check-netlist RESET_NETLIST=$(ADAPT_NETLIST) RESET_BUILD=$(CHECKS_BUILD)/adapt_reset \
	    RESET_BENCH="$(ADAPT_RESET_BENCH)"
	$(MAKE) --no-print-directory gating-check GATING_NETLIST=$(ADAPT_NETLIST) GATING_BUILD=$(CHECKS_BUILD)/adapt_gating
	$(PYTHON) flow/check_floorplan.py $(ADAPT_FINAL_DIR)/hrc.def --spares > $(ADAPT_FINAL_DIR)/check.txt; \
	    status=$$?; grep -v "^PASS" $(ADAPT_FINAL_DIR)/check.txt; grep "^PASS spare" $(ADAPT_FINAL_DIR)/check.txt; exit $$status
	grep -E "changed|^PASS|^FAIL" $(ADAPT_FINAL_DIR)/masks.txt
	$(MAKE) --no-print-directory check-adapt-reset-case check-mask-case check-tie-case check-adapt-bench-case

# The 1.3 reset check must fail on the 1.2 netlist, whose channels reset adapting
check-adapt-reset-case: $(ADAPT_BUILD)/design.json $(SPARE_NETLIST)
	mkdir -p $(ADAPT_BUILD)/cases
	! $(MAKE) --no-print-directory reset-check-netlist RESET_NETLIST=$(SPARE_NETLIST) RESET_BUILD=$(ADAPT_BUILD)/cases/reset \
	    RESET_BENCH="$(ADAPT_RESET_BENCH)" > $(ADAPT_BUILD)/cases/reset.txt 2>&1
	grep "^adapt of channel" $(ADAPT_BUILD)/cases/reset/netlist.log | head -3
	grep -q "^FAIL reset check" $(ADAPT_BUILD)/cases/reset/netlist.log

# The floorplan check must fail on the 1.3 DEF with one tied cell driving a net again
check-tie-case: $(ADAPT_FINAL_DIR)/hrc.def tests/cases/tie_output_case.py
	mkdir -p $(ADAPT_BUILD)/cases
	$(PYTHON) tests/cases/tie_output_case.py $< $(ADAPT_BUILD)/cases/hrc.def
	! $(PYTHON) flow/check_floorplan.py $(ADAPT_BUILD)/cases/hrc.def --spares > $(ADAPT_BUILD)/cases/check.txt
	grep "^FAIL spare tie loads" $(ADAPT_BUILD)/cases/check.txt

# The 1.3 bench must fail in sign-off's gate simulation of the routed 1.2 netlist, whose
# channels reset adapting
check-adapt-bench-case: $(ADAPT_BUILD)/design.json $(ADAPT_START_DEF)
	mkdir -p $(ADAPT_BUILD)/cases
	! $(SIGNOFF) run signoff/hrc_adapt.toml -D layout=spare --only gatesim --out $(BUILD)/signoff-adapt-on-1.2 \
	    > $(ADAPT_BUILD)/cases/gatesim.txt
	grep "fail final/test=" $(ADAPT_BUILD)/cases/gatesim.txt | cut -c1-160
	grep -q "fail final/test=settings,adapt_reset" $(ADAPT_BUILD)/cases/gatesim.txt

# Slacks of the changed paths on the 1.2 and 1.3 layouts, from the parasitics of sign-off's
# runs of both releases; after make signoff. The table must fail on a 1.3 table that has
# lost one channel's rows.
.PHONY: adapt-changed-paths check-changed-paths-case
adapt-changed-paths: $(ADAPT_PATH_TABLES) flow/changed_paths_table.py
	$(PYTHON) flow/changed_paths_table.py $(ADAPT_PATH_TABLES) > $(ADAPT_PATHS)/table.txt; \
	    status=$$?; cat $(ADAPT_PATHS)/table.txt; exit $$status
	$(MAKE) --no-print-directory check-changed-paths-case

check-changed-paths-case: $(ADAPT_PATH_TABLES) flow/changed_paths_table.py
	mkdir -p $(ADAPT_BUILD)/cases/paths
	cp $(ADAPT_PATH_TABLES) $(ADAPT_BUILD)/cases/paths/
	awk -F'\t' '$$6 != 3' $(ADAPT_PATHS)/adapt_func_fast.tsv > $(ADAPT_BUILD)/cases/paths/adapt_func_fast.tsv
	! $(PYTHON) flow/changed_paths_table.py $(ADAPT_BUILD)/cases/paths/*.tsv > $(ADAPT_BUILD)/cases/paths.txt
	grep "^FAIL adapt_func_fast.tsv: no hold path for read_and_select of channel 3" $(ADAPT_BUILD)/cases/paths.txt

# Sign-off's function checks of the 1.3 configuration on the patched sources
adapt-signoff-ci: $(ADAPT_BUILD)/design.json
	$(SIGNOFF) run signoff/hrc_adapt.toml --only lock,design,bench --out $(BUILD)/signoff-adapt-ci

# The patched model, the register file's unit bench and the patched top bench at two and
# three lanes
adapt-test: $(ADAPT_BUILD)/design.json
	cd $(ADAPT_SOURCES)/model && $(PYTHON) -m unittest test_hrc_model
	cd $(ADAPT_SOURCES)/model && $(PYTHON) no_host.py
	cd $(ADAPT_SOURCES) && tests/unit/run.sh tb_hrc_registers
	$(MAKE) --no-print-directory adapt-bench-lanes
	$(MAKE) --no-print-directory adapt-signoff-ci

adapt-bench-lanes: $(ADAPT_BUILD)/design.json
	cd $(ADAPT_SOURCES) && tb/run_lanes.sh 2 3

# Hand-off views of release 1.3 from its database, built and checked by the same rules as
# those of the earlier releases, in a folder of their own
ADAPT_HANDOFF := FINAL_ODB=$(ADAPT_RESULTS)/6_final.odb FINAL_DEF=$(ADAPT_RESULTS)/6_final.def \
    FINAL_GDS=$(ADAPT_FINAL_DIR)/hrc.gds FINAL_DIR=$(ADAPT_FINAL_DIR) HANDOFF_DIR=$(ADAPT_BUILD)/handoff \
    SIGNOFF_REPORT=$(BUILD)/signoff/hrc-adapt/report.json SIGNOFF_DEF=$(ADAPT_FINAL_DIR)/hrc.def

.PHONY: adapt-handoff adapt-handoff-views adapt-handoff-checks adapt-handoff-commit check-lef-adapt

adapt-handoff: adapt-handoff-views adapt-handoff-checks

adapt-handoff-views: adapt-layout
	$(MAKE) --no-print-directory handoff-views $(ADAPT_HANDOFF)

adapt-handoff-checks: adapt-handoff-views
	$(MAKE) --no-print-directory handoff-checks $(ADAPT_HANDOFF)
	$(MAKE) --no-print-directory check-lef-adapt

adapt-handoff-commit: adapt-handoff-views
	mkdir -p handoff/1.3
	cp $(addprefix $(ADAPT_BUILD)/handoff/,$(HANDOFF_COMMITTED)) handoff/1.3/

# The ECO changes no pin and no pin's net, so the abstract of release 1.3 must equal that
# of release 1.2
check-lef-adapt: $(ADAPT_BUILD)/handoff/hrc.lef flow/handoff/compare_lef.py
	$(PYTHON) flow/handoff/compare_lef.py handoff/1.2/hrc.lef $<
	cmp handoff/1.2/hrc.lef $< && echo "the 1.3 abstract equals handoff/1.2/hrc.lef byte for byte"

# make handoff builds and checks the views of every release
handoff: adapt-handoff
