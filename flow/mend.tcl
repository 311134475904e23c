# ------------------------------------------------------------------
# mend.tcl   Named repairs on the routed database, in rounds
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edit.tcl

set ::cell_prefix mend

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set mend_rounds        2
set mend_setup_margin  0.05

# Data nets
set max_fanout         8
set split_size         7
set split_cell         sg13g2_buf_4
set net_cell           sg13g2_buf_8
set electrical_margin  10

set report $reports_dir/mend_rounds.rpt

# ------------------------------------------------------------------
# Data nets
# ------------------------------------------------------------------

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
            insert_cell [lmap iterm $group {iterm_pin $iterm}] $split_cell [centroid $group] fanout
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
        insert_cell [lmap iterm $loads {iterm_pin $iterm}] $net_cell [iterm_xy $driver] drive
        utl::info FLW 95 "$name: $net_cell next to [[$driver getInst] getName] for [llength $loads] loads"
        incr buffered
    }
    return $buffered
}

# ------------------------------------------------------------------
# Stage: three sessions a round
# ------------------------------------------------------------------

# Clock leaves are judged with the slow corner alone, as sign-off reads
# clocks: with both corners in one session a divided clock's early
# arrival at slow takes the fast corner's latency up to its divider, and
# its leaves read about 0.25 ns early against the clk_bf leaves. The
# data repairs and the hold cells need both corners.
proc run_phase {phase round in out spef} {
    global reports_dir
    run_session $::script $reports_dir/mend_${phase}_$round.log \
        MEND_PHASE=$phase MEND_ROUND=$round MEND_IN=$in MEND_OUT=$out MEND_SPEF=$spef
}

