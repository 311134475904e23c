# ------------------------------------------------------------------
# edit.tcl   Procedures of the stages that edit the routed database
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The routed wires are extracted in a session of their own
# (extract.tcl), since extraction reorders the wires that the router
# must read again. The files carry sign-off's spread for slow and fast.
proc extract_to {odb name} {
    global reports_dir
    exec env EXTRACT_IN=$odb EXTRACT_OUT=$reports_dir/$name \
        openroad -threads $::env(FLOW_THREADS) -no_init -exit $::env(FLOW_DIR)/extract.tcl \
        > $reports_dir/$name.log 2>@1
}

# Both corners' files, in a session with both corners loaded
proc read_extraction {prefix} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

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

# Loads of a net, antenna diodes aside (sign-off does not count them)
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
# Snapshot
# ------------------------------------------------------------------

# Cells by master, cells by place and nets by their pins, so that the
# cells and nets that an edit touches can be found afterwards
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc cell_locations {} {
    set locations {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $locations
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [$iterm getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        lappend pins [$net getName] [lsort $names]
    }
    return $pins
}

# ------------------------------------------------------------------
# Cell insertion
# ------------------------------------------------------------------

set ::inserted 0
set ::changed_insts {}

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
# Slack and hold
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

# Hold mending
# The hold repair can leave single endpoints (RSZ-0064), as it did at a
# bank address pin that shares its register with other loads. Each one
# left within hold_margin gets a delay cell in front of that pin alone,
# the smallest whose slow delay is twice the shortfall (fast delays are
# about half), and only where setup can spare the delay. The ECO stage
# names its cells by a fixed prefix and lets insert_buffer place them
# (located 0).
proc mend_hold {kind {located 1}} {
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
        if {$located} {
            insert_cell $pin $cell "" $kind
        } else {
            insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $kind -net_name ${kind}_net
        }
        utl::info FLW 123 "$cell at $name (hold [format %.3f $slack], setup [format %.3f $setup] ns)"
        incr mended
    }
    return $mended
}

# ------------------------------------------------------------------
# Legalisation and routing
# ------------------------------------------------------------------

# Cells that are new or have another master than in the snapshot
proc changed_cells {masters_before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] ||
            [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Only new and resized cells move in legalisation. A resized cell of the
# clock hub, which the tree stage placed by script as FIRM, may move
# too, out of the hub cells that it now overlaps, and is FIRM again
# after.
proc legalise_changed {changed} {
    set locked {}
    set firm {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $changed [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                lappend firm $inst
            }
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $firm {
        $inst setPlacementStatus FIRM
        utl::info FLW 132 "[$inst getName] ([[$inst getMaster] getName]) legalised at [lmap v [$inst getLocation] {um $v}] um and kept FIRM"
    }
}

# Cells that legalisation moved count as changed too
proc add_moved_cells {changed where_before} {
    dict for {name where} [cell_locations] {
        if {[dict exists $where_before $name] && [dict get $where_before $name] ne $where} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Every net of a changed cell, and every net whose pins differ from the
# snapshot (when one is given), loses its wires. Returns those nets.
proc clear_changed_nets {changed {nets_before {}}} {
    set block [ord::get_db_block]
    set touched {}
    if {[dict size $nets_before]} {
        dict for {name pins} [net_pins] {
            if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
                dict set touched $name 1
            }
        }
    }
    foreach name [dict keys $changed] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $touched
}

proc route {name args} {
    global reports_dir route_end_iteration
    tee -variable ::route_log [list detailed_route \
        -output_drc $reports_dir/${name}_drc.rpt {*}$args \
        -droute_end_iter $route_end_iteration -verbose 1]
    set violations -1
    foreach line [split $::route_log "\n"] {
        regexp {Number of violations = (\d+)} $line -> violations
    }
    return $violations
}

# Routing, then antenna rounds, each with diodes and a second pass of
# the router. Returns the router's violations and the rounds.
proc route_changes {name antenna_limit args} {
    global reports_dir antenna_cell
    set violations [route $name {*}$args]
    set rounds 0
    for {} {$rounds < $antenna_limit &&
           [check_antennas -report_file $reports_dir/${name}_antennas_$rounds.rpt]} {incr rounds} {
        repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
        set violations [route $name {*}$args]
    }
    return [list $violations $rounds]
}

proc finish_routing {name} {
    global reports_dir fill_cells
    filler_placement $fill_cells
    global_connect
    check_legal $name
    check_supplies
    check_antennas -report_file $reports_dir/${name}_antennas.rpt
    if {![design_is_routed]} {
        utl::error FLW 129 "the design has unrouted nets after $name"
    }
}

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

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
