# Simulator of the short checks in tests/checks.mk: Poppy, in four states. A run reads
# options and sources from one file list and exits non-zero on $error or a failed assertion.

CHECK_KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_MODELS := $(CHECK_KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(CHECK_KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Options and models ahead of the RTL
CHECK_RTL_MODELS := -DFUNCTIONAL $(CHECK_SRAM_MODELS) tb/models/sg13g2_slgcp_1.v

# A gate netlist runs on the kit's cell models with their specify blocks off. Their
# delays are all zero anyway, and Poppy keeps the shift order behind the clock tree.
CHECK_NETLIST_MODELS := -DFUNCTIONAL -nospecify \
    $(CHECK_KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(CHECK_KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(CHECK_SRAM_MODELS)

# $(call check_simulate,FILE LIST,TOP,LOG)
check_simulate = poppy sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
