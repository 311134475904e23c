# ------------------------------------------------------------------
# mend.tcl   Last repairs on the routed database, in rounds
# ------------------------------------------------------------------

# The ECO stage repairs timing with the repair commands, which judge the
# nets they touch by estimates. What is left after it is mended here by
# named edits, each chosen from the extracted wires: a delay cell in
# front of a pin that misses hold, a buffer on a net that breaks a slew,
# capacitance or fanout limit, a delay buffer in front of clock leaves
# that arrive too early, and a buffer near the far sinks of a clock leaf
# net whose slew is too slow. Each round runs in a session of its own,
# which reads the previous round's database and extraction from disk,
# routes the changed nets again, writes its database and extracts it.
# The stage ends once a round changes nothing or the round limit is
# reached.

source $::env(FLOW_DIR)/common.tcl

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set mend_rounds        2
set mend_setup_margin  0.05

# Clock leaves: the own report's skew limit within a domain is 0.6 ns.
# A domain over skew_trigger at slow (with the slow spread of wire
# capacitance) has every leaf earlier than its latest leaf less
# skew_goal lifted; a domain within it is left alone, since a lift of a
# few picoseconds costs a whole cell's delay at every leaf it touches.
set skew_trigger       0.56
set skew_goal          0.54
set lift_cells         {{sg13g2_buf_2 0.16} {sg13g2_dlygate4sd1_1 0.33}}

# Clock-pin slew: sign-off allows 150 ps at typical; on the long leaf
# nets that break it the slow slew is about 10% above the typical one.
set clock_slew_goal    0.13
set clock_near         150.0
set clock_group        120.0
set clock_cell         sg13g2_buf_8

# Data nets
set max_fanout         8
set split_size         7
set split_cell         sg13g2_buf_4
set net_cell           sg13g2_buf_8
set electrical_margin  10

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Extraction runs in a session of its own (extract.tcl), which writes a
# slow and a fast SPEF with sign-off's spread of wire capacitance.
proc extract_to {odb name} {
    global reports_dir
    exec env EXTRACT_IN=$odb EXTRACT_OUT=$reports_dir/$name \
        openroad -threads $::env(FLOW_THREADS) -no_init -exit $::env(FLOW_DIR)/extract.tcl \
        > $reports_dir/$name.log 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $reports_dir/${name}_$corner.spef
    }
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc iterm_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        utl::error FLW 90 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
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

# Loads of a net, antenna diodes aside (sign-off does not count them)
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] &&
            ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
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
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc um {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDefUnits]}]
}

set ::inserted 0
proc buffer_loads {iterms cell xy prefix} {
    incr ::inserted
    set pins [lmap iterm $iterms {iterm_pin $iterm}]
    lassign $xy x y
    insert_buffer -load_pins $pins -buffer_cell $cell -location [list [um $x] [um $y]] \
        -buffer_name ${prefix}_$::inserted -net_name ${prefix}_net_$::inserted
}

# Rising clock arrival at a pin at the slow corner, the mean of the
# earliest and the latest, as the own clock report takes skew
proc clock_mid {pin} {
    set late  [corner_arrival $pin max slow]
    set early [corner_arrival $pin min slow]
    if {$late eq "" || $early eq ""} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

# Register clock pins by clock, without clock gates and without the
# divider flops at the trunk end (the clock-generation group)
proc clock_leaves {} {
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate] || [string match u_clock_hub.div_q* [get_full_name $cell]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set mid [clock_mid $pin]
        if {$mid ne ""} {
            dict set leaves [get_name $clocks] [get_full_name $pin] $mid
        }
    }
    return $leaves
}

# Violations of the slew, capacitance and fanout limits, as pin names by
# kind, from the timer's own check report
proc limit_violations {} {
    set found {slew {} capacitance {} fanout {}}
    tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> word]} {
            set kind $word
        } elseif {$kind ne "" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            if {$pin ni [dict get $found $kind]} {
                dict lappend found $kind $pin
            }
        }
    }
    return $found
}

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

