# ------------------------------------------------------------------
# edit.tcl   Procedures of the stages that edit the routed database
# ------------------------------------------------------------------

# Sourced after common.tcl. The trim stage reads its queries, cell
# insertion, hold mending and routing from here; the ECO and mend stages
# still carry their own copies of the same procedures, which move here
# when those stages next run, since a change of their files reruns them.

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

# Parasitics of a routed database, with sign-off's corner spread, in a
# session of its own (extract.tcl)
proc extract_to {odb name} {
    global reports_dir
    exec env EXTRACT_IN=$odb EXTRACT_OUT=$reports_dir/$name \
        openroad -threads $::env(FLOW_THREADS) -no_init -exit $::env(FLOW_DIR)/extract.tcl \
        > $reports_dir/$name.log 2>@1
}

proc iterm_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        utl::error FLW 110 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set n [llength $iterms]
    return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}

proc um {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDefUnits]}]
}

# ------------------------------------------------------------------
# Cell insertion
# ------------------------------------------------------------------

set ::inserted 0
set ::changed_insts {}
set ::changed_nets {}

proc note_inst {name} {
    dict set ::changed_insts $name 1
}

# insert_buffer appends a number to the names it is given: the new cell
# is read back as the driver of the first load pin's new net
proc insert_cell {load_pins cell xy prefix} {
    incr ::inserted
    set args [list -load_pins $load_pins -buffer_cell $cell \
                  -buffer_name ${prefix}_$::inserted -net_name ${prefix}_net_$::inserted]
    # insert_buffer legalises each new cell at once, which needs the
    # placer's grid: the session runs the placement check or a detailed
    # placement first (without, SIGFPE in Opendp::pointOffMacro). A cell
    # with no place given goes by its first load.
    if {$xy eq ""} {
        set xy [iterm_xy [sta::sta_to_db_pin [lindex $load_pins 0]]]
    }
    lassign $xy x y
    lappend args -location [list [um $x] [um $y]]
    insert_buffer {*}$args
    set driver [net_driver [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]]
    set name [[$driver getInst] getName]
    note_inst $name
    return $name
}

# ------------------------------------------------------------------
# Hold, slack, routing and files
# ------------------------------------------------------------------

proc hold_misses {margin} {
    set misses {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set name  [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
                dict set misses $name $slack
            }
        }
    }
    return $misses
}

proc setup_slack {pin} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay max -scenes slow -to $pin] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# With one corner loaded
proc worst_setup {} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

proc worst_slack {side corner} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

proc mend_hold {} {
    global hold_margin delay_cells
    set mended 0
    dict for {name slack} [hold_misses $hold_margin] {
        set pin   [get_pins $name]
        set need  [expr {2.0 * ($hold_margin - $slack)}]
        set setup [setup_slack $pin]
        set cell  ""
        foreach entry [lsort -real -index 1 $delay_cells] {
            lassign $entry master delay
            if {$delay >= $need && $setup > $delay + 0.2} {
                set cell $master
                break
            }
        }
        if {$cell eq ""} {
            utl::warn FLW 122 "no delay cell fits the hold miss at $name (hold [format %.3f $slack], setup [format %.3f $setup] ns)"
            continue
        }
        insert_cell $pin $cell "" trim_hold
        utl::info FLW 123 "$cell at $name (hold [format %.3f $slack], setup [format %.3f $setup] ns)"
        incr mended
    }
    return $mended
}

proc cell_locations {} {
    set locations {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $locations
}

proc route {name} {
    global reports_dir route_end_iteration
    tee -variable ::route_log [list detailed_route \
        -output_drc $reports_dir/${name}_drc.rpt \
        -droute_end_iter $route_end_iteration -verbose 1]
    set violations -1
    foreach line [split $::route_log "\n"] {
        regexp {Number of violations = (\d+)} $line -> violations
    }
    return $violations
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
}

proc read_lines {file} {
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    return [split $text "\n"]
}
