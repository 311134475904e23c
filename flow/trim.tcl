# ------------------------------------------------------------------
# trim.tcl   Clock-leaf trim and stray diodes after the mend stage
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edit.tcl

set ::cell_prefix trim

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# An antenna diode farther than this from every other pin of its net
# sits where a later buffer took away the gate it was put beside.
set diode_reach        60.0

set trim_setup_margin  0.0

# A driver whose load reaches this share of its capacitance limit at the
# slow corner is made one size stronger (a rerouted net may gain wire).
set cap_goal           0.97

# Rounds: each reads the previous round's extracted result, so that its
# lifts are judged on routed wires. A round after the first runs only
# while one of the own clock report's targets or a capacitance limit is
# missed, and routes only if its clock session made an edit.
set trim_rounds        2

# ------------------------------------------------------------------
# Capacitance of signal drivers
# ------------------------------------------------------------------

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

# ------------------------------------------------------------------
# Stage: one session a phase
# ------------------------------------------------------------------

set report $reports_dir/trim.rpt

proc run_phase {phase round in out spef} {
    global reports_dir
    run_session $::script $reports_dir/trim_${phase}_$round.log \
        TRIM_PHASE=$phase TRIM_ROUND=$round TRIM_IN=$in TRIM_OUT=$out \
        TRIM_SPEF=$reports_dir/$spef TRIM_AFTER=trim_after_$round
}

set script [file normalize [info script]]
if {![info exists ::env(TRIM_PHASE)]} {
    file delete -force $report
    set out $::env(STAGE_OUT)
    set in  $::env(STAGE_IN)
    set spef trim_before
    set total {}
    extract_to $in $spef
    for {set round 1} {$round <= $trim_rounds} {incr round} {
        run_phase clock $round $in $out.clock $spef
        set total [add_counts $total [read_lines $out.clock.counts]]
        if {$round > 1 && [read_lines $out.clock.insts] eq {}} {
            set summary [open $report a]
            puts $summary "round $round: the clock session made no edit; the round's routing is left out"
            close $summary
            break
        }
        run_phase route  $round $out.clock $out.route $spef
        set total [add_counts $total [read_lines $out.route.counts]]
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
    set summary [open $report a]
    puts $summary "stage: [edit_counts_text $total]"
    close $summary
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
    puts $summary [format "round $round, $phase, setup at slow %.3f ns" [worst_slack max]]
    utl::info FLW 125 "round $round, $phase, clocks: $state"
    if {$phase eq "report"} {
        set missed [targets_missed $leaves $partners $times]
        set loaded [loaded_pins]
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

    # The mend stage balances the clocks on its own extracted wires; the
    # clock edits here run only where its routing left a target missed.
    set missed [targets_missed $leaves $partners $times]
    if {[llength $missed]} {
        puts $summary "round $round, clock, targets missed: [join $missed {; }]"
        balance_clocks $leaves $partners $times $summary "round $round, clock"
    } else {
        puts $summary "round $round, clock: every clock target met, no clock edit"
    }
    puts $summary "round $round, clock, edits: $moved stray diodes moved, $loaded loaded drivers strengthened;\
 [edit_counts_text $::edit_counts]"
    puts $summary [format "round $round, clock, setup at slow %.3f ns (new nets without wires)" [worst_slack max]]
    close $summary
    write_db $::env(TRIM_OUT).new
    write_lines $::env(TRIM_OUT).insts [dict keys $::changed_insts]
    write_lines $::env(TRIM_OUT).counts $::edit_counts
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

set masters [cell_masters]
set fixed 0
if {[worst_slack max slow] < $trim_setup_margin} {
    if {[catch {repair_timing -setup -setup_margin $trim_setup_margin -repair_tns 100 \
                    -max_iterations $eco_setup_iterations -skip_buffer_removal -verbose} message]} {
        utl::warn FLW 127 "repair_timing stopped: $message"
    }
    count_repair repair_timing $masters
    set fixed 1
}
mend_hold hold
set changed [dict merge $changed [changed_cells $masters]]
puts $summary "round $round, route, edits: [edit_counts_text $::edit_counts], setup repair [expr {$fixed ? "run" : "not needed"}]"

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
write_lines $::env(TRIM_OUT).counts $::edit_counts
file rename -force $::env(TRIM_OUT).new $::env(TRIM_OUT)
