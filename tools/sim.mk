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
