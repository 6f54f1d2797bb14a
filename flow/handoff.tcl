# Hand-off views of hrc from the final database

# VIEW is lef, netlist or corner, OUT the folder. A corner's session loads that corner
# alone, from CORNERS, so that its Liberty view holds only its own delays; it writes the
# extracted SPEF and the timing model of that corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(OUT)

switch $::env(VIEW) {
    lef {
        write_abstract_lef -bloat_occupied_layers $out/hrc_abstract.lef
    }
    netlist {
        write_verilog -remove_cells [find_physical_only_masters] $out/hrc.v
    }
    corner {
        set corner $::env(CORNERS)

        # Extraction with the kit's rules of that corner
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
        write_spef $out/hrc_$corner.spef
        read_spef $out/hrc_$corner.spef

        # The model counts from the clock pins and takes its drivers from the top, so the
        # constraints are read without the driving cells and without source latency.
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -scene $corner -library_name hrc_$corner $out/hrc_$corner.lib
    }
}
