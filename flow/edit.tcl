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

# A net that shares its name with an instance is renamed, as the final
# stage does, since the SPEF reader otherwise takes its nodes for pins
# of that instance and drops them (STA-1652).
proc rename_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    return $renamed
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

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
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
# Edits and their count
# ------------------------------------------------------------------

# New cells are named by the stage (cell_prefix, set by each stage) and
# the kind of edit, and each edit is counted with the cell area it adds.
set ::inserted 0
set ::changed_insts {}
set ::edit_counts {}

proc note_inst {name} {
    dict set ::changed_insts $name 1
}

proc count_edit {kind area} {
    set count 0
    set total 0.0
    if {[dict exists $::edit_counts $kind]} {
        lassign [dict get $::edit_counts $kind] count total
    }
    dict set ::edit_counts $kind [list [incr count] [expr {$total + $area}]]
}

proc edit_counts_text {counts} {
    if {![dict size $counts]} {
        return "no edit"
    }
    set parts {}
    dict for {kind entry} $counts {
        lassign $entry count area
        lappend parts [format "%d %s (%+.1f um2)" $count $kind $area]
    }
    return [join $parts ", "]
}

proc add_counts {total counts} {
    dict for {kind entry} $counts {
        lassign $entry count area
        if {[dict exists $total $kind]} {
            lassign [dict get $total $kind] before_count before_area
            set count [expr {$count + $before_count}]
            set area  [expr {$area + $before_area}]
        }
        dict set total $kind [list $count $area]
    }
    return $total
}

# The cells that a repair command adds or resizes, counted as one kind
proc count_repair {kind masters_before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters_before $name]} {
            count_edit "$kind cells" [master_area $master]
        } elseif {[dict get $masters_before $name] ne $master} {
            count_edit "$kind resizes" [expr {[master_area $master] - [master_area [dict get $masters_before $name]]}]
        }
    }
}

# insert_buffer appends a number to the names it is given: the new cell
# is read back as the driver of the first load pin's new net
proc insert_cell {load_pins cell xy kind} {
    incr ::inserted
    set prefix ${::cell_prefix}_$kind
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
    count_edit "$kind cells" [master_area $cell]
    return $name
}

proc swap_cell {name master kind} {
    set old [[[[ord::get_db_block] findInst $name] getMaster] getName]
    replace_cell $name $master
    note_inst $name
    count_edit $kind [expr {[master_area $master] - [master_area $old]}]
}

