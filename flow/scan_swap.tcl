# Scan flops in place of plain ones, before the power grid

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flops have two pins more than their plain twins, so each flop is made anew
# under its own name and its nets are moved over. SCD stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set twin [$db findMaster [dict get $scan_twins $plain]]

    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $twin $name]

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable

    odb::dbInst_destroy $inst
    incr swapped
}

# Flops that have no twin would break a chain
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match "sg13g2_sdf*" [$master getName]] \
            && ![string match "sg13g2_*lgcp*" [$master getName]] && [$master getType] ne "BLOCK"} {
        utl::error FLW 911 "flop [$inst getName] ([$master getName]) has no scan twin"
    }
}

utl::info FLW 910 "swapped $swapped flops for scan flops"