set script [file normalize [info script]]
if {![info exists ::env(MEND_PHASE)]} {
    file delete -force $report
    set in   $::env(STAGE_IN)
    set out  $::env(STAGE_OUT)
    set spef ""
    set total {}
    for {set round 1} {$round <= $mend_rounds} {incr round} {
        run_phase clock  $round $in $out.clock $spef
        if {$round == 1} {
            set spef $reports_dir/mend_1_before
        }
        run_phase repair $round $out.clock $out.repair $spef
        run_phase report $round $out.repair $out.report $reports_dir/mend_${round}_after
        foreach session {clock repair} {
            set total [add_counts $total [read_lines $out.$session.counts]]
        }
        file rename -force $out.repair $out.round
        set in   $out.round
        set spef $reports_dir/mend_${round}_after
        if {[lindex [read_lines $out.repair.touched] 0] == 0} {
            break
        }
    }
    file rename -force $in $::env(STAGE_OUT)
    foreach file [glob -nocomplain $out.clock $out.clock.* $out.repair.* $out.report* $out.round*] {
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

set phase $::env(MEND_PHASE)
set round $::env(MEND_ROUND)
set ::inserted [expr {($round - 1) * 100000 + ($phase eq "repair" ? 50000 : 0)}]
read_db $::env(MEND_IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set summary [open $report a]

# ------------------------------------------------------------------
# Clock and report sessions: slow corner alone
# ------------------------------------------------------------------

if {$phase eq "clock" || $phase eq "report"} {
    read_timing_views
    set ::clock_tree_built 1
    read_constraints $::env(SDC)

    # The first round extracts its input once the nets that share a name
    # with an instance are renamed (rename_nets_apart).
    set spef $::env(MEND_SPEF)
    if {$spef eq ""} {
        set renamed [rename_nets_apart]
        puts $summary "round $round, clock: $renamed nets renamed apart from instances"
        set spef $reports_dir/mend_${round}_before
        write_db $::env(MEND_OUT).input
        extract_to $::env(MEND_OUT).input mend_${round}_before
        file delete $::env(MEND_OUT).input
    }
    read_spef ${spef}_slow.spef

    set leaves [leaf_pins]
    lassign [crossing_partners $leaves] partners pair_counts
    set times [leaf_times $leaves]
    set limits [limit_violations]
    puts $summary "round $round, $phase, clocks: [clock_state $leaves $partners $times]"
    puts $summary [format "round $round, $phase, at slow: setup %.3f, hold %.3f, slew %d, capacitance %d, fanout %d pins" \
        [worst_slack max] [worst_slack min] [llength [dict get $limits slew]] \
        [llength [dict get $limits capacitance]] [llength [dict get $limits fanout]]]
    if {$phase eq "report"} {
        set missed [targets_missed $leaves $partners $times]
        puts $summary "round $round, report, clock targets missed: [expr {[llength $missed] ? [join $missed {; }] : {none}}]"
        close $summary
        exit 0
    }

    # The placement check sets up the placer's grid, without which
    # insert_buffer stops with SIGFPE. Fill comes out here and goes back
    # in the repair session.
    check_legal mend_${round}_clock_in
    remove_fillers
    balance_clocks $leaves $partners $times $summary "round $round, clock"
    puts $summary "round $round, clock, edits: [edit_counts_text $::edit_counts]"
    puts $summary [format "round $round, clock, setup at slow %.3f ns (new nets without wires)" [worst_slack max]]
    close $summary
    write_db $::env(MEND_OUT).new
    write_lines $::env(MEND_OUT).insts [dict keys $::changed_insts]
    write_lines $::env(MEND_OUT).counts $::edit_counts
    file rename -force $::env(MEND_OUT).new $::env(MEND_OUT)
    exit 0
}

# ------------------------------------------------------------------
# Repair session: both corners
# ------------------------------------------------------------------

read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The clock session's cells are legalised first, which also sets up the
# placer's grid for insert_buffer.
set changed {}
foreach name [read_lines $::env(MEND_IN).insts] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
remove_fillers
set where_before [cell_locations]
legalise_changed $changed
if {![grt::have_routes]} {
    global_route -congestion_iterations 50 -allow_congestion
}
global_route -start_incremental
estimate_parasitics -global_routing
read_extraction $::env(MEND_SPEF)
puts $summary [format "round $round, repair, before: setup %.3f, hold slow %.3f fast %.3f (both corners loaded)" \
    [worst_slack max slow] [worst_slack min slow] [worst_slack min fast]]

set cells_before [cell_masters]
set nets_before  [net_pins]

# Fanout: split until no net is over the limit
for {set pass 0} {$pass < 4 && [split_fanout]} {incr pass} {
}

# The clock session's edits leave the global routes of the nets they
# change out of date, and the repair can then fail to build a net's tree
# from them (RSZ-0074). Such a failure ends that repair, and what it
# leaves is taken by the named edits after it.
set masters [cell_masters]
if {[catch {repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin} message]} {
    utl::warn FLW 108 "repair_design stopped: $message"
}
count_repair repair_design $masters
buffer_limit_nets

# Buffer removal would undo the edits above
set masters [cell_masters]
if {[catch {repair_timing -setup -setup_margin $mend_setup_margin -repair_tns 100 \
                -max_iterations $eco_setup_iterations -skip_buffer_removal -verbose} message]} {
    utl::warn FLW 109 "repair_timing stopped: $message"
}
count_repair repair_timing $masters
mend_hold hold
puts $summary "round $round, repair, edits: [edit_counts_text $::edit_counts]"
flush $summary

set changed [dict merge $changed [changed_cells $cells_before]]
legalise_changed $changed
set changed [add_moved_cells $changed $where_before]
set touched [clear_changed_nets $changed $nets_before]
utl::info FLW 101 "round $round: [dict size $changed] cells added, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_mend_$round.rpt

set violations 0
set antenna_rounds 0
if {[dict size $touched]} {
    lassign [route_changes mend_$round 2] violations antenna_rounds
}
finish_routing mend_$round
if {$violations != 0} {
    utl::error FLW 104 "the router left $violations violations in round $round"
}
puts $summary "round $round, repair, routing: [dict size $changed] cells, [dict size $touched] nets,\
 $violations router violations, $antenna_rounds antenna rounds"

# The round's database, and the slack on its extracted wires, which the
# next round reads in place of extracting again
write_db $::env(MEND_OUT).new
extract_to $::env(MEND_OUT).new mend_${round}_after
read_extraction $reports_dir/mend_${round}_after
set limits [limit_violations]
puts $summary [format "round $round, repair, after: setup %.3f, hold slow %.3f fast %.3f (both corners loaded),\
 slew %d, capacitance %d, fanout %d pins" \
    [worst_slack max slow] [worst_slack min slow] [worst_slack min fast] \
    [llength [dict get $limits slew]] [llength [dict get $limits capacitance]] [llength [dict get $limits fanout]]]
close $summary
report_slack_by_clock $reports_dir/mend_summary.rpt
write_lines $::env(MEND_OUT).touched [dict size $touched]
write_lines $::env(MEND_OUT).counts $::edit_counts
file rename -force $::env(MEND_OUT).new $::env(MEND_OUT)