# A buffer on the drive ladder is swapped for the next size; returns the
# new master, or "" where there is none
set drive_ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc make_stronger {inst} {
    global drive_ladder
    set step [lsearch $drive_ladder [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $drive_ladder] - 1} {
        return ""
    }
    set stronger [lindex $drive_ladder [expr {$step + 1}]]
    swap_cell [$inst getName] $stronger "stronger buffers"
    return $stronger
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

# With one corner loaded, no corner is named
proc worst_slack {side {corner ""}} {
    set scenes [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    set slack 1e9
    foreach path [find_timing_paths -path_delay $side {*}$scenes -group_path_count 1 -endpoint_path_count 1] {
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
        # An output port takes no located delay cell. Its hold is met
        # when repair_timing leaves it at zero or more, and sign-off
        # reads it against the port budget.
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 158 "hold at port $name left at [format %.3f $slack] ns"
            continue
        }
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
# odb refuses a diode on a dont_touch net such as the clock trunk, so
# the flag is lifted while the changes are routed and their antennas
# repaired.
proc route_changes {name antenna_limit args} {
    global reports_dir antenna_cell
    set kept_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend kept_nets $net
            $net setDoNotTouch 0
        }
    }
    set violations [route $name {*}$args]
    set rounds 0
    for {} {$rounds < $antenna_limit &&
           [check_antennas -report_file $reports_dir/${name}_antennas_$rounds.rpt]} {incr rounds} {
        repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
        set violations [route $name {*}$args]
    }
    foreach net $kept_nets {
        $net setDoNotTouch 1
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
# Sessions and files
# ------------------------------------------------------------------

# A stage that works in several sessions runs each as an openroad of
# its own, with its settings in the environment
proc run_session {script log args} {
    exec env {*}$args openroad -threads $::env(FLOW_THREADS) -no_init -exit $script > $log 2>@1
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

# ------------------------------------------------------------------
# Clock goals
# ------------------------------------------------------------------

# The own clock report's limits are 0.6 ns within a domain and 0.8 ns
# between leaves that exchange data. Sign-off holds every clock sink
# (register, bank and clock gate clock pins) to 150 ps of slew at
# typical; the stages read slew at slow, which on the leaf nets runs
# 10 to 20% above the typical, so a slow goal of 0.13 ns keeps a pin
# under about 120 ps at typical.
# Lifts under lift_min are not made, so a crossing may stay up to
# crossing_goal + lift_min (0.75 ns) before routing, which then adds or
# takes some tens of picoseconds.
set skew_goal          0.54
set crossing_goal      0.72
set clock_slew_goal    0.13
set lift_min           0.03
set lift_setup_margin  0.10
set lift_tolerance     0.04
set group_reach        120.0
set group_cell         sg13g2_buf_8

# Lift cells, each driving one buffer input next to it, with a rough
# slow delay; a lift is measured and the cell swapped once where it
# misses the need.
set lift_menu          {{sg13g2_buf_1 0.12} {sg13g2_dlygate4sd1_1 0.30}
                        {sg13g2_dlygate4sd2_1 0.40} {sg13g2_dlygate4sd3_1 0.65}}

# The own clock report's targets
set skew_limit         0.6
set crossing_limit     0.8
set latest_limit       {clk_bf 2.7 clk_h 3.0 clk_s 3.0}

# ------------------------------------------------------------------
# Clock leaves, one corner loaded
# ------------------------------------------------------------------

# Register clock pins by clock, without clock gates and without the
# divider flops (the clock-generation group), as the own report takes
# them
proc leaf_pins {} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set dividers {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            foreach cell [get_fanin -to $source -flat -only_cells -trace_arcs enabled] {
                if {[dict exists $registers [get_full_name $cell]]} {
                    dict set dividers [get_full_name $cell] 1
                }
            }
        }
    }
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate] || [dict exists $dividers [get_full_name $cell]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        dict set leaves [get_full_name $pin] [get_name $clocks]
    }
    return $leaves
}

# Rising clock arrival less its edge, with one corner loaded
proc leaf_latency {pin side} {
    set clock [lindex [get_property $pin clocks] 0]
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    set edge [expr {$rise > $fall ? "fall" : "rise"}]
    return [expr {$rise - [$clock time $edge] * 1e9}]
}

# Mid (mean of early and late) and late arrival of every leaf
proc leaf_times {leaves} {
    set times {}
    dict for {name clock} $leaves {
        set pin [get_pins $name]
        set late  [leaf_latency $pin max]
        set early [leaf_latency $pin min]
        dict set times $name [list [expr {($late + $early) / 2.0}] $late]
    }
    return $times
}

# Pairs of leaves that exchange data across clk_bf and a divided clock:
# each endpoint's clock pin with every launching leaf in its fan-in
set crossing_pairs {{clk_bf clk_h} {clk_h clk_bf} {clk_bf clk_s} {clk_s clk_bf}}
proc crossing_partners {leaves} {
    global crossing_pairs
    set partners {}
    set pairs {}
    foreach pair $crossing_pairs {
        lassign $pair launch capture
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
        set count 0
        foreach path_end $paths {
            set endpoint [$path_end pin]
            set capture_pin ""
            foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
                set name [get_full_name $pin]
                if {[dict exists $leaves $name] && [dict get $leaves $name] eq $capture} {
                    set capture_pin $name
                }
            }
            if {$capture_pin eq ""} {
                continue
            }
            foreach start [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs enabled] {
                set start_name [get_full_name $start]
                if {![dict exists $leaves $start_name] || [dict get $leaves $start_name] ne $launch} {
                    continue
                }
                dict lappend partners $start_name $capture_pin
                dict lappend partners $capture_pin $start_name
                incr count
            }
        }
        dict set pairs "$launch>$capture" $count
    }
    return [list $partners $pairs]
}

