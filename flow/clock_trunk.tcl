# Clock trunk of hrc, ahead of the tree builder

source $::env(HRC_OUTLINE)

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Macro clock pins
# Each macro is clocked ahead of its lane's registers, so its clock pins leave the tree
# here and clock_skew.tcl hangs them on an earlier tap once the tree stands.
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        $iterm disconnect
    }
}

# Trunk
# Two strong buffers carry clk from its pin up the corridor to the inner corner of the L,
# which is the middle of the four lanes, and the tree builder starts from there.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

# A buffer inserted on a net drives that net's loads through a new net, so the corner
# buffer takes over the loads of the root buffer and the riser joins the two.
set root [sta::sta_to_db_inst [insert_buffer -net clk -buffer_cell sg13g2_buf_16 \
    -location [list $pin_x 12.0] -buffer_name clk_trunk_root -net_name clk_tree]]
# The riser climbs the middle of the corridor, since lane 2's delay line stands above the pin.
lassign [lindex [outline::corner_boxes] 0] corridor_left - corridor_right
set corner_x [expr {($corridor_left + $corridor_right) / 2.0}]
set corner_y [expr {$outline::arm_height - 40.0}]
set branch [sta::sta_to_db_inst [insert_buffer -net [[[$root findITerm X] getNet] getName] \
    -buffer_cell sg13g2_buf_16 -location [list $corner_x $corner_y] -buffer_name clk_trunk_corner \
    -net_name clk_riser]]
set trunk_net [[$branch findITerm X] getNet]

# The tree builder would move or rebuild the trunk, so it is held as placed
set_dont_touch [list [$root getName] [$branch getName]]
set_dont_touch [list [[[$root findITerm A] getNet] getName] [[[$root findITerm X] getNet] getName]]
utl::info FLW 940 "clk trunk: [$root getName], [$branch getName], tree from [$trunk_net getName]"
