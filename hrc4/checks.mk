# The project's own checks on the routed hrc4: the flow's checks against signoff/pending,
# the floorplan and scan targets with the spare clusters, the scan shift through the twelve
# chains, the four-state reset check on the routed netlist and the clock-gating share

HRC4_ROUTED_NETLIST := $(HRC4_ECO_RESULTS)/6_final.v
HRC4_ROUTE_DRC := $(HRC4_ECO_RESULTS)/6_eco_drc.rpt

.PHONY: hrc4-route-check hrc4-checks hrc4-power-sources-check hrc4-early

hrc4-route-check: hrc4-final
	$(MAKE) --no-print-directory $(HRC4_FINAL)/flow_checks.txt $(HRC4_FINAL)/timing.txt
	head -5 $(HRC4_FINAL)/timing.txt
	$(PYTHON) flow/flow_ci.py $(HRC4_FINAL)/flow_checks.txt $(HRC4_FINAL)/flow_checks.log $(HRC4_ROUTE_DRC) --block hrc4
	HRC_OUTLINE=hrc4/outline.tcl $(PYTHON) flow/check_floorplan.py $(HRC4_FINAL)/hrc4.def --spares \
	    > $(HRC4_FINAL)/check.txt; status=$$?; grep -v "^PASS" $(HRC4_FINAL)/check.txt; exit $$status

hrc4-checks: hrc4-final hrc4-reset-check-rtl
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(HRC4_ROUTED_NETLIST) SCAN_BUILD=$(CHECKS_BUILD)/hrc4_scan \
	    SCAN_BENCH=$(HRC4_SOURCES)/tests/scan/scan_shift_tb.sv
	$(MAKE) --no-print-directory reset-check-netlist RESET_NETLIST=$(HRC4_ROUTED_NETLIST) RESET_BUILD=$(CHECKS_BUILD)/hrc4_reset \
	    RESET_BENCH="$(HRC4_RESET_BENCH)"
	$(MAKE) --no-print-directory gating-check GATING_NETLIST=$(HRC4_ROUTED_NETLIST) GATING_BUILD=$(CHECKS_BUILD)/hrc4_gating

# Sign-off's drop check reads the committed feed points, which must be those of this layout
hrc4-power-sources-check: $(HRC4_FINAL)/hrc4.def flow/power_sources.py
	$(PYTHON) flow/power_sources.py $< -o $(HRC4_FINAL)/power_sources.toml
	diff -q $(HRC4_FINAL)/power_sources.toml signoff/hrc4_power.toml \
	    || { echo "signoff/hrc4_power.toml differs from $(HRC4_FINAL)/power_sources.toml"; exit 1; }

# Sign-off's early checks of the constraints on the placed layout
hrc4-early: hrc4-place
	$(MAKE) --no-print-directory $(HRC4_BUILD)/3_place.def
	$(SIGNOFF) run signoff/hrc4.toml --early $(HRC4_BUILD)/3_place.def --out $(BUILD)/signoff-hrc4-early

# The flow's routed timing against sign-off's, endpoint by endpoint, after make signoff
.PHONY: hrc4-slack-gap
hrc4-slack-gap: $(HRC4_GAP_TABLES) flow/slack_gap.py
	$(PYTHON) flow/slack_gap.py $(HRC4_GAP_TABLES) --worst 500 | tee $(HRC4_GAP)/gap.txt

# Sign-off's function checks on the hrc4 sources
.PHONY: hrc4-signoff-ci hrc4-test
hrc4-signoff-ci: $(HRC4_BUILD)/design.json
	$(SIGNOFF) run signoff/hrc4.toml --only lock,design,bench --out $(BUILD)/signoff-hrc4-ci

# Everything CI runs on hrc4: the flow at full size to the routed layout after the ECO, its
# checks and equivalence, sign-off's early and function checks, the bench and the own checks
hrc4-test: hrc4-place-check hrc4-early hrc4-route-check hrc4-power-sources-check hrc4-equivalence hrc4-checks \
    hrc4-bench check-hrc4-bench-case hrc4-signoff-ci hrc4-paths

# The paths that the review's rows D2 and D3 name, placed and routed
.PHONY: hrc4-paths
hrc4-paths: $(HRC4_PATH_REPORTS)
	@for report in $^; do printf '%-16s %s\n' $$(basename $$report .txt) \
	    "$$(grep -m1 'slack (' $$report) $$(grep -m1 '^Endpoint' $$report)"; done

# The gap table must fail on a table with a line that does not parse
.PHONY: check-slack-gap-case
check-slack-gap-case: $(HRC4_GAP_TABLES) flow/slack_gap.py
	mkdir -p $(HRC4_BUILD)/cases
	sed '5s/\t/ /g' $(HRC4_GAP)/flow_func_slow.tsv > $(HRC4_BUILD)/cases/flow_func_slow.tsv
	! $(PYTHON) flow/slack_gap.py $(HRC4_BUILD)/cases/flow_func_slow.tsv $(HRC4_GAP)/signoff_func_slow.tsv \
	    > $(HRC4_BUILD)/cases/slack_gap.log 2>&1
	grep "flow_func_slow.tsv:5: cannot read" $(HRC4_BUILD)/cases/slack_gap.log