# Latest leaf and skew by domain and worst crossing by pair, as a dict:
# latest {clock {late pin}}, skew {clock value}, crossing {pair {value pins}}
proc clock_figures {leaves partners times} {
    set low {}
    set high {}
    set latest {}
    set latest_pin {}
    dict for {name clock} $leaves {
        lassign [dict get $times $name] mid late
        if {![dict exists $low $clock] || $mid < [dict get $low $clock]} {
            dict set low $clock $mid
        }
        if {![dict exists $high $clock] || $mid > [dict get $high $clock]} {
            dict set high $clock $mid
        }
        if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
            dict set latest $clock $late
            dict set latest_pin $clock $name
        }
    }
    set figures [dict create latest {} skew {} crossing {}]
    foreach clock [lsort [dict keys $low]] {
        dict set figures latest $clock [list [dict get $latest $clock] [dict get $latest_pin $clock]]
        dict set figures skew $clock [expr {[dict get $high $clock] - [dict get $low $clock]}]
    }
    set worst {}
    dict for {name others} $partners {
        set mid [lindex [dict get $times $name] 0]
        set clock [dict get $leaves $name]
        foreach other $others {
            set key [lsort [list $clock [dict get $leaves $other]]]
            set difference [expr {abs($mid - [lindex [dict get $times $other] 0])}]
            if {![dict exists $worst $key] || $difference > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $difference "$name and $other"]
            }
        }
    }
    dict set figures crossing $worst
    return $figures
}

# One line: latest leaf and skew by domain, worst crossing by pair, and
# the clock sinks over the slew goal
proc clock_state {leaves partners times} {
    global clock_slew_goal
    set figures [clock_figures $leaves $partners $times]
    set text {}
    dict for {clock entry} [dict get $figures latest] {
        lappend text [format "%s latest %.3f (%s) skew %.3f" $clock {*}$entry \
            [dict get $figures skew $clock]]
    }
    dict for {key entry} [dict get $figures crossing] {
        lappend text [format "%s/%s crossing %.3f (%s)" {*}$key {*}$entry]
    }
    set slow 0
    foreach pin [clock_sink_pins] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_slew_goal} {
            incr slow
        }
    }
    lappend text "$slow clock sinks over [format %.3f $clock_slew_goal] ns of slew"
    return [join $text ", "]
}

# The targets that end the rounds: every latest leaf, every domain's
# skew and every crossing within the own clock report's limits
proc targets_missed {leaves partners times} {
    global skew_limit crossing_limit latest_limit
    set figures [clock_figures $leaves $partners $times]
    set missed {}
    dict for {clock limit} $latest_limit {
        if {![dict exists $figures latest $clock]} {
            utl::error FLW 133 "no leaves of $clock to judge"
        }
        set late [lindex [dict get $figures latest $clock] 0]
        if {$late > $limit} {
            lappend missed [format "%s latest %.3f > %.1f" $clock $late $limit]
        }
    }
    dict for {clock skew} [dict get $figures skew] {
        if {$skew > $skew_limit} {
            lappend missed [format "%s skew %.3f > %.1f" $clock $skew $skew_limit]
        }
    }
    dict for {key entry} [dict get $figures crossing] {
        if {[lindex $entry 0] > $crossing_limit} {
            lappend missed [format "%s/%s crossing %.3f > %.1f" {*}$key [lindex $entry 0] $crossing_limit]
        }
    }
    return $missed
}

# ------------------------------------------------------------------
# Clock edits, one corner loaded
# ------------------------------------------------------------------

# Nets with a clock sink over the slew goal, and nets whose slow edge
# reaches the input of a clock buffer or delay cell (that edge slows
# every leaf behind it); the second kind only where a buffer drives it,
# since the hub's own cells are fixed. Returns the pins over the goal
# by net.
proc slow_clock_nets {} {
    global clock_slew_goal
    set nets {}
    foreach pin [clock_sink_pins] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_slew_goal} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend nets [[$iterm getNet] getName] $iterm
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] &&
            ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [iterm_pin $iterm]
            if {![llength [get_property $pin clocks]] ||
                max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $clock_slew_goal} {
                continue
            }
            set net [$iterm getNet]
            set driver [net_driver $net]
            if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                dict lappend nets [$net getName] $iterm
            }
        }
    }
    return $nets
}

# Clock sinks farther than group_reach from their driver. The inputs of
# tree buffers are left out, and so are the cells of this stage, which
# stand by their loads already.
proc far_sinks {driver iterms} {
    global group_reach dbu
    lassign [iterm_xy $driver] dx dy
    set far {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] ||
            [dict exists $::changed_insts [$inst getName]]} {
            continue
        }
        lassign [iterm_xy $iterm] x y
        if {abs($x - $dx) + abs($y - $dy) > $group_reach * $dbu} {
            lappend far $iterm
        }
    }
    return $far
}

