# The top bench in the four-state simulator Poppy, beside Verilator (which sign-off uses)

POPPY_BUILD := $(BUILD)/poppy
POPPY_TESTS ?= workload stall core_reset apb_reset reset_edges
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: bench-four-state

$(POPPY_BUILD)/files.f: design.json
	mkdir -p $(POPPY_BUILD)
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@.tmp
	printf '%s\n' -DFUNCTIONAL $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/models/sg13g2_slgcp_1.v > $@
	cat $@.tmp >> $@ && rm $@.tmp

bench-four-state: $(POPPY_BUILD)/files.f
	@status=0; for test in $(POPPY_TESTS); do \
	    poppy sim -f $< --top hrc_tb --seed 1 +test=$$test +period_ns=6.221 > $(POPPY_BUILD)/$$test.log 2>&1; \
	    result=$$?; last=$$(tail -n 1 $(POPPY_BUILD)/$$test.log); \
	    if [ $$result -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "poppy $$test: pass"; \
	    else echo "poppy $$test: FAIL (exit $$result)"; status=1; fi; \
	done; exit $$status

# The APB bridge in four states, with rst_n falling inside a pclk setup window. The bench
# model of hrc_sync stands in for the RTL one, so that its first stage resolves at random.
BRIDGE_X_BUILD := $(BUILD)/bridge_x
BRIDGE_X_SEEDS ?= 100
BRIDGE_X_OLD := 86f3d6c
BRIDGE_X_REST := rtl/hrc_apb_core_half.sv rtl/hrc_apb_bridge.sv tests/unit/bridge_x/tb_bridge_x.sv
BRIDGE_X_SIM := poppy sim --top tb_bridge_x --timescale 1ns/1ps --threads 1 --build-threads 1 +iterations=400

.PHONY: bridge-four-state check-bridge-four-state-case

bridge-four-state:
	mkdir -p $(BRIDGE_X_BUILD)
	printf '%s\n' tests/unit/bridge_x/hrc_sync_metastable.sv rtl/hrc_reset_sync.sv rtl/hrc_apb_pclk_half.sv \
	    $(BRIDGE_X_REST) > $(BRIDGE_X_BUILD)/files.f
	@failed=0; for seed in $$(seq 1 $(BRIDGE_X_SEEDS)); do \
	    log=$(BRIDGE_X_BUILD)/seed$$seed.log; \
	    $(BRIDGE_X_SIM) -f $(BRIDGE_X_BUILD)/files.f --seed $$seed > $$log 2>&1; result=$$?; \
	    if [ $$result -ne 0 ] || ! grep -q '^PASS tb_bridge_x' $$log; then \
	        echo "bridge four-state seed $$seed: FAIL (exit $$result, $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bridge four-state: FAIL, $$failed of $(BRIDGE_X_SEEDS) seeds"; exit 1; fi; \
	echo "bridge four-state: pass, $(BRIDGE_X_SEEDS) seeds"; head -n 2 $(BRIDGE_X_BUILD)/seed1.log

# Seen to fail: the same bench on the pclk half of $(BRIDGE_X_OLD), which let the
# unsynchronized core reset decide pready, pslverr and prdata
check-bridge-four-state-case:
	mkdir -p $(BRIDGE_X_BUILD)/old
	git show $(BRIDGE_X_OLD):rtl/hrc_apb_pclk_half.sv > $(BRIDGE_X_BUILD)/old/hrc_apb_pclk_half.sv
	git show $(BRIDGE_X_OLD):rtl/hrc_reset_sync.sv > $(BRIDGE_X_BUILD)/old/hrc_reset_sync.sv
	printf '%s\n' tests/unit/bridge_x/hrc_sync_metastable.sv $(BRIDGE_X_BUILD)/old/hrc_reset_sync.sv \
	    $(BRIDGE_X_BUILD)/old/hrc_apb_pclk_half.sv $(BRIDGE_X_REST) > $(BRIDGE_X_BUILD)/old/files.f
	@log=$(BRIDGE_X_BUILD)/old/seed1.log; \
	$(BRIDGE_X_SIM) -f $(BRIDGE_X_BUILD)/old/files.f --seed 1 > $$log 2>&1; result=$$?; \
	if [ $$result -eq 1 ] && grep -q '^FAIL tb_bridge_x' $$log && grep -q 'FAIL at' $$log; then \
	    echo "bridge four-state case: pass, the bench fails on the old pclk half"; grep -m 3 'FAIL at' $$log; \
	else echo "bridge four-state case: FAIL, no failure on the old pclk half (exit $$result, $$log)"; exit 1; fi
