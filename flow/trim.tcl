# ------------------------------------------------------------------
# trim.tcl   Clock-leaf trim and stray antenna diodes after the mend stage
# ------------------------------------------------------------------

# The mend stage judges clock leaves with the slow and the fast corner
# loaded in one session. There the early arrival of a divided clock at
# slow takes the fast corner's latency up to the divider (0.39 ns early
# at the clk_h multiplexer's output, where the slow corner alone gives
# 0.88), so the mean arrival of its leaves reads about 0.25 ns early
# against the clk_bf leaves, and
# the crossing skew between clk_h and clk_bf leaves that sign-off and
# the own clock report see, with one corner loaded, was never seen. Its lift buffers also drove whole groups
# of spread leaves, and some of them broke the clock-pin slew limit.
# This stage reads the mend stage's database once more, in rounds of
# three sessions each:
#
#   clock   a session with the slow corner alone, as sign-off reads it:
#           antenna diodes that no longer sit by any pin of their net
#           move next to its nearest load; each signal buffer whose load
#           reaches cap_goal of its limit, with the scan enable free as
#           in the shift mode, is made one size stronger; each clock
#           driver whose pins are over the slew goal is made stronger;
#           then each clock leaf earlier than its domain's latest less
#           skew_goal, or earlier than the leaves it exchanges data with
#           less crossing_goal, gets a lift: a delay cell in front of its
#           leaf driver, or a strong buffer by its group of leaves with a
#           delay cell in front.
#   route   a session with both corners: a delay cell at each pin within
#           the hold margin, legalisation of the new cells, routing of
#           every changed net, antenna repair and fill; the database is
#           then extracted with sign-off's corner spread.
#   report  a session with the slow corner alone on the extracted
#           result: domain skew, latest leaves, crossing skew, clock slew
#           and drivers near their capacitance limit, written to
#           trim.rpt, and the own clock report's targets that are missed.
#
# The first round reads the mend stage's extracted database. A later
# round (up to trim_rounds) runs only while the round before missed a
# target, and reads that round's extracted result, so that its lifts are
# judged on routed wires: the first round's estimate of the crossing
# skew was 0.770 ns before routing, and 0.834 after.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edit.tcl

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The own clock report's limits are 0.6 ns within a domain and 0.8 ns
# between leaves that exchange data; sign-off's clock-pin slew limit is
# 150 ps at typical, and the slow slew is about 10% above the typical.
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
set drive_ladder       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Lift cells, each driving one buffer input next to it, with a rough
# slow delay; the stage measures what each lift gave and swaps the cell
# once where that misses the need.
set lift_menu          {{sg13g2_buf_1 0.12} {sg13g2_dlygate4sd1_1 0.30}
                        {sg13g2_dlygate4sd2_1 0.40} {sg13g2_dlygate4sd3_1 0.65}}

# An antenna diode farther than this from every other pin of its net
# sits where a later buffer took away the gate it was put beside.
set diode_reach        60.0

set trim_setup_margin  0.0

# The own clock report's targets, which end the rounds once met
set skew_limit         0.6
set crossing_limit     0.8
set latest_limit       {clk_bf 2.7 clk_h 3.0 clk_s 3.0}

# A driver whose load reaches this share of its capacitance limit at the
# slow corner is made one size stronger (a rerouted net may gain wire).
set cap_goal           0.97

# Rounds: each reads the previous round's extracted result; a round
# after the first runs only while a target above is missed, and routes
# only if its clock session made an edit.
set trim_rounds        2

# ------------------------------------------------------------------
# Clock leaves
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
# the clock pins over the slew goal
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
    foreach pin [all_registers -clock_pins] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_slew_goal} {
            incr slow
        }
    }
    lappend text "$slow clock pins over [format %.3f $clock_slew_goal] ns of slew"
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
# Capacitance of signal drivers
# ------------------------------------------------------------------

# A buffer on the drive ladder is swapped for the next size; returns the
# new master, or "" where there is none
proc make_stronger {inst} {
    global drive_ladder
    set step [lsearch $drive_ladder [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $drive_ladder] - 1} {
        return ""
    }
    set stronger [lindex $drive_ladder [expr {$step + 1}]]
    replace_cell [$inst getName] $stronger
    note_inst [$inst getName]
    return $stronger
}