# A clock driver whose pins are over the slew goal: a buffer is made one
# size stronger, any other driver gets a strong buffer next to it for
# all its loads; repeated while pins stay over the goal. Behind the
# strongest buffer the clock sinks over the goal that lie far from it
# are grouped by place, each group behind a strong buffer at its
# centre, since there the wire itself is too long.
proc strengthen_clock_drivers {} {
    global drive_ladder group_cell
    set block [ord::get_db_block]
    set edits 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set nets [slow_clock_nets]
        set changed 0
        dict for {name slow} $nets {
            set net [$block findNet $name]
            set driver [net_driver $net]
            if {$driver eq "" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]} {
                utl::warn FLW 112 "$name: clock pins over the slew goal on a fixed or undriven net are left to the report"
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set step [lsearch $drive_ladder $master]
            if {$step >= 0 && $step < [llength $drive_ladder] - 1} {
                set stronger [make_stronger $inst]
                utl::info FLW 114 "$name: [$inst getName] from $master to $stronger"
            } elseif {$step >= 0} {
                set far [far_sinks $driver [lsort -unique $slow]]
                if {![llength $far]} {
                    utl::warn FLW 113 "$name: clock pins over the slew goal behind the strongest buffer, none of them a far sink"
                    continue
                }
                set groups [place_groups $far]
                foreach group $groups {
                    insert_cell [lmap iterm $group {iterm_pin $iterm}] $group_cell [centroid $group] clock
                }
                utl::info FLW 141 "$name: [llength $far] clock sinks over the slew goal far from the strongest buffer, [llength $groups] buffers by them"
            } else {
                set loads [net_loads $net]
                insert_cell [lmap iterm $loads {iterm_pin $iterm}] $group_cell [inst_xy $inst] clock
                utl::info FLW 115 "$name: $group_cell after [$inst getName] ($master) for [llength $loads] loads"
            }
            incr changed
        }
        incr edits $changed
        if {!$changed} {
            break
        }
    }
    return $edits
}