proc worst_slack {side corner} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# One line a round: what the extracted wires show
proc state_line {} {
    set limits [limit_violations]
    set leaves [clock_leaves]
    set skews {}
    dict for {clock pins} $leaves {
        set values [dict values $pins]
        lappend skews $clock [format %.3f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    return [format "setup %.3f, hold slow %.3f fast %.3f, slew %d, capacitance %d, fanout %d pins, skew %s" \
        [worst_slack max slow] [worst_slack min slow] [worst_slack min fast] \
        [llength [dict get $limits slew]] [llength [dict get $limits capacitance]] \
        [llength [dict get $limits fanout]] $skews]
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# Hold: a delay cell in front of each pin within hold_margin, the
# smallest whose listed slow delay is twice the shortfall (fast delays
# are about half), where setup can spare it.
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
            utl::warn FLW 91 "no delay cell fits the hold miss at $name (hold [format %.3f $slack], setup [format %.3f $setup] ns)"
            continue
        }
        incr ::inserted
        insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name mend_hold_$::inserted \
            -net_name mend_hold_net_$::inserted
        utl::info FLW 92 "$cell at $name (hold [format %.3f $slack], setup [format %.3f $setup] ns)"
        incr mended
    }
    return $mended
}

# Fanout: a data net with more loads than the limit gets its loads split
# by place into groups, each behind a buffer at its centre. Nets that
# are constant in the functional mode (test and scan controls) show only
# here, since the repair reads the functional constraints.
proc split_fanout {} {
    global max_fanout split_size split_cell
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL}} {
            continue
        }
        set loads [net_loads $net]
        if {[llength $loads] <= $max_fanout} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] ||
            [is_clock_net $net]} {
            continue
        }
        # Loads sorted along the longer side of their box, then cut
        set xs [lmap iterm $loads {lindex [iterm_xy $iterm] 0}]
        set ys [lmap iterm $loads {lindex [iterm_xy $iterm] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set keyed [lmap iterm $loads {list [lindex [iterm_xy $iterm] $axis] $iterm}]
        set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
        set groups [expr {int(ceil(double([llength $sorted]) / $split_size))}]
        set size [expr {int(ceil(double([llength $sorted]) / $groups))}]
        for {set i 0} {$i < [llength $sorted]} {incr i $size} {
            set group [lrange $sorted $i [expr {$i + $size - 1}]]
            buffer_loads $group $split_cell [centroid $group] mend_fanout
        }
        utl::info FLW 93 "[$net getName]: [llength $loads] loads split into $groups groups"
        incr split
    }
    return $split
}

# Slew and capacitance left after the repair: a strong buffer next to
# the driver (for a bank output, next to its pin) takes every load.
proc buffer_limit_nets {} {
    global net_cell
    set limits [limit_violations]
    set nets {}
    foreach kind {slew capacitance} {
        foreach name [dict get $limits $kind] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    set buffered 0
    dict for {name net} $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [is_clock_net $net] || [$net isDoNotTouch]} {
            utl::warn FLW 94 "$name breaks a limit and is left to the report (clock, port or fixed net)"
            continue
        }
        set loads [net_loads $net]
        buffer_loads $loads $net_cell [iterm_xy $driver] mend_drive
        utl::info FLW 95 "$name: $net_cell next to [[$driver getInst] getName] for [llength $loads] loads"
        incr buffered
    }
    return $buffered
}