# Driver pins whose load reaches cap_goal of their limit, as a dict of
# pin {cap limit}. The func constraints hold scan_en_i at 0, and a net
# under a constant is not checked, so the scan enable's fanout tree went
# unseen by the earlier stages' repairs; the shift mode leaves it free
# (one of its buffers carried 300.3 fF against 300). The check here
# frees it too, and sets it back.
proc loaded_pins {} {
    global cap_goal
    unset_case_analysis [get_ports scan_en_i]
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_count 2000 -digits 5
    set text [sta::redirect_string_end]
    set_case_analysis 0 [get_ports scan_en_i]
    set pins {}
    set header 0
    set rows 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match -* $line] || [string match "max capacitance" $line]} {
            continue
        }
        if {[string match "Pin *Limit *Cap *Slack" $line]} {
            set header 1
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)$} \
                  $line -> pin limit cap slack status]} {
            utl::error FLW 134 "capacitance report line not understood: $line"
        }
        incr rows
        if {$cap >= $cap_goal * $limit} {
            dict set pins $pin [list $cap $limit]
        }
    }
    if {!$header || !$rows} {
        utl::error FLW 135 "the capacitance report has no rows"
    }
    return $pins
}

# Each buffer among those drivers is made one size stronger; any other
# driver is named in the log and left to sign-off's electrical check.
proc strengthen_loaded_drivers {} {
    set edits 0
    dict for {name entry} [loaded_pins] {
        lassign $entry cap limit
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 136 "$name: [format %.4f $cap] pF against [format %.4f $limit] is on a port, left to sign-off"
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [[$inst getMaster] getName]
        set stronger ""
        if {![$inst isDoNotTouch]} {
            set stronger [make_stronger $inst]
        }
        if {$stronger eq ""} {
            utl::warn FLW 137 "$name ($master): [format %.4f $cap] pF against [format %.4f $limit], no stronger buffer to swap in"
            continue
        }
        utl::info FLW 138 "$name: [format %.4f $cap] pF against [format %.4f $limit], [$inst getName] from $master to $stronger"
        incr edits
    }
    return $edits
}

# ------------------------------------------------------------------
# Edits of the clock session
# ------------------------------------------------------------------

# Antenna diodes that no longer sit by any pin of their net: an earlier
# buffer took the gate that the diode was put beside onto a net of its
# own, and the diode's wire alone now loads the old net (bank 1
# B_DOUT[19] carried 69 fF of it). Each such diode moves next to the
# nearest load of its net, where it still protects the net's gates;
# legalisation and routing follow in the route phase.
proc move_stray_diodes {} {
    global diode_reach dbu
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_diode $inst]} {
            continue
        }
        set diode_iterm ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                set diode_iterm $iterm
            }
        }
        if {$diode_iterm eq ""} {
            continue
        }
        set net [$diode_iterm getNet]
        lassign [iterm_xy $diode_iterm] dx dy
        set nearest 1e12
        set nearest_load ""
        set nearest_load_distance 1e12
        foreach iterm [$net getITerms] {
            if {[is_diode [$iterm getInst]]} {
                continue
            }
            lassign [iterm_xy $iterm] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            set nearest [expr {min($nearest, $distance)}]
            if {[$iterm isInputSignal] && $distance < $nearest_load_distance} {
                set nearest_load $iterm
                set nearest_load_distance $distance
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set nearest [expr {min($nearest, abs($x - $dx) + abs($y - $dy))}]
                }
            }
        }
        if {$nearest <= $diode_reach * $dbu} {
            continue
        }
        if {$nearest_load eq ""} {
            utl::warn FLW 111 "[$inst getName] on [$net getName] sits [format %.0f [um $nearest]] um from its net's pins, which has no load to move it to"
            continue
        }
        set box [[$nearest_load getInst] getBBox]
        $inst setLocation [$box xMax] [$box yMin]
        $inst setPlacementStatus PLACED
        note_inst [$inst getName]
        utl::info FLW 131 "[$inst getName] on [$net getName] moved next to [[$nearest_load getInst] getName], [format %.0f [um $nearest]] um from the net's nearest pin before"
        incr moved
    }
    return $moved
}

