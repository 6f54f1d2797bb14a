# Layout flow of hrc: synthesis, floorplan, placement, clock tree and global route.
# The tools behind each step are named in tools/flow.mk.

BUILD ?= build
PYTHON ?= python3
FLOW_BUILD := $(abspath $(BUILD))/flow
FLOW_THREADS ?= 8

include tools/flow.mk

.PHONY: synth floorplan place cts grt place-check place-picture grt-check check-floorplan-case flow-ci

synth: $(SYNTH_NETLIST)

floorplan: layout-floorplan

place: layout-place

cts: layout-cts

grt: layout-grt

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
check-floorplan-case:
	mkdir -p $(FLOW_BUILD)
	! $(PYTHON) flow/check_floorplan.py tests/cases/floorplan_macro_facing_edge.def > $(FLOW_BUILD)/floorplan_case.txt
	grep "^FAIL macro g_lane\[3\].u_lane.u_coef_ram.u_macro" $(FLOW_BUILD)/floorplan_case.txt

flow-ci: synth place place-check check-floorplan-case grt-check
