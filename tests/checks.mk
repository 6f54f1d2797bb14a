# Checks of hrc beyond sign-off: scan shift, reset from an unknown state, clock-gate share

BUILD ?= build
PYTHON ?= python3
CHECKS_BUILD := $(abspath $(BUILD))/checks
CHECK_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LIBERTY := --liberty $(CHECK_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --liberty $(CHECK_VIEWS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

include tools/checks.mk

.PHONY: checks check-cases scan-check reset-check reset-check-rtl reset-check-netlist gating-check \
    scan-check-case reset-check-case gating-check-case check-bridge-release-case

checks: scan-check reset-check gating-check

check-cases: scan-check-case reset-check-case gating-check-case check-bridge-release-case

# Netlists
# The scan check takes the last stitched netlist that the flow wrote, from the one after
# the ECO back to global placement. The synthesized netlist has a rule in the flow.
FLOW_NETLISTS := $(abspath $(BUILD))/flow
STITCHED_NETLISTS := $(addprefix $(FLOW_NETLISTS)/,orfs/results/ihp-sg13g2/hrc/eco/6_final.v \
    orfs/results/ihp-sg13g2/hrc/base/6_final.v 5_2_route.v 5_1_grt.v 4_cts.v 3_place.v)
SCAN_NETLIST ?= $(or $(firstword $(wildcard $(STITCHED_NETLISTS))),$(firstword $(STITCHED_NETLISTS)))
RESET_NETLIST ?= $(FLOW_NETLISTS)/synth/hrc.v
GATING_NETLIST ?= $(or $(firstword $(wildcard $(STITCHED_NETLISTS))),$(RESET_NETLIST))

# Scan shift through every chain
SCAN_BUILD ?= $(CHECKS_BUILD)/scan
SCAN_BENCH ?= tests/scan/scan_shift_tb.sv

scan-check:
	@rm -rf $(SCAN_BUILD) && mkdir -p $(SCAN_BUILD)
	@test -f "$(SCAN_NETLIST)" || { echo "scan-check: FAIL (no stitched netlist, looked for $(SCAN_NETLIST))"; exit 1; }
	@echo "netlist: $(SCAN_NETLIST)"
	@$(PYTHON) tests/scan/scan_chains.py --netlist $(SCAN_NETLIST) $(CHECK_LIBERTY) \
	    --package $(SCAN_BUILD)/scan_chains_pkg.sv --members $(SCAN_BUILD)/members.txt > $(SCAN_BUILD)/chains.log; \
	    echo $$? > $(SCAN_BUILD)/chains.status; cat $(SCAN_BUILD)/chains.log
	@test -f $(SCAN_BUILD)/scan_chains_pkg.sv || { echo "scan-check: FAIL (no chains traced)"; exit 1; }
	@printf '%s\n' $(CHECK_NETLIST_MODELS) $(SCAN_NETLIST) $(SCAN_BUILD)/scan_chains_pkg.sv \
	    $(SCAN_BENCH) > $(SCAN_BUILD)/files.f
	@$(call check_simulate,$(SCAN_BUILD)/files.f,scan_shift_tb,$(SCAN_BUILD)/shift.log); status=$$?; \
	    grep -E "^(chain|PASS|FAIL)" $(SCAN_BUILD)/shift.log; \
	    if [ $$status -eq 0 ] && [ "$$(cat $(SCAN_BUILD)/chains.status)" = 0 ] && grep -q "^PASS scan shift" $(SCAN_BUILD)/shift.log; \
	    then echo "scan-check: PASS"; \
	    else grep -q "scan shift" $(SCAN_BUILD)/shift.log || tail -5 $(SCAN_BUILD)/shift.log; \
	    echo "scan-check: FAIL (see $(SCAN_BUILD))"; exit 1; fi

# The copy with two chain cells swapped must fail both the trace and the shift
SCAN_CASE := $(CHECKS_BUILD)/scan_case

scan-check-case: scan-check
	@rm -rf $(SCAN_CASE) && mkdir -p $(SCAN_CASE)
	@$(PYTHON) tests/cases/scan_swap_case.py $(SCAN_NETLIST) $(SCAN_BUILD)/members.txt $(SCAN_CASE)/hrc.v
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check SCAN_NETLIST=$(SCAN_CASE)/hrc.v SCAN_BUILD=$(SCAN_CASE)/run \
	    > $(SCAN_CASE)/check.log 2>&1 || { echo "scan-check-case: FAIL (the swapped copy passed)"; exit 1; }
	@grep -E "^(FAIL|chain +[27]:)" $(SCAN_CASE)/check.log
	@grep -q "^FAIL chain 2 ends at scan_out\[7\]" $(SCAN_CASE)/check.log && grep -q "^FAIL scan shift" $(SCAN_CASE)/check.log \
	    && echo "scan-check-case: PASS (the swapped copy is rejected)" \
	    || { echo "scan-check-case: FAIL (not rejected for the swap, see $(SCAN_CASE)/check.log)"; exit 1; }

# Four-state run after reset, on the RTL and on the synthesized netlist. An edited copy of
# one RTL file in RESET_RTL_COPY replaces the file of its name.
RESET_BUILD ?= $(CHECKS_BUILD)/reset
RESET_RTL_COPY ?=
CHECK_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_RTL_FILES = $(foreach file,$(CHECK_RTL_FILES),$(if $(filter $(notdir $(file)),$(notdir $(RESET_RTL_COPY))),$(RESET_RTL_COPY),$(file)))
RESET_BENCH := tests/reset/reset_probe.sv tests/reset/reset_cell_probes.sv tests/reset/reset_x_tb.sv

# $(call reset_run,NAME,FILE LIST,LOG)
define reset_run
@$(call check_simulate,$(2),reset_x_tb,$(3)); status=$$?; \
    grep -E "^(unknown|probes|status|output|PASS|FAIL)" $(3) | head -40; \
    if [ $$status -eq 0 ] && grep -q "^PASS reset check" $(3); then echo "$(1): PASS"; \
    else grep -q "reset check" $(3) || tail -5 $(3); echo "$(1): FAIL (see $(3))"; exit 1; fi
endef

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	@mkdir -p $(RESET_BUILD)
	@printf '%s\n' $(CHECK_RTL_MODELS) $(RESET_RTL_FILES) tests/reset/reset_rtl_probes.sv $(RESET_BENCH) > $(RESET_BUILD)/rtl.f
	$(call reset_run,reset-check-rtl,$(RESET_BUILD)/rtl.f,$(RESET_BUILD)/rtl.log)

reset-check-netlist: $(RESET_NETLIST)
	@mkdir -p $(RESET_BUILD)
	@echo "netlist: $(RESET_NETLIST)"
	@printf '%s\n' $(CHECK_NETLIST_MODELS) $(RESET_NETLIST) $(RESET_BENCH) > $(RESET_BUILD)/netlist.f
	$(call reset_run,reset-check-netlist,$(RESET_BUILD)/netlist.f,$(RESET_BUILD)/netlist.log)

# Control without the reset of its clearing flag must fail
RESET_CASE := $(CHECKS_BUILD)/reset_case

reset-check-case:
	@rm -rf $(RESET_CASE) && mkdir -p $(RESET_CASE)
	@sed "s/clearing <= 1'b1;//" rtl/hrc_control.sv > $(RESET_CASE)/hrc_control.sv
	@! cmp -s rtl/hrc_control.sv $(RESET_CASE)/hrc_control.sv || { echo "reset-check-case: FAIL (no reset of clearing found)"; exit 1; }
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-check-rtl RESET_RTL_COPY=$(RESET_CASE)/hrc_control.sv RESET_BUILD=$(RESET_CASE) \
	    > $(RESET_CASE)/check.log 2>&1 || { echo "reset-check-case: FAIL (the copy passed)"; exit 1; }
	@grep -E "^unknown" $(RESET_CASE)/check.log | head -5
	@grep -q "^unknown .*u_control.probe_control" $(RESET_CASE)/check.log \
	    && echo "reset-check-case: PASS (the copy is rejected)" \
	    || { echo "reset-check-case: FAIL (not rejected for the clearing flag, see $(RESET_CASE)/check.log)"; exit 1; }

# Share of registers behind a gate that the registered ready enables
GATING_BUILD := $(CHECKS_BUILD)/gating

gating-check:
	@mkdir -p $(GATING_BUILD)
	@$(PYTHON) tests/gating/gating_share.py --netlist $(GATING_NETLIST) $(CHECK_LIBERTY) --listing $(GATING_BUILD)/ungated.txt

gating-check-case:
	@mkdir -p $(GATING_BUILD)
	@! $(PYTHON) tests/gating/gating_share.py --netlist tests/cases/gating_few_gated.v $(CHECK_LIBERTY) \
	    > $(GATING_BUILD)/case.log || { echo "gating-check-case: FAIL (the case passed)"; exit 1; }
	@grep -E "^(share|FAIL)" $(GATING_BUILD)/case.log
	@grep -q "^share over functional registers: 25.00%" $(GATING_BUILD)/case.log \
	    && echo "gating-check-case: PASS (two of eight registers counted, the case is rejected)" \
	    || { echo "gating-check-case: FAIL (wrong count, see $(GATING_BUILD)/case.log)"; exit 1; }

# The bridge bench on the bus side and synchronizer from before the presetn release fix
# must fail on the count of register accesses. The build line is the unit benches' own,
# with whole paths because the waivers match on them.
BRIDGE_CASE := $(CHECKS_BUILD)/bridge_release_case
BRIDGE_CASE_COMMIT := 86f3d6c
BRIDGE_CASE_SOURCES := rtl/hrc_clock_gate.sv $(BRIDGE_CASE)/hrc_sync.sv rtl/hrc_reset_sync.sv \
    $(BRIDGE_CASE)/hrc_apb_pclk_half.sv rtl/hrc_apb_core_half.sv rtl/hrc_apb_bridge.sv rtl/hrc_registers.sv

check-bridge-release-case:
	@rm -rf $(BRIDGE_CASE) && mkdir -p $(BRIDGE_CASE)
	@git show $(BRIDGE_CASE_COMMIT):rtl/hrc_apb_pclk_half.sv > $(BRIDGE_CASE)/hrc_apb_pclk_half.sv \
	    && git show $(BRIDGE_CASE_COMMIT):rtl/hrc_sync.sv > $(BRIDGE_CASE)/hrc_sync.sv \
	    || { echo "check-bridge-release-case: FAIL (no files of $(BRIDGE_CASE_COMMIT))"; exit 1; }
	@verilator --binary --timing --no-sched-zero-delay --assert --timescale 1ns/1ps \
	    -DFUNCTIONAL --top-module tb_hrc_apb_bridge --Mdir $(BRIDGE_CASE) -o tb_hrc_apb_bridge --build-jobs 4 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(abspath tests/unit/waivers.vlt tb/models/sg13g2_slgcp_1.v $(BRIDGE_CASE_SOURCES) tests/unit/tb_hrc_apb_bridge.sv) \
	    > $(BRIDGE_CASE)/build.log 2>&1 || { echo "check-bridge-release-case: FAIL (build, see $(BRIDGE_CASE)/build.log)"; exit 1; }
	@timeout 900 $(BRIDGE_CASE)/tb_hrc_apb_bridge > $(BRIDGE_CASE)/run.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] || grep -q "^PASS tb_hrc_apb_bridge" $(BRIDGE_CASE)/run.log; \
	    then echo "check-bridge-release-case: FAIL (the old bridge passed)"; exit 1; fi; \
	    if [ $$status -eq 124 ] || ! grep -q "tb_hrc_apb_bridge: [0-9]* errors" $(BRIDGE_CASE)/run.log; \
	    then tail -5 $(BRIDGE_CASE)/run.log; echo "check-bridge-release-case: FAIL (the bench did not finish, status $$status)"; exit 1; fi
	@grep -E "^FAIL .*reached the register file" $(BRIDGE_CASE)/run.log | head -3
	@grep -qE "^FAIL .*STATUS write after presetn reached the register file [0-9]+ times" $(BRIDGE_CASE)/run.log \
	    && echo "check-bridge-release-case: PASS (the old bridge is rejected for the access count)" \
	    || { echo "check-bridge-release-case: FAIL (not rejected for the access count, see $(BRIDGE_CASE)/run.log)"; exit 1; }
