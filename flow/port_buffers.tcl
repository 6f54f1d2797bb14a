# A buffer at every port that switches

# The repairs take out port buffers where they merge a port's net with the logic, as on
# some scan ports after the chains were stitched. Each port that meets logic directly gets
# a buffer of its own again, held so that later steps keep it.
set block [ord::get_db_block]
set added 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$port getName]

    # Cells on the port's net other than antenna diodes
    set cells {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL" || [string match "sg13g2_antenna*" [$master getName]]} continue
        lappend cells $iterm
    }
    if {[llength $cells] == 0} continue

    # A lone buffer or delay cell already stands between the port and the logic
    set only [[lindex $cells 0] getInst]
    if {[llength $cells] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[$only getMaster] getName]]} {
        continue
    }

    if {[$port getIoType] eq "INPUT"} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
            -buffer_name port_buffer -net_name port_net]
    } else {
        set buffer [insert_buffer -load_pins [get_ports $name] -buffer_cell sg13g2_buf_2 \
            -buffer_name port_buffer -net_name port_net]
    }
    set_dont_touch [list [get_full_name $buffer]]
    incr added
}
utl::info FLW 960 "$added ports got a buffer of their own again"
