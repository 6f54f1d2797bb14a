# Release 1.1: saturation flags as a functional ECO on the routed layout of release 1.0.
# The patched sources live in a copy under build/sat, so that the 1.0 sources and their
# layout stay as they are. The tool rules are in tools/sat.mk.

SAT_BUILD := $(abspath $(BUILD))/sat
SAT_SOURCES := $(SAT_BUILD)/src
SAT_PATCH := eco/sat_flags.patch
SAT_COPIED := rtl model tb tests/unit tests/cases design.json

# The start of the ECO is the 1.0 layout after its timing ECO. These names stay fixed where the
# hand-off rules run again with FINAL_ODB and FINAL_DIR pointing at the ECO's layout.
SAT_START := $(ECO_RESULTS)
SAT_START_DEF := $(FLOW_BUILD)/final/hrc.def

include tools/sat.mk

.PHONY: sat-sources sat-synth sat-layout sat-final sat-checks sat-signoff-ci sat-test sat-bench-lanes sat-frozen-check

# Sources: a copy of the 1.0 sources with the patch applied, and a design.json that names
# the copy
$(SAT_BUILD)/design.json: $(SAT_PATCH) eco/design_copy.py $(shell find $(SAT_COPIED) -type f)
	rm -rf $(SAT_SOURCES) && mkdir -p $(SAT_SOURCES)
	cp -r --parents $(SAT_COPIED) $(SAT_SOURCES)
	patch -d $(SAT_SOURCES) -p1 --quiet --no-backup-if-mismatch < $(SAT_PATCH)
	$(PYTHON) eco/design_copy.py $(SAT_SOURCES)/design.json $(patsubst $(CURDIR)/%,%,$(SAT_SOURCES)) > $@

# Synthesis follows the content of the patched RTL, not the dates of the fresh copy
$(SAT_BUILD)/rtl.sha: $(SAT_BUILD)/design.json
	$(PYTHON) flow/design_files.py $< | grep -v '^+incdir' | xargs sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

sat-sources: $(SAT_BUILD)/design.json

# Netlists: the patched synthesis, the routed 1.0 netlist's chains and the cones to copy
SAT_CHANGED := $(foreach bit,24 25 26 27 28 29 30 31,u_apb_bridge.u_core_half.answer_read_data_q[$(bit)]*)

$(SAT_BUILD)/members.txt: $(SAT_START)/6_final.v tests/scan/scan_chains.py
	mkdir -p $(SAT_BUILD)
	$(PYTHON) tests/scan/scan_chains.py --netlist $< $(CHECK_LIBERTY) --package $(SAT_BUILD)/chains_pkg.sv \
	    --members $@ > $(SAT_BUILD)/members.log

$(SAT_BUILD)/edits.tcl: $(SAT_SYNTH)/hrc.v $(SAT_START)/6_final.v $(SAT_BUILD)/members.txt flow/eco_cones.py
	$(PYTHON) flow/eco_cones.py --new $(SAT_SYNTH)/hrc.v --old $(SAT_START)/6_final.v $(CHECK_LIBERTY) \
	    $(foreach pattern,$(SAT_CHANGED),--changed '$(pattern)') --members $(SAT_BUILD)/members.txt --out $@


sat-synth: $(SAT_SYNTH)/hrc.v

sat-layout: $(SAT_FINAL_DIR)/hrc.def $(SAT_FINAL_DIR)/hrc.gds $(SAT_FINAL_DIR)/hrc.v

sat-final: sat-layout $(SAT_FINAL_DIR)/hrc.png $(SAT_FINAL_DIR)/hrc_added.png

# The project's own checks on the ECO: scan shift, four-state reset on the patched RTL and
# the ECO netlist, the clock-gating share, and the floorplan check of the routed DEF
SAT_NETLIST := $(SAT_RESULTS)/6_final.v
SAT_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SAT_BUILD)/design.json"))["files"]))')

sat-checks: sat-layout
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(SAT_NETLIST) SCAN_BUILD=$(CHECKS_BUILD)/sat_scan
	$(MAKE) --no-print-directory reset-check-rtl CHECK_RTL_FILES="$(SAT_RTL_FILES)" RESET_BUILD=$(CHECKS_BUILD)/sat_reset
	$(MAKE) --no-print-directory reset-check-netlist RESET_NETLIST=$(SAT_NETLIST) RESET_BUILD=$(CHECKS_BUILD)/sat_reset
	$(MAKE) --no-print-directory gating-check GATING_NETLIST=$(SAT_NETLIST) GATING_BUILD=$(CHECKS_BUILD)/sat_gating
	$(PYTHON) flow/check_floorplan.py $(SAT_FINAL_DIR)/hrc.def > $(SAT_FINAL_DIR)/check.txt; \
	    status=$$?; grep -v "^PASS" $(SAT_FINAL_DIR)/check.txt; exit $$status
	$(MAKE) --no-print-directory sat-frozen-check

