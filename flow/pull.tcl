# ------------------------------------------------------------------
# pull.tcl   Late clock leaves and slew misses after trim
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edit.tcl

set ::cell_prefix pull

# A leaf later than its domain's target less pull_margin is late. The
# margin covers the fill: grounded fill put 0.020 ns on clk_h's latest
# leaf, 0.021 on clk_bf's and 0.026 on clk_s's, and 0.06 ns is twice the
# largest, with a little more.
set pull_margin     0.06
set pull_passes     3
set pull_rounds     3

set pull_dir $reports_dir/pull
set report   $reports_dir/pull.rpt

# ------------------------------------------------------------------
# Stage: rounds of clock and route sessions, then the report
# ------------------------------------------------------------------

# Rerouting a round's buffers moves other wires, and one bank input went
# from 0.52 to 0.60 ns of slew that way, so each round reads the previous
# round's extracted result, until a clock session finds nothing to do.
if {![info exists ::env(PULL_PHASE)]} {
    file mkdir $pull_dir
    file delete -force $report $pull_dir/trim.rpt
    set out    $::env(STAGE_OUT)
    set script [file normalize [info script]]
    set in     $::env(STAGE_IN)
    set spef   $reports_dir/pull_before
    extract_to $in pull_before
    set total {}
    for {set round 1} {$round <= $pull_rounds} {incr round} {
        run_session $script $reports_dir/pull_shift_$round.log \
            PULL_PHASE=shift PULL_ROUND=$round PULL_IN=$in PULL_OUT=$out.shift PULL_SPEF=$spef
        run_session $script $reports_dir/pull_clock_$round.log \
            PULL_PHASE=clock PULL_ROUND=$round PULL_IN=$in PULL_OUT=$out.clock PULL_SPEF=$spef \
            PULL_SHIFT=$out.shift
        set total [add_counts $total [read_lines $out.clock.counts]]
        if {[read_lines $out.clock.insts] eq {}} {
            break
        }

        # The trim stage's route phase reads the clock session's list of
        # resized cells from $out.clock.insts. Its rounds 1 and 2 are the
        # trim stage's own, so the numbers, and the names of new cells,
        # go on from 3.
        set trim_round [expr {$round + 2}]
        run_session $::env(FLOW_DIR)/trim.tcl $reports_dir/pull_route_$round.log \
            TRIM_PHASE=route TRIM_ROUND=$trim_round TRIM_IN=$out.clock TRIM_OUT=$out.route \
            TRIM_SPEF=$spef TRIM_AFTER=pull_after_$round REPORTS_DIR=$pull_dir
        set total [add_counts $total [read_lines $out.route.counts]]
        set channel [open $pull_dir/trim.rpt]
        set route_lines [read $channel]
        close $channel
        file delete $pull_dir/trim.rpt
        set summary [open $report a]
        puts -nonewline $summary [string map [list "round $trim_round, route" "round $round, route"] $route_lines]
        close $summary
        file rename -force $out.route $out.round$round
        set in   $out.round$round
        set spef $pull_dir/pull_after_$round
    }
    if {$in eq $::env(STAGE_IN)} {
        # No edit: the trim stage's database goes on unchanged. file copy
        # keeps the source's time stamp, which make would then read as
        # older than trim.odb, so the copy is stamped anew.
        file copy -force $in $out
        file mtime $out [clock seconds]
    } else {
        run_session $script $reports_dir/pull_shift_report.log \
            PULL_PHASE=shift PULL_ROUND=$round PULL_IN=$in PULL_OUT=$out.shift PULL_SPEF=$spef
        run_session $script $reports_dir/pull_report.log \
            PULL_PHASE=report PULL_ROUND=$round PULL_IN=$in PULL_OUT=$out.report PULL_SPEF=$spef
        file rename -force $in $out
    }
    foreach file [glob -nocomplain $out.clock $out.clock.* $out.route.* $out.report* $out.round* $out.shift] {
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

# ------------------------------------------------------------------
# Shift session: hold in the shift mode at fast alone, as sign-off reads it
# ------------------------------------------------------------------

# The edit stages repair hold in the func mode. In the shift mode
# clk_h and clk_s leave the hub's multiplexers from the trunk, without
# the divider's clock-to-output delay, so a capture cycle's paths from
# clk_h registers into clk_bf registers have less hold there. The reset
# rebuild missed by up to 0.037 ns at fast on 39 of them and at one scan
# output. The session lists the misses within route_hold_margin, the
# margin of the repairs on routed wires, and the clock session mends
# them with the func mode's setup in view.
set phase $::env(PULL_PHASE)
set round $::env(PULL_ROUND)
if {$phase eq "shift"} {
    read_db $::env(PULL_IN)
    read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib
    set ::clock_tree_built 1
    read_constraints $::env(PROJECT_DIR)/constraints/shift.sdc
    read_spef $::env(PULL_SPEF)_fast.spef
    set lines {}
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -slack_max $route_hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        lappend lines "[get_full_name [get_property $path endpoint]] $slack"
        set worst [expr {min($worst, $slack)}]
    }
    write_lines $::env(PULL_OUT) $lines
    set summary [open $report a]
    puts $summary [format "round $round, shift: %d endpoints within %.2f ns of hold in the shift mode%s" \
        [llength $lines] $route_hold_margin [expr {[llength $lines] ? [format ", worst %.3f ns" $worst] : ""}]]
    close $summary
    exit 0
}

# ------------------------------------------------------------------
# Clock and report sessions: slow corner alone, as sign-off reads clocks
# ------------------------------------------------------------------

# New cells and nets of each round get names of their own
set ::inserted [expr {($round - 1) * 100000}]
read_db $::env(PULL_IN)
set block [ord::get_db_block]
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(PULL_SPEF)_slow.spef

# Latest leaf of each domain, and the leaves over target less margin
proc late_leaves {leaves} {
    global latest_limit pull_margin
    set late {}
    set latest {}
    dict for {name clock} $leaves {
        set pin [get_pins $name]
        set latency [leaf_latency $pin max]
        if {![dict exists $latest $clock] || $latency > [lindex [dict get $latest $clock] 0]} {
            dict set latest $clock [list $latency $name]
        }
        if {[dict exists $latest_limit $clock] &&
            $latency > [dict get $latest_limit $clock] - $pull_margin} {
            lappend late $pin
        }
    }
    return [list $late $latest]
}

proc latest_text {latest} {
    set parts {}
    dict for {clock entry} $latest {
        lassign $entry worst pin
        lappend parts [format "%s %.3f (%s)" $clock $worst $pin]
    }
    return [join $parts ", "]
}

# Worst slew at the load pins of a net, slow corner
proc load_slew {net} {
    set worst 0.0
    foreach iterm [net_loads $net] {
        set pin [iterm_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# The buffers on a leaf's clock path, up through clock gates and delay
# cells, to the first cell that is neither (the hub's multiplexer)
proc clock_path_buffers {pin} {
    set buffers {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend buffers $inst
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    return $buffers
}

# Pins within a fraction of their slew or capacitance limit, from the
# timer's own check report, worst first in each
proc limit_misses {fraction} {
    tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit value] &&
            $value > $fraction * $limit && $name ni $pins} {
            lappend pins $name
        }
    }
    return $pins
}

set summary [open $report a]
set leaves [leaf_pins]
lassign [late_leaves $leaves] late latest
puts $summary "round $round, $phase: latest leaves at slow, [llength $late] later than target less $pull_margin ns: [latest_text $latest]"
puts $summary [format "round $round, $phase: setup at slow %.3f ns" [worst_slack max]]
# Fill adds up to a tenth to a wire's capacitance, and tipped pins at
# 98% of their limit over it, so pins past 90% count as misses here.
# The fill put two register outputs of the reset rebuild over their
# 0.3 pF limit, so capacitance counts as well as slew.
set slew_fraction 0.9
set slow_slews [limit_misses $slew_fraction]
puts $summary "round $round, $phase: [llength $slow_slews] pins over [expr {round($slew_fraction * 100)}]% of their slew or capacitance limit at slow"

if {$phase eq "report"} {
    close $summary
    exit 0
}

for {set pass 1} {$pass <= $pull_passes && [llength $late]} {incr pass} {
    # One buffer per late path: the one whose loads see the most slew
    set chosen {}
    foreach pin $late {
        set best ""
        set best_slew $clock_slew_goal
        foreach inst [clock_path_buffers $pin] {
            if {[$inst isDoNotTouch] || [lsearch $drive_ladder [[$inst getMaster] getName]] < 0 ||
                [[$inst getMaster] getName] eq [lindex $drive_ladder end]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            set slew [load_slew $net]
            if {$slew > $best_slew} {
                set best $inst
                set best_slew $slew
            }
        }
        if {$best ne ""} {
            dict set chosen [$best getName] [list $best $best_slew]
        }
    }
    if {![dict size $chosen]} {
        puts $summary "round $round, clock, pass $pass: no buffer over the slew goal on the late leaves' paths"
        break
    }
    foreach name [lsort [dict keys $chosen]] {
        lassign [dict get $chosen $name] inst slew
        set master [[$inst getMaster] getName]
        set stronger [make_stronger $inst]
        puts $summary [format "round $round, clock, pass %d: %s from %s to %s (load slew %.3f ns)" $pass $name $master $stronger $slew]
        utl::info FLW 140 "$name from $master to $stronger"
    }
    lassign [late_leaves $leaves] late latest
    puts $summary "round $round, clock, pass $pass: latest leaves at slow, [llength $late] later than target less $pull_margin ns: [latest_text $latest]"
    flush $summary
}
# ------------------------------------------------------------------
# Data slew and capacitance at slow
# ------------------------------------------------------------------

# The mend stage repairs slew with both corners loaded, and left bank
# data inputs over their slow limit (0.595 ns) behind a buf_1 or a delay
# cell at the end of a long wire, and logic nets near the 2.51 ns limit
# that the fill then tipped over. A buffer next to the driver of each
# such net takes every load, diodes too, and the driver then sees only
# the buffer's input.
if {[llength $slow_slews]} {
    check_legal pull_clock_in
    remove_fillers
}
# Nets first, since a buffer moves the loads onto a net of its own
set slew_nets {}
foreach name $slow_slews {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $summary "round $round, slew: $name is a port, left to sign-off"
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $slew_nets [$net getName]]} {
        dict set slew_nets [$net getName] [list $net $pin]
    }
}
dict for {net_name entry} $slew_nets {
    lassign $entry net pin
    set driver [net_driver $net]
    if {$driver eq "" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK" ||
        [llength [get_property $pin clocks]]} {
        puts $summary "round $round, slew: $net_name is a clock, fixed or undriven net, left to sign-off"
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [iterm_pin $iterm]
        }
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set cell [insert_cell $loads sg13g2_buf_4 [iterm_xy $driver] slew]
    puts $summary [format "round $round, slew: %s at %.3f ns, %s next to %s for %d loads" \
        [get_full_name $pin] $slew $cell [[$driver getInst] getName] [llength $loads]]
}

# ------------------------------------------------------------------
# Shift-mode hold
# ------------------------------------------------------------------

# A delay cell goes in front of each pin that the shift session listed,
# sized as the edit stages size theirs, where the func mode's setup at
# slow leaves room for it. A scan output takes a delay gate, never the
# buffer, in front of its port buffer: its budget counts from a register
# that each session picks by its own mean arrival, and sign-off read
# scan_out_o[12] at -0.016 ns where this session read +0.008.
set shift_misses {}
if {[file exists $::env(PULL_SHIFT)]} {
    foreach line [read_lines $::env(PULL_SHIFT)] {
        if {$line ne ""} {
            lassign $line name slack
            dict set shift_misses $name $slack
        }
    }
}
if {[dict size $shift_misses] && ![llength $slow_slews]} {
    check_legal pull_shift_in
    remove_fillers
}
dict for {name slack} $shift_misses {
    set pin  [get_pins -quiet $name]
    set port [expr {$pin eq ""}]
    if {$port} {
        set bterm  [$block findBTerm $name]
        set driver [expr {$bterm eq "NULL" ? "" : [net_driver [$bterm getNet]]}]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            puts $summary "round $round, shift: $name has no port buffer, left to sign-off"
            continue
        }
        set pin [iterm_pin [[$driver getInst] findITerm A]]
    }
    set need  [expr {2.0 * ($route_hold_margin - $slack)}]
    set setup [get_property $pin slack_max]
    set cell  ""
    foreach entry [lsort -real -index 1 $delay_cells] {
        lassign $entry master delay
        if {$delay >= $need && $setup > $delay + 0.2 && !($port && ![string match sg13g2_dlygate* $master])} {
            set cell $master
            break
        }
    }
    if {$cell eq ""} {
        puts $summary [format "round $round, shift: no delay cell fits %s (hold %.3f, func setup %.3f ns)" $name $slack $setup]
        continue
    }
    insert_cell $pin $cell "" shift_hold
    puts $summary [format "round $round, shift: %s at %s (hold %.3f, func setup %.3f ns)" $cell [get_full_name $pin] $slack $setup]
}

