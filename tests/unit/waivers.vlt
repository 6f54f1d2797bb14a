`verilator_config
// The kit's SRAM models are read as they are
lint_off -file "*/sg13g2_sram/verilog/*"
// The clock gate model holds its enable in a latch on purpose
lint_off -rule LATCH -file "*/tb/models/sg13g2_slgcp_1.v"
