# Layout flow of hrc, from synthesis to the routed layout, its checks and the hand-off
# views. The tools behind each step are named in tools/flow.mk.

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
FLOW_BUILD := $(abspath $(BUILD))/flow
FLOW_THREADS ?= 8

include tools/flow.mk

.PHONY: synth floorplan place cts grt route eco final place-check place-picture grt-check route-check check-floorplan-case check-shape-case check-channel-case check-spare-case check-eco-case power-sources-check early-check final-equivalence flow-ci

synth: $(SYNTH_NETLIST)

floorplan: layout-floorplan

place: layout-place

cts: layout-cts

grt: layout-grt

route: layout-route

eco: $(FINAL_ODB)

# Routed, repaired by the ECO, filled and streamed with the SRAM layout, as sign-off reads it
final: $(FINAL_DIR)/hrc.def $(FINAL_DIR)/hrc.gds $(FINAL_DIR)/hrc.png $(FINAL_DIR)/power_sources.toml

$(FINAL_DIR)/hrc.png: $(FINAL_DIR)/hrc.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def=$< -rd png=$@ -rd width=1000

$(FINAL_DIR)/power_sources.toml: $(FINAL_DIR)/hrc.def flow/power_sources.py
	$(PYTHON) flow/power_sources.py $< -o $@

# Sign-off's drop check reads the committed feed points, which must be those of this layout
power-sources-check: $(FINAL_DIR)/power_sources.toml
	diff -q $< signoff/hrc_power.toml || { echo "signoff/hrc_power.toml differs from $<"; exit 1; }

# Floorplan and scan targets held against the placed layout, its timing and a picture
place-check: place
	$(MAKE) --no-print-directory $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/3_place_timing.txt
	head -4 $(FLOW_BUILD)/3_place_timing.txt
	$(PYTHON) flow/check_floorplan.py $(FLOW_BUILD)/3_place.def > $(FLOW_BUILD)/3_place_check.txt; \
	    status=$$?; cat $(FLOW_BUILD)/3_place_check.txt; exit $$status

place-picture: place
	$(MAKE) --no-print-directory $(FLOW_BUILD)/3_place.def
	klayout -zz -r flow/picture.py -rd def=$(FLOW_BUILD)/3_place.def -rd png=$(FLOW_BUILD)/3_place.png

grt-check: grt
	$(MAKE) --no-print-directory $(FLOW_BUILD)/5_1_grt_timing.txt
	grep -E "overflow|Total" $(LAYOUT_WORK)/logs/ihp-sg13g2/hrc/base/5_1_grt.log | tail -8
	head -4 $(FLOW_BUILD)/5_1_grt_timing.txt

# The floorplan check must reject a layout whose macro faces the wrong way
check-floorplan-case: place
	$(MAKE) --no-print-directory $(FLOW_BUILD)/3_place.def
	$(PYTHON) tests/cases/floorplan_case.py $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/floorplan_case.def
	! $(PYTHON) flow/check_floorplan.py $(FLOW_BUILD)/floorplan_case.def > $(FLOW_BUILD)/floorplan_case.txt
	grep "^FAIL macro g_lane\[3\].u_lane.u_coef_ram.u_macro: .* R0, site .* MX$$" $(FLOW_BUILD)/floorplan_case.txt
	test $$(grep -c "^FAIL" $(FLOW_BUILD)/floorplan_case.txt) -eq 1

# The floorplan check must reject the earlier 2500 x 1640 um outline, whose W/H is 1.52
check-shape-case: place
	$(MAKE) --no-print-directory $(FLOW_BUILD)/3_place.def
	! OUTLINE_WIDTH=2500 OUTLINE_HEIGHT=1640 $(PYTHON) flow/check_floorplan.py $(FLOW_BUILD)/3_place.def \
	    > $(FLOW_BUILD)/shape_case.txt
	grep "^FAIL shape: W/H 1.524" $(FLOW_BUILD)/shape_case.txt

# The floorplan check must reject a placement without the soft blockage over the channel
# between lane 1's and lane 2's delay lines
check-channel-case: place
	$(MAKE) --no-print-directory $(FLOW_BUILD)/3_place.def
	$(PYTHON) tests/cases/channel_blockage_case.py $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/channel_case.def
	! $(PYTHON) flow/check_floorplan.py $(FLOW_BUILD)/channel_case.def > $(FLOW_BUILD)/channel_case.txt
	grep "^FAIL channel blockages: 0 of 1 channels" $(FLOW_BUILD)/channel_case.txt
	test $$(grep -c "^FAIL" $(FLOW_BUILD)/channel_case.txt) -eq 1

# The ECO check must reject a report with a negative hold slack after the ECO
check-eco-case: $(ECO_RESULTS)/6_1_fill.odb
	$(PYTHON) tests/cases/eco_negative_case.py $(ECO_RESULTS)/eco_changes.txt $(FLOW_BUILD)/eco_case.txt
	! $(PYTHON) flow/eco_check.py $(FLOW_BUILD)/eco_case.txt > $(FLOW_BUILD)/eco_case.log
	grep "^FAIL slow: setup .* hold -0.010 ns" $(FLOW_BUILD)/eco_case.log
	test $$(grep -c "^FAIL" $(FLOW_BUILD)/eco_case.log) -eq 1

# Routed layout after the ECO: the flow's own checks, its timing and clock reports, and the
# floorplan and scan targets on the routed DEF, spare clusters included
route-check: final
	$(MAKE) --no-print-directory $(FINAL_DIR)/flow_checks.txt $(FINAL_DIR)/timing.txt $(FINAL_DIR)/clock.txt
	head -5 $(FINAL_DIR)/timing.txt
	grep -A4 "^Registered ready" $(FINAL_DIR)/clock.txt
	$(PYTHON) flow/flow_ci.py $(FINAL_DIR)/flow_checks.txt $(FINAL_DIR)/flow_checks.log $(ROUTE_DRC)
	$(PYTHON) flow/check_floorplan.py $(FINAL_DIR)/hrc.def --spares > $(FINAL_DIR)/check.txt; \
	    status=$$?; grep -v "^PASS" $(FINAL_DIR)/check.txt; grep "^PASS spare" $(FINAL_DIR)/check.txt; exit $$status

# The floorplan check must fail on the routed DEF with one spare cluster left out
check-spare-case: final tests/cases/spare_cluster_case.py
	mkdir -p $(FLOW_BUILD)/cases
	$(PYTHON) tests/cases/spare_cluster_case.py $(FINAL_DIR)/hrc.def $(FLOW_BUILD)/cases/spare_case.def
	! $(PYTHON) flow/check_floorplan.py $(FLOW_BUILD)/cases/spare_case.def --spares > $(FLOW_BUILD)/cases/spare_case.txt
	grep "^FAIL spare" $(FLOW_BUILD)/cases/spare_case.txt

# Sign-off's early checks of the constraints on the placed layout
early-check: place
	$(MAKE) --no-print-directory $(FLOW_BUILD)/3_place.def
	$(SIGNOFF) run signoff/hrc.toml --early $(FLOW_BUILD)/3_place.def --out $(BUILD)/signoff-early

# The routed netlist against the RTL
final-equivalence: final
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FINAL_RESULTS)/6_final.v

flow-ci: synth place-check check-floorplan-case check-shape-case check-channel-case route-check check-spare-case check-eco-case power-sources-check early-check final-equivalence