# Worst setup slack of the paths that a register launches: a lift of its
# clock makes them later by as much
proc launch_slack {pin_name} {
    set cell [get_cells -of_objects [get_pins $pin_name]]
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# The lift each leaf needs: up to its domain's latest less skew_goal,
# and up to its latest partner across domains less crossing_goal, but
# never past its domain's latest leaf
proc leaf_needs {leaves partners times} {
    global skew_goal crossing_goal lift_min
    set high {}
    dict for {name clock} $leaves {
        set mid [lindex [dict get $times $name] 0]
        if {![dict exists $high $clock] || $mid > [dict get $high $clock]} {
            dict set high $clock $mid
        }
    }
    set needs {}
    dict for {name clock} $leaves {
        set mid [lindex [dict get $times $name] 0]
        set floor [expr {[dict get $high $clock] - $skew_goal}]
        if {[dict exists $partners $name]} {
            foreach other [dict get $partners $name] {
                set floor [expr {max($floor, [lindex [dict get $times $other] 0] - $crossing_goal)}]
            }
        }
        set floor [expr {min($floor, [dict get $high $clock])}]
        set need [expr {$floor - $mid}]
        set room [expr {[dict get $high $clock] - $mid}]
        if {$need >= $lift_min} {
            dict set needs $name [list $need $room]
        }
    }
    return $needs
}

proc menu_cell {need} {
    global lift_menu
    set best ""
    set best_error 1e9
    foreach entry $lift_menu {
        lassign $entry master delay
        set error [expr {abs($delay - $need)}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    return $best
}

proc menu_delay {master} {
    global lift_menu
    foreach entry $lift_menu {
        if {[lindex $entry 0] eq $master} {
            return [lindex $entry 1]
        }
    }
    return 0.0
}

# Groups of leaves by place: each joins the first group whose first
# leaf lies within group_reach of it
proc place_groups {iterms} {
    global group_reach dbu
    set groups {}
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [iterm_xy [lindex $groups $i 0]] gx gy
            if {abs($x - $gx) + abs($y - $gy) <= $group_reach * $dbu} {
                lset groups $i [concat [lindex $groups $i] [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $iterm]
        }
    }
    return $groups
}

# Lifts by leaf net. Returns a list of lifts, each {cell want pins}.
proc lift_leaves {leaves partners times} {
    global group_cell lift_setup_margin lift_min
    set needs [leaf_needs $leaves $partners $times]
    set by_net {}
    dict for {name entry} $needs {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        dict lappend by_net [$net getName] $name
    }
    set lifts {}
    dict for {net_name names} $by_net {
        set net [[ord::get_db_block] findNet $net_name]
        if {[$net isDoNotTouch]} {
            utl::warn FLW 116 "$net_name: early leaves on a fixed net are left to the report"
            continue
        }
        set want 0.0
        set allow 1e9
        foreach name $names {
            lassign [dict get $needs $name] need room
            set want  [expr {max($want, $need)}]
            set allow [expr {min($allow, $room, [launch_slack $name] - $lift_setup_margin)}]
        }
        set lift [expr {min($want, $allow)}]
        if {$lift < $lift_min} {
            utl::warn FLW 117 "$net_name: [llength $names] leaves early by up to [format %.3f $want] ns, but setup or the domain's latest leaf allows [format %.3f $allow]"
            continue
        }
        set driver [net_driver $net]
        set iterms [lmap name $names {sta::sta_to_db_pin [get_pins $name]}]
        set cell [menu_cell $lift]
        set driver_input ""
        if {$driver ne "" && [llength $iterms] == [llength [net_loads $net]] &&
            ![[$driver getInst] isDoNotTouch]} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [[[$driver getInst] getMaster] getName] ne "" &&
                    [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                    set driver_input $iterm
                }
            }
        }
        if {$driver_input ne ""} {
            # The whole leaf net is early: the lift goes in front of its driver
            set name [insert_cell [iterm_pin $driver_input] $cell [inst_xy [$driver getInst]] lift]
            lappend lifts [list $name $lift $names]
            utl::info FLW 118 "$net_name: $cell in front of [[$driver getInst] getName] for [llength $names] leaves, need [format %.3f $want], lift [format %.3f $lift]"
            continue
        }
        # Part of the net: a strong buffer by each group of the early
        # leaves, with the lift in front of it
        foreach group [place_groups $iterms] {
            set group_names [lmap iterm $group {get_full_name [iterm_pin $iterm]}]
            set name [insert_cell [lmap iterm $group {iterm_pin $iterm}] $group_cell [centroid $group] group]
            lappend lifts [list $name $lift $group_names]
            utl::info FLW 119 "$net_name: $group_cell by [llength $group] of [llength [net_loads $net]] leaves, need [format %.3f $want], lift [format %.3f $lift]"
        }
    }
    return $lifts
}

# After a pass of lifts: each lift's pins are measured, and where the
# lift missed its want by more than the tolerance the delay cell in
# front is swapped (or, for a group buffer alone, one is added).
proc adjust_lifts {leaves lifts before} {
    global lift_tolerance lift_min
    set adjusted 0
    set after [leaf_times $leaves]
    foreach lift $lifts {
        lassign $lift cell want names
        set gained 1e9
        foreach name $names {
            set gain [expr {[lindex [dict get $after $name] 0] - [lindex [dict get $before $name] 0]}]
            set gained [expr {min($gained, $gain)}]
        }
        set miss [expr {$want - $gained}]
        if {abs($miss) <= $lift_tolerance} {
            continue
        }
        set inst [[ord::get_db_block] findInst $cell]
        set master [[$inst getMaster] getName]
        if {[string match ${::cell_prefix}_group_* $cell]} {
            if {$miss < $lift_min} {
                continue
            }
            # A delay cell in front of the group buffer
            set dly [menu_cell $miss]
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            insert_cell [iterm_pin $input] $dly [inst_xy $inst] lift
            utl::info FLW 120 "$cell: $dly in front for [format %.3f $miss] ns more"
        } else {
            set target [expr {[menu_delay $master] + $miss}]
            set better [menu_cell $target]
            if {$better eq $master} {
                continue
            }
            swap_cell $cell $better "lift swaps"
            utl::info FLW 121 "$cell: from $master to $better (lift [format %.3f $gained] for [format %.3f $want])"
        }
        incr adjusted
    }
    return $adjusted
}

# The clock edits of one session: drivers over the slew goal made
# stronger, up to two passes of lifts, each measured and adjusted, and
# the drivers once more. A state line a step goes to the summary.
proc balance_clocks {leaves partners times summary label} {
    set strengthened [strengthen_clock_drivers]
    set times [leaf_times $leaves]
    puts $summary "$label, after $strengthened clock driver edits: [clock_state $leaves $partners $times]"
    for {set pass 1} {$pass <= 2} {incr pass} {
        set lifts [lift_leaves $leaves $partners $times]
        if {![llength $lifts]} {
            break
        }
        adjust_lifts $leaves $lifts $times
        set times [leaf_times $leaves]
        puts $summary "$label, lift pass $pass ([llength $lifts] lifts): [clock_state $leaves $partners $times]"
        flush $summary
    }
    strengthen_clock_drivers
}
