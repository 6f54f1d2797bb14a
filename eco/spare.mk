# Release 1.2: spare cells in the base layers of the routed layout of release 1.1. The 1.0
# and 1.1 sources, patch, scripts and sign-off configurations stay as they are. The tool
# rules are in tools/spare.mk.

SPARE_BUILD := $(abspath $(BUILD))/spare
SPARE_START_DEF := $(SAT_FINAL_DIR)/hrc.def

include tools/spare.mk

.PHONY: spare-plan spare-layout spare-final spare-checks spare-signoff-ci spare-test

# The plan: every spare's name, cell, place and tie, from the routed 1.1 DEF
$(SPARE_BUILD)/spares.tcl $(SPARE_BUILD)/plan.txt &: $(SPARE_START_DEF) flow/spare_plan.py flow/spares.py flow/outline.tcl
	mkdir -p $(SPARE_BUILD)
	$(PYTHON) flow/spare_plan.py $(SPARE_START_DEF) --tcl $(SPARE_BUILD)/spares.tcl --report $(SPARE_BUILD)/plan.txt

spare-plan: $(SPARE_BUILD)/spares.tcl

spare-layout: $(SPARE_FINAL_DIR)/hrc.def $(SPARE_FINAL_DIR)/hrc.gds $(SPARE_FINAL_DIR)/hrc.v

spare-final: spare-layout $(SPARE_FINAL_DIR)/hrc.png $(SPARE_FINAL_DIR)/hrc_spares.png

# The layout with every spare cell marked
$(SPARE_FINAL_DIR)/spares.txt: $(SPARE_FINAL_DIR)/hrc.def
	grep -o "^ *- spare_c[0-9]*_[a-z0-9]*_[0-9]* " $< | sed 's/^ *- //' > $@

$(SPARE_FINAL_DIR)/hrc.png: $(SPARE_FINAL_DIR)/hrc.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def=$< -rd png=$@ -rd width=1000

$(SPARE_FINAL_DIR)/hrc_spares.png: $(SPARE_FINAL_DIR)/hrc.def $(SPARE_FINAL_DIR)/spares.txt flow/picture.py
	klayout -zz -r flow/picture.py -rd def=$< -rd png=$@ -rd width=1000 -rd marked=$(SPARE_FINAL_DIR)/spares.txt

# The project's own checks on release 1.2: scan shift with the spares outside the chains,
# four-state reset on the 1.2 netlist, the clock-gating share over functional flops and
# over all flops, and the floorplan check with the spare clusters
SPARE_NETLIST := $(SPARE_RESULTS)/6_final.v

spare-checks: spare-layout
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SPARE_NETLIST) SCAN_BUILD=$(CHECKS_BUILD)/spare_scan
	$(MAKE) --no-print-directory reset-check-netlist RESET_NETLIST=$(SPARE_NETLIST) RESET_BUILD=$(CHECKS_BUILD)/spare_reset
	$(MAKE) --no-print-directory gating-check GATING_NETLIST=$(SPARE_NETLIST) GATING_BUILD=$(CHECKS_BUILD)/spare_gating
	$(PYTHON) flow/check_floorplan.py $(SPARE_FINAL_DIR)/hrc.def --spares > $(SPARE_FINAL_DIR)/check.txt; \
	    status=$$?; grep -v "^PASS" $(SPARE_FINAL_DIR)/check.txt; grep "^PASS spare" $(SPARE_FINAL_DIR)/check.txt; exit $$status
	$(MAKE) --no-print-directory check-spare-case

# Sign-off's lock and design checks of the 1.2 configuration. Its sources are those of
# release 1.1, whose bench runs in sat-test.
spare-signoff-ci: $(SAT_BUILD)/design.json
	$(SIGNOFF) run signoff/hrc_spare.toml --only lock,design --out $(BUILD)/signoff-spare-ci

spare-test: spare-checks spare-signoff-ci

# The floorplan check must fail on the 1.2 DEF with one cluster left out
check-spare-case: $(SPARE_FINAL_DIR)/hrc.def tests/cases/spare_cluster_case.py
	mkdir -p $(SPARE_BUILD)/cases
	$(PYTHON) tests/cases/spare_cluster_case.py $< $(SPARE_BUILD)/cases/hrc.def
	! $(PYTHON) flow/check_floorplan.py $(SPARE_BUILD)/cases/hrc.def --spares > $(SPARE_BUILD)/cases/check.txt
	grep "^FAIL spare" $(SPARE_BUILD)/cases/check.txt

# Hand-off views of release 1.2 from its database, built and checked by the same rules as
# those of the earlier releases, in a folder of their own
SPARE_HANDOFF := FINAL_ODB=$(SPARE_RESULTS)/6_final.odb FINAL_DEF=$(SPARE_RESULTS)/6_final.def \
    FINAL_GDS=$(SPARE_FINAL_DIR)/hrc.gds FINAL_DIR=$(SPARE_FINAL_DIR) HANDOFF_DIR=$(SPARE_BUILD)/handoff \
    SIGNOFF_REPORT=$(BUILD)/signoff/hrc-spare/report.json SIGNOFF_DEF=$(SPARE_FINAL_DIR)/hrc.def

.PHONY: spare-handoff spare-handoff-views spare-handoff-checks spare-handoff-commit check-lef-spare check-spare-case

spare-handoff: spare-handoff-views spare-handoff-checks

spare-handoff-views: spare-layout
	$(MAKE) --no-print-directory handoff-views $(SPARE_HANDOFF)

spare-handoff-checks: spare-handoff-views
	$(MAKE) --no-print-directory handoff-checks $(SPARE_HANDOFF)
	$(MAKE) --no-print-directory check-lef-spare

spare-handoff-commit: spare-handoff-views
	mkdir -p handoff/1.2
	cp $(addprefix $(SPARE_BUILD)/handoff/,$(HANDOFF_COMMITTED)) handoff/1.2/

# The spares sit inside the block and change no pin, so the abstract of release 1.2 must
# equal that of release 1.1 in outline, pins and obstructions. Antenna figures may move
# where the router moved a pin's wire beside a tie net, and are listed.
check-lef-spare: $(SPARE_BUILD)/handoff/hrc.lef flow/handoff/compare_lef.py
	$(PYTHON) flow/handoff/compare_lef.py handoff/1.1/hrc.lef $<
	cmp -s handoff/1.1/hrc.lef $< && echo "the 1.2 abstract equals handoff/1.1/hrc.lef byte for byte" \
	    || diff handoff/1.1/hrc.lef $< | grep "^[<>]"

# make handoff builds and checks the views of every release
handoff: spare-handoff