# Nets with a register clock pin over the slew goal, and nets whose
# slow edge reaches the input of a clock buffer or delay cell (that edge
# slows every leaf behind it); the second kind only where a buffer
# drives it, since the hub's own cells are fixed.
proc slow_clock_nets {} {
    global clock_slew_goal
    set nets {}
    foreach pin [all_registers -clock_pins] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_slew_goal} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set nets [$net getName] $net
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
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# A clock driver whose pins are over the slew goal: a buffer is made one
# size stronger, any other driver gets a strong buffer next to it for
# all its loads; repeated while pins stay over the goal.
proc strengthen_clock_drivers {} {
    global drive_ladder group_cell
    set edits 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set nets [slow_clock_nets]
        set changed 0
        dict for {name net} $nets {
            set driver [net_driver $net]
            if {$driver eq "" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]} {
                utl::warn FLW 112 "$name: clock pins over the slew goal on a fixed or undriven net are left to the report"
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set step [lsearch $drive_ladder $master]
            if {$step >= 0} {
                set stronger [make_stronger $inst]
                if {$stronger eq ""} {
                    utl::warn FLW 113 "$name: clock pins over the slew goal behind the strongest buffer"
                    continue
                }
                utl::info FLW 114 "$name: [$inst getName] from $master to $stronger"
            } else {
                set loads [net_loads $net]
                insert_cell [lmap iterm $loads {iterm_pin $iterm}] $group_cell [inst_xy $inst] trim_drive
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
            set name [insert_cell [iterm_pin $driver_input] $cell [inst_xy [$driver getInst]] trim_lift]
            lappend lifts [list $name $lift $names]
            utl::info FLW 118 "$net_name: $cell in front of [[$driver getInst] getName] for [llength $names] leaves, need [format %.3f $want], lift [format %.3f $lift]"
            continue
        }
        # Part of the net: a strong buffer by each group of the early
        # leaves, with the lift in front of it
        foreach group [place_groups $iterms] {
            set group_names [lmap iterm $group {get_full_name [iterm_pin $iterm]}]
            set name [insert_cell [lmap iterm $group {iterm_pin $iterm}] $group_cell [centroid $group] trim_group]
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
        if {[string match trim_group_* $cell]} {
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
            insert_cell [iterm_pin $input] $dly [inst_xy $inst] trim_lift
            utl::info FLW 120 "$cell: $dly in front for [format %.3f $miss] ns more"
        } else {
            set target [expr {[menu_delay $master] + $miss}]
            set better [menu_cell $target]
            if {$better eq $master} {
                continue
            }
            replace_cell $cell $better
            utl::info FLW 121 "$cell: from $master to $better (lift [format %.3f $gained] for [format %.3f $want])"
        }
        incr adjusted
    }
    return $adjusted
}

# ------------------------------------------------------------------
# Stage: one session a phase
# ------------------------------------------------------------------

set report $reports_dir/trim.rpt

proc run_phase {phase round in out spef} {
    global reports_dir
    exec env TRIM_PHASE=$phase TRIM_ROUND=$round TRIM_IN=$in TRIM_OUT=$out \
        TRIM_SPEF=$reports_dir/$spef TRIM_AFTER=trim_after_$round \
        openroad -threads $::env(FLOW_THREADS) -no_init -exit [file normalize [info script]] \
        > $reports_dir/trim_${phase}_$round.log 2>@1
}

if {![info exists ::env(TRIM_PHASE)]} {
    file delete -force $report
    set out $::env(STAGE_OUT)
    set in  $::env(STAGE_IN)
    set spef trim_before
    extract_to $in $spef
    for {set round 1} {$round <= $trim_rounds} {incr round} {
        run_phase clock $round $in $out.clock $spef
        if {$round > 1 && [read_lines $out.clock.insts] eq {}} {
            set summary [open $report a]
            puts $summary "round $round: the clock session made no edit; the round's routing is left out"
            close $summary
            break
        }
        run_phase route  $round $out.clock $out.route $spef
        run_phase report $round $out.route $out.report trim_after_$round
        file rename -force $out.route $out.round
        set in   $out.round
        set spef trim_after_$round
        if {[read_lines $out.report.missed] eq {}} {
            break
        }
    }
    file rename -force $in $::env(STAGE_OUT)
    foreach file [glob -nocomplain $out.clock $out.clock.* $out.route.* $out.report* $out.round*] {
        file delete $file
    }
    set channel [open $report]
    puts [read $channel]
    close $channel
    exit 0
}

set phase $::env(TRIM_PHASE)
set round $::env(TRIM_ROUND)
# New cells and nets of each round get names of their own
set ::inserted [expr {($round - 1) * 100000}]
read_db $::env(TRIM_IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The mend stage renamed nets that share a name with an instance; the
# SPEF reader would drop the nodes of any left (STA-1652)
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        utl::error FLW 124 "net [$net getName] shares its name with an instance"
    }
}

