# ------------------------------------------------------------------
# clock_cells.tcl   Cells that drive clock pins
# ------------------------------------------------------------------

# The cells found by walking back from the given clock pins through every
# input that carries a clock, each as {name clocks master}, where clocks
# are the clocks at its output joined by "+". A register's output carries
# no clock, so the walk stops at the divider flops.
proc clock_tree_cells {pins} {
    set found {}
    set seen_nets {}
    set seen_cells {}
    set waiting $pins
    while {[llength $waiting]} {
        set pin [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen_nets [get_full_name $net]]} {
            continue
        }
        dict set seen_nets [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set clocks [lsort -unique [lmap clock [get_property $driver clocks] {get_name $clock}]]
            if {[dict exists $seen_cells [get_full_name $cell]] || ![llength $clocks]} {
                continue
            }
            dict set seen_cells [get_full_name $cell] 1
            lappend found [list [get_full_name $cell] [join $clocks +] [get_property $cell ref_name]]
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                if {[llength [get_property $input clocks]]} {
                    lappend waiting $input
                }
            }
        }
    }
    return $found
}