# ------------------------------------------------------------------
# Hub buffers on the trunk
# ------------------------------------------------------------------

# An edit stage that resizes a hub buffer on the trunk legalises it away
# from the hub, and the whole trunk is routed again to its new pin. In
# the reset rebuild the mend stage made clk_bf_free_buffer a buf_16,
# 35 um west of its place, and the trunk's slew at the divider flops
# rose from 0.132 to 0.198 ns at slow (167 ps at typical, over sign-off's
# 150). The buffer serves 17 registers, so the tree stage's hub_buffer
# beside the datapath gate is strong enough. The route phase legalises
# it with the other new cells.
set trunk_net [$block findNet clk_bf_trunk]
set gate_bf   [$block findInst u_clock_hub.u_gate_bf.u_cell]
foreach iterm [$trunk_net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* $master] || $master eq $hub_buffer} {
        continue
    }
    set from [lmap value [$inst getLocation] {um $value}]
    swap_cell [$inst getName] $hub_buffer "hub buffers"
    set box    [$gate_bf getBBox]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [$gate_bf getOrient]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus $status
    puts $summary "round $round, clock: [$inst getName] from $master at $from um to $hub_buffer beside [$gate_bf getName]"
}

set left [limit_misses $slew_fraction]
puts $summary [format "round $round, slew: %d pins over %d%% of their limit after the buffers (new nets without wires)%s" \
    [llength $left] [expr {round($slew_fraction * 100)}] [expr {[llength $left] ? ": [join $left {, }]" : ""}]]

puts $summary [format "round $round, clock: %s, setup at slow %.3f ns (wires as before)" [edit_counts_text $::edit_counts] [worst_slack max]]
close $summary
write_db $::env(PULL_OUT).new
write_lines $::env(PULL_OUT).insts [dict keys $::changed_insts]
write_lines $::env(PULL_OUT).counts $::edit_counts
file rename -force $::env(PULL_OUT).new $::env(PULL_OUT)
exit 0