# Sign-off's frozen exceptions name the cells that this layout's ECO removed or resized
$(SAT_BUILD)/hrc_sat_frozen.toml: $(SAT_FINAL_DIR)/hrc.def $(SAT_START_DEF) eco/frozen_except.py
	$(PYTHON) eco/frozen_except.py $(SAT_START_DEF) $(SAT_FINAL_DIR)/hrc.def \
	    $(SAT_RESULTS)/eco_functional.txt $(SAT_RESULTS)/eco_changes.txt > $@

sat-frozen-check: $(SAT_BUILD)/hrc_sat_frozen.toml
	diff -q $< signoff/hrc_sat_frozen.toml || { echo "signoff/hrc_sat_frozen.toml differs from $<"; exit 1; }

# Sign-off's function checks of the ECO's configuration on the patched sources
sat-signoff-ci: $(SAT_BUILD)/design.json
	$(SIGNOFF) run signoff/hrc_sat.toml --only lock,design,bench --out $(BUILD)/signoff-sat-ci

# Hand-off views of release 1.1 from the ECO's database, built and checked by the same rules
# as those of release 1.0, in a folder of their own
SAT_HANDOFF := FINAL_ODB=$(SAT_RESULTS)/6_final.odb FINAL_DEF=$(SAT_RESULTS)/6_final.def FINAL_GDS=$(SAT_FINAL_DIR)/hrc.gds \
    FINAL_DIR=$(SAT_FINAL_DIR) HANDOFF_DIR=$(SAT_BUILD)/handoff SIGNOFF_REPORT=$(BUILD)/signoff/hrc-sat/report.json \
    SIGNOFF_DEF=$(SAT_FINAL_DIR)/hrc.def

.PHONY: sat-handoff sat-handoff-views sat-handoff-checks sat-handoff-commit check-lef-frozen check-lef-frozen-case

sat-handoff: sat-handoff-views sat-handoff-checks

sat-handoff-views: sat-layout
	$(MAKE) --no-print-directory handoff-views $(SAT_HANDOFF)

sat-handoff-checks: sat-handoff-views
	$(MAKE) --no-print-directory handoff-checks $(SAT_HANDOFF)
	$(MAKE) --no-print-directory check-lef-frozen check-lef-frozen-case

sat-handoff-commit: sat-handoff-views
	mkdir -p handoff/1.1
	cp $(addprefix $(SAT_BUILD)/handoff/,$(HANDOFF_COMMITTED)) handoff/1.1/

# Pins and outline are frozen, so the abstract of release 1.1 must equal that of 1.0 but for
# the antenna figures of pins whose inside wiring the ECO changed. The comparison must reject
# the 1.0 abstract with one obstruction moved into the notch.
check-lef-frozen: $(SAT_BUILD)/handoff/hrc.lef flow/handoff/compare_lef.py
	$(PYTHON) flow/handoff/compare_lef.py handoff/hrc.lef $<

check-lef-frozen-case: flow/handoff/compare_lef.py tests/cases/lef_notch_case.py
	mkdir -p $(SAT_BUILD)/cases
	$(PYTHON) tests/cases/lef_notch_case.py handoff/hrc.lef $(SAT_BUILD)/cases/lef_notch_case.lef
	! $(PYTHON) flow/handoff/compare_lef.py handoff/hrc.lef $(SAT_BUILD)/cases/lef_notch_case.lef \
	    > $(SAT_BUILD)/cases/lef_frozen_case.txt
	grep "^FAIL line .* of the geometry differs" $(SAT_BUILD)/cases/lef_frozen_case.txt

# The patched model, the register file's unit bench, the patched top bench at two and three
# lanes (every run, satflags included) and sign-off's function checks, on the patched copy of
# the sources
sat-test: $(SAT_BUILD)/design.json
	cd $(SAT_SOURCES)/model && $(PYTHON) -m unittest test_hrc_model
	cd $(SAT_SOURCES) && tests/unit/run.sh tb_hrc_registers
	$(MAKE) --no-print-directory sat-bench-lanes
	$(MAKE) --no-print-directory sat-signoff-ci

sat-bench-lanes: $(SAT_BUILD)/design.json
	cd $(SAT_SOURCES) && tb/run_lanes.sh 2 3

# make handoff builds and checks the views of both releases
handoff: sat-handoff