# Clock leaves that arrive too early for the latest leaf of their
# domain get a delay buffer in front of them on their leaf net.
proc lift_early_leaves {} {
    global skew_trigger skew_goal lift_cells
    set leaves [clock_leaves]
    set floor {}
    dict for {clock pins} $leaves {
        set high [tcl::mathfunc::max {*}[dict values $pins]]
        set low  [tcl::mathfunc::min {*}[dict values $pins]]
        if {$high - $low <= $skew_trigger} {
            continue
        }
        dict for {pin mid} $pins {
            if {$mid < $high - $skew_goal} {
                dict set floor $pin [expr {$high - $skew_goal}]
            }
        }
    }
    # By leaf net: the pins below their floor share one buffer, sized
    # for the largest shortfall among them
    set by_net {}
    dict for {name want} $floor {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net [$iterm getNet]
        set clock [get_name [get_property [get_pins $name] clocks]]
        set need [expr {$want - [dict get $leaves $clock $name]}]
        dict lappend by_net [$net getName] [list $iterm $need]
    }
    set lifted 0
    dict for {name entries} $by_net {
        if {[[[ord::get_db_block] findNet $name] isDoNotTouch]} {
            utl::warn FLW 106 "$name: early leaves on a fixed net are left to the report"
            continue
        }
        set need [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
        set cell ""
        foreach entry [lsort -real -index 1 $lift_cells] {
            lassign $entry master delay
            if {$delay >= $need} {
                set cell $master
                break
            }
        }
        if {$cell eq ""} {
            utl::warn FLW 96 "$name: leaves early by [format %.3f $need] ns, more than one lift cell gives"
            set cell [lindex [lsort -real -index 1 $lift_cells] end 0]
        }
        set iterms [lmap entry $entries {lindex $entry 0}]
        buffer_loads $iterms $cell [centroid $iterms] mend_lift
        utl::info FLW 97 "$name: $cell in front of [llength $iterms] leaves, early by up to [format %.3f $need] ns"
        incr lifted [llength $iterms]
    }
    return $lifted
}

# Clock leaf nets whose slow slew at a sink is over the goal: the sinks
# far from the driver are grouped by place, each group behind a buffer
# at its centre.
proc buffer_slow_clock_leaves {} {
    global clock_slew_goal clock_near clock_group clock_cell dbu
    set nets {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max_rise] > $clock_slew_goal ||
            [get_property $pin slew_max_fall] > $clock_slew_goal} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set buffered 0
    dict for {name net} $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [$net isDoNotTouch]} {
            utl::warn FLW 105 "$name: clock pins over the slew goal on a fixed or undriven net are left to the report"
            continue
        }
        lassign [iterm_xy $driver] dx dy
        set far {}
        foreach iterm [net_loads $net] {
            lassign [iterm_xy $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) > $clock_near * $dbu} {
                lappend far $iterm
            }
        }
        if {![llength $far]} {
            set far [net_loads $net]
        }
        # Groups: each far sink joins the first group whose first sink
        # lies within clock_group of it
        set groups {}
        foreach iterm $far {
            lassign [iterm_xy $iterm] x y
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [iterm_xy [lindex $groups $i 0]] gx gy
                if {abs($x - $gx) + abs($y - $gy) <= $clock_group * $dbu} {
                    lset groups $i [concat [lindex $groups $i] [list $iterm]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $iterm]
            }
        }
        foreach group $groups {
            buffer_loads $group $clock_cell [centroid $group] mend_clock
            incr buffered
        }
        utl::info FLW 98 "$name: [llength $far] far sinks behind [llength $groups] buffers"
    }
    return $buffered
}

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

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

# ------------------------------------------------------------------
# Stage: one session a round
# ------------------------------------------------------------------

if {![info exists ::env(MEND_ROUND)]} {
    set rounds_report $reports_dir/mend_rounds.rpt
    file delete -force $rounds_report
    set previous $::env(STAGE_IN)
    set spef ""
    for {set round 1} {$round <= $mend_rounds} {incr round} {
        set out $::env(STAGE_OUT).round$round
        exec env MEND_ROUND=$round MEND_IN=$previous MEND_OUT=$out MEND_SPEF=$spef \
            openroad -threads $::env(FLOW_THREADS) -no_init -exit [file normalize [info script]] \
            > $reports_dir/mend_round$round.log 2>@1
        set channel [open $out.touched]
        set touched [string trim [read $channel]]
        close $channel
        set previous $out
        set spef $reports_dir/mend_${round}_after
        if {$touched == 0} {
            break
        }
    }
    file rename -force $previous $::env(STAGE_OUT)
    foreach file [glob -nocomplain $::env(STAGE_OUT).round*] {
        file delete $file
    }
    set channel [open $rounds_report]
    puts [read $channel]
    close $channel
    exit 0
}

# ------------------------------------------------------------------
# Round
# ------------------------------------------------------------------

set round $::env(MEND_ROUND)
read_db $::env(MEND_IN)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)

