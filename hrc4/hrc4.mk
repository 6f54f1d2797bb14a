# hrc4: the four-channel derivative, hrc's function at two lanes, as a block of its own.
# Its sources are a copy of hrc's with hrc4/top.patch, which names the top hrc4 with LANES
# at 2, and hrc4/bench.patch. The tool rules are in
# tools/hrc4.mk.

HRC4_BUILD := $(abspath $(BUILD))/hrc4
HRC4_SOURCES := $(HRC4_BUILD)/src
HRC4_PATCHES := hrc4/top.patch $(wildcard hrc4/bench.patch)
HRC4_FINAL := $(HRC4_BUILD)/final

include tools/hrc4.mk

.PHONY: hrc4-sources hrc4-synth

# Sources
HRC4_COPIED := rtl model tb tests design.json

$(HRC4_BUILD)/design.json: $(HRC4_PATCHES) flow/design_copy.py $(shell find $(HRC4_COPIED) -type f)
	rm -rf $(HRC4_SOURCES) && mkdir -p $(HRC4_SOURCES)
	cp -r --parents $(HRC4_COPIED) $(HRC4_SOURCES)
	mv $(HRC4_SOURCES)/rtl/hrc.sv $(HRC4_SOURCES)/rtl/hrc4.sv
	for file in $(HRC4_PATCHES); do \
	    patch -d $(HRC4_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$file || exit 1; done
	$(PYTHON) flow/design_copy.py $(HRC4_SOURCES)/design.json $(patsubst $(CURDIR)/%,%,$(HRC4_SOURCES)) > $@

# Synthesis follows the content of the sources, not the dates of the fresh copy
$(HRC4_BUILD)/rtl.sha: $(HRC4_BUILD)/design.json
	$(PYTHON) flow/design_files.py $< | grep -v '^+incdir' | xargs sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

hrc4-sources: $(HRC4_BUILD)/design.json

hrc4-synth: $(HRC4_SYNTH)/hrc4.v

# Layout stages
.PHONY: hrc4-floorplan hrc4-place hrc4-place-check
hrc4-floorplan: hrc4-layout-floorplan

hrc4-place: hrc4-layout-place

# Floorplan and scan targets on the placed layout, with its timing
hrc4-place-check: hrc4-place
	$(MAKE) --no-print-directory $(HRC4_BUILD)/3_place.def $(HRC4_BUILD)/3_place_timing.txt
	head -4 $(HRC4_BUILD)/3_place_timing.txt
	HRC_OUTLINE=hrc4/outline.tcl $(PYTHON) flow/check_floorplan.py $(HRC4_BUILD)/3_place.def \
	    > $(HRC4_BUILD)/3_place_check.txt; status=$$?; cat $(HRC4_BUILD)/3_place_check.txt; exit $$status

# The project's own checks on hrc4: scan shift through the twelve chains, the four-state
# reset check on the RTL and the netlists, and the clock-gating share
HRC4_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(HRC4_BUILD)/design.json"))["files"]))')
HRC4_RESET_BENCH = $(addprefix $(HRC4_SOURCES)/tests/reset/,reset_probe.sv reset_cell_probes.sv reset_x_tb.sv)
HRC4_SCAN_NETLIST ?= $(HRC4_RESULTS)/5_route.v

.PHONY: hrc4-reset-check-rtl hrc4-reset-check-synth
hrc4-reset-check-rtl: $(HRC4_BUILD)/design.json
	$(MAKE) --no-print-directory reset-check-rtl CHECK_RTL_FILES="$(HRC4_RTL_FILES)" RESET_BUILD=$(CHECKS_BUILD)/hrc4_reset \
	    RESET_BENCH="$(HRC4_RESET_BENCH)"

hrc4-reset-check-synth: $(HRC4_SYNTH)/hrc4.v
	$(MAKE) --no-print-directory reset-check-netlist RESET_NETLIST=$(HRC4_SYNTH)/hrc4.v RESET_BUILD=$(CHECKS_BUILD)/hrc4_reset \
	    RESET_BENCH="$(HRC4_RESET_BENCH)"

# Top testbench at two lanes, every run of the design
HRC4_BENCH := $(HRC4_BUILD)/bench
HRC4_CASES := $(HRC4_BUILD)/cases

.PHONY: hrc4-bench check-hrc4-bench-case

hrc4-bench: $(HRC4_BUILD)/design.json
	hrc4/run_bench.sh $< $(HRC4_BENCH)

# hrc's four-lane top under the name hrc4 serves tags 4 to 7, so the unserved run must
# fail on their outputs
check-hrc4-bench-case: $(HRC4_BUILD)/design.json
	rm -rf $(HRC4_CASES)/bench && mkdir -p $(HRC4_CASES)/bench
	sed 's/^module hrc #(/module hrc4 #(/' rtl/hrc.sv > $(HRC4_CASES)/bench/hrc4.sv
	grep -q '^module hrc4 #(' $(HRC4_CASES)/bench/hrc4.sv
	! hrc4/run_bench.sh -r $(HRC4_CASES)/bench/hrc4.sv -p +test=unserved $< $(HRC4_CASES)/bench/run \
	    > $(HRC4_CASES)/bench/check.log 2>&1 || { echo "check-hrc4-bench-case: FAIL (the four-lane top passed)"; exit 1; }
	@grep -m 3 -E "^ERROR.*unserved tag [4-7]" $(HRC4_CASES)/bench/run/unserved.log \
	    && grep -q "^BENCH FAIL" $(HRC4_CASES)/bench/run/unserved.log \
	    && echo "check-hrc4-bench-case: PASS (the unserved run rejects the four-lane top)" \
	    || { echo "check-hrc4-bench-case: FAIL (no BENCH FAIL on the unserved tags, see $(HRC4_CASES)/bench)"; exit 1; }

# Files that sign-off reads, from the database after the ECO
.PHONY: hrc4-final
$(HRC4_FINAL)/hrc4.%: $(HRC4_ECO_RESULTS)/6_final.%
	mkdir -p $(HRC4_FINAL)
	cp $< $@

$(HRC4_FINAL)/hrc4.png: $(HRC4_FINAL)/hrc4.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def=$< -rd png=$@ -rd width=1000

hrc4-final: $(HRC4_FINAL)/hrc4.def $(HRC4_FINAL)/hrc4.gds $(HRC4_FINAL)/hrc4.v $(HRC4_FINAL)/hrc4.png

include hrc4/checks.mk
