# Via keep-outs along the notch, once the power grid stands

# The router holds the notch as an obstruction and left vias whose cuts lay closer to its
# edge than the cut spacing, so no signal via is placed within 0.4 um of the notch. The
# keep-outs come after the grid, whose via stacks they would otherwise remove.
source $::env(HRC_OUTLINE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(0.4 * $dbu)}]
set die_width [expr {round($outline::width * $dbu)}]
set die_height [expr {round($outline::height * $dbu)}]
set arm_width [expr {round($outline::arm_width * $dbu)}]
set arm_height [expr {round($outline::arm_height * $dbu)}]

foreach name {Via1 Via2 Via3 Via4} {
    set layer [$tech findLayer $name]
    odb::dbObstruction_create $block $layer $arm_width [expr {$arm_height - $strip}] $die_width $arm_height
    odb::dbObstruction_create $block $layer [expr {$arm_width - $strip}] $arm_height $arm_width $die_height
}