check_legal mend_${round}_in
check_supplies

source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# A net that shares its name with an instance is renamed, as the final
# stage does, since the SPEF reader otherwise takes its nodes for pins
# of that instance and drops them (STA-1652).
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::info FLW 107 "$renamed nets renamed apart from instances"

set summary [open $reports_dir/mend_rounds.rpt a]

remove_fillers
if {![grt::have_routes]} {
    global_route -congestion_iterations 50 -allow_congestion
}
global_route -start_incremental
estimate_parasitics -global_routing
if {$::env(MEND_SPEF) eq ""} {
    extract_to $::env(MEND_IN) mend_${round}_before
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(MEND_SPEF)_$corner.spef
    }
}
sta::worst_slack_cmd max
set state [state_line]
puts $summary "round $round, before: $state"
flush $summary
utl::info FLW 99 "round $round, before: $state"

set cells_before [cell_masters]
set where_before [cell_locations]
set nets_before  [net_pins]

# Clock edits come first, since they move every path at the leaves
# that they touch; the data repairs then see the new arrivals.
sta::worst_slack_cmd max
set clocked  [buffer_slow_clock_leaves]
set lifted   [lift_early_leaves]
set split    0
for {set pass 0} {$pass < 4} {incr pass} {
    set count [split_fanout]
    if {!$count} {
        break
    }
    incr split $count
}
# The edits above leave the global routes of the nets they change out of
# date, and the repair can then fail to build a net's tree from them
# (RSZ-0074, seen on the second round of a trial). Such a failure ends
# that repair, and what it leaves is taken by the named edits below.
if {[catch {repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin} message]} {
    utl::warn FLW 108 "repair_design stopped: $message"
}
set driven   [buffer_limit_nets]
# Buffer removal would undo the edits above
if {[catch {repair_timing -setup -setup_margin $mend_setup_margin -repair_tns 100 \
                -max_iterations $eco_setup_iterations -skip_buffer_removal -verbose} message]} {
    utl::warn FLW 109 "repair_timing stopped: $message"
}
set mended   [mend_hold]
set edits "$lifted leaves lifted, $clocked clock buffers, $split nets split, $driven nets buffered, $mended hold cells"
puts $summary "round $round, edits: $edits"
flush $summary
utl::info FLW 100 "round $round, edits: $edits"

# Only new and resized cells move in legalisation
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires go on every net whose pins changed or moved
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name where} [cell_locations] {
    if {[dict exists $where_before $name] && [dict get $where_before $name] ne $where &&
        $name ni $changed} {
        lappend changed $name
    }
}
foreach name $changed {
    set inst [$block findInst $name]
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
utl::info FLW 101 "round $round: [llength $changed] cells added, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_mend_$round.rpt

set violations 0
set antenna_rounds 0
if {[dict size $touched]} {
    set violations [route mend_$round]
    for {} {$antenna_rounds < 2 && [check_antennas]} {incr antenna_rounds} {
        repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
        set violations [route mend_$round]
    }
}
filler_placement $fill_cells
global_connect
check_legal mend_$round
check_supplies
if {![design_is_routed]} {
    utl::error FLW 102 "the design has unrouted nets after round $round"
}
if {$violations != 0} {
    utl::error FLW 104 "the router left $violations violations in round $round"
}
check_antennas -report_file $reports_dir/mend_antennas.rpt
puts $summary "round $round, routing: [llength $changed] cells, [dict size $touched] nets,\
 $violations router violations, $antenna_rounds antenna rounds"
flush $summary

# The round's database, and the slack on its extracted wires, which the
# next round reads in place of extracting again
write_db $::env(MEND_OUT).new
extract_to $::env(MEND_OUT).new mend_${round}_after
sta::worst_slack_cmd max
set state [state_line]
puts $summary "round $round, after: $state"
close $summary
utl::info FLW 103 "round $round, after: $state"
report_slack_by_clock $reports_dir/mend_summary.rpt
file rename -force $::env(MEND_OUT).new $::env(MEND_OUT)
set channel [open $::env(MEND_OUT).touched w]
puts $channel [dict size $touched]
close $channel
