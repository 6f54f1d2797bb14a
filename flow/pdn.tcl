# Power grid of hrc

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 runs along the rows like the Metal1 rails, so a Metal5 rail joins only the Metal1
# rail beneath it, and every row gets one. The stacks between the two are split into
# single vias every 20.16 um, because a stack along the whole rail would wall off Metal2
# to Metal4. The TopMetal1 stripes cross the Metal5 rails and are the block's supply
# pins, and TopMetal2 stays empty for the chip's straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 0.62 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 32.8 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 20.16 Metal3 20.16 Metal4 20.16}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid
# Metal5 stripes every 12 um cross the macro's Metal4 supply pins, both the VDD! pins
# near the signal edge and the VDDARRAY! pins over the array, in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