if {$phase eq "clock" || $phase eq "report"} {
    # One corner, as sign-off and the own clock report read clocks
    read_timing_views
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    read_spef $::env(TRIM_SPEF)_slow.spef
    set leaves [leaf_pins]
    lassign [crossing_partners $leaves] partners pair_counts
    set times [leaf_times $leaves]
    set state [clock_state $leaves $partners $times]
    set summary [open $report a]
    puts $summary "round $round, $phase: [dict size $leaves] leaves, crossing pairs $pair_counts"
    puts $summary "round $round, $phase, clocks: $state"
    puts $summary [format "round $round, $phase, setup at slow %.3f ns" [worst_setup]]
    utl::info FLW 125 "round $round, $phase, clocks: $state"
    if {$phase eq "report"} {
        set missed [targets_missed $leaves $partners $times]
        set loaded [loaded_pins]
        set over 0
        dict for {name entry} $loaded {
            lassign $entry cap limit
            if {$cap > $limit} {
                lappend missed "$name [format %.4f $cap] pF > [format %.4f $limit]"
            }
        }
        puts $summary "round $round, report: [dict size $loaded] driver pins at or over [expr {round($cap_goal * 100)}]% of their capacitance limit (scan enable free)"
        puts $summary "round $round, report, targets missed: [expr {[llength $missed] ? [join $missed {; }] : {none}}]"
        close $summary
        write_lines $::env(TRIM_OUT).missed $missed
        exit 0
    }

    # The placer's grid is set up by the placement check; without it
    # insert_buffer stops with SIGFPE (Opendp::pointOffMacro). Fill
    # comes out here and goes back in the route phase.
    check_legal trim_${round}_clock_in
    remove_fillers
    set moved [move_stray_diodes]
    set loaded [strengthen_loaded_drivers]
    set strengthened [strengthen_clock_drivers]
    set times [leaf_times $leaves]
    puts $summary "round $round, clock, after $strengthened clock driver edits: [clock_state $leaves $partners $times]"

    set lifted 0
    set adjusted 0
    for {set pass 1} {$pass <= 2} {incr pass} {
        set lifts [lift_leaves $leaves $partners $times]
        incr lifted [llength $lifts]
        if {![llength $lifts]} {
            break
        }
        incr adjusted [adjust_lifts $leaves $lifts $times]
        set times [leaf_times $leaves]
        set state [clock_state $leaves $partners $times]
        puts $summary "round $round, clock, lift pass $pass ([llength $lifts] lifts): $state"
        flush $summary
        utl::info FLW 126 "lift pass $pass, [llength $lifts] lifts: $state"
    }
    set strengthened_after [strengthen_clock_drivers]
    puts $summary "round $round, clock, edits: $moved stray diodes moved, $loaded loaded drivers strengthened, $strengthened clock drivers strengthened,\
 $lifted lifts, $adjusted lift cells adjusted, $strengthened_after drivers strengthened after the lifts"
    puts $summary [format "round $round, clock, setup at slow %.3f ns (new nets without wires)" [worst_setup]]
    close $summary
    write_db $::env(TRIM_OUT).new
    write_lines $::env(TRIM_OUT).insts [dict keys $::changed_insts]
    file rename -force $::env(TRIM_OUT).new $::env(TRIM_OUT)
    exit 0
}

# ------------------------------------------------------------------
# Route phase: both corners
# ------------------------------------------------------------------

read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The supplies are checked after legalisation: a diode that the clock
# phase moved sits off the rows until then.

set changed {}
foreach name [read_lines $::env(TRIM_IN).insts] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}

# The clock phase's cells are legalised first, which also sets up the
# placer's grid (without it insert_buffer stops with SIGFPE), then the
# hold cells.
remove_fillers
set where_before [cell_locations]
legalise_changed $changed
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
read_extraction $::env(TRIM_SPEF)
set summary [open $report a]
puts $summary [format "round $round, route, before: setup %.3f, hold slow %.3f fast %.3f (both corners loaded)" \
    [worst_slack max slow] [worst_slack min slow] [worst_slack min fast]]

set names_before [dict create {*}[concat {*}[lmap inst [$block getInsts] {list [$inst getName] 1}]]]
set fixed 0
if {[worst_slack max slow] < $trim_setup_margin} {
    if {[catch {repair_timing -setup -setup_margin $trim_setup_margin -repair_tns 100 \
                    -max_iterations $eco_setup_iterations -skip_buffer_removal -verbose} message]} {
        utl::warn FLW 127 "repair_timing stopped: $message"
    }
    set fixed 1
}
set mended [mend_hold trim_hold]
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        dict set changed [$inst getName] 1
    }
}
puts $summary "round $round, route, edits: $mended hold cells, setup repair [expr {$fixed ? "run" : "not needed"}]"

legalise_changed $changed
set changed [add_moved_cells $changed $where_before]

# Wires go on every net of a new, resized or moved cell; a moved diode
# is one of them
set touched [clear_changed_nets $changed]
utl::info FLW 128 "[dict size $changed] cells added, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_trim_$round.rpt

lassign [route_changes trim_$round 3] violations antenna_rounds
finish_routing trim_$round
if {$violations != 0} {
    utl::error FLW 130 "the router left $violations violations in the trim"
}
puts $summary "round $round, route: [dict size $changed] cells, [dict size $touched] nets, $violations router violations,\
 $antenna_rounds antenna rounds"
close $summary
write_db $::env(TRIM_OUT).new
extract_to $::env(TRIM_OUT).new $::env(TRIM_AFTER)
file rename -force $::env(TRIM_OUT).new $::env(TRIM_OUT)
