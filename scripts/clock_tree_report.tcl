# ------------------------------------------------------------------
# clock_tree_report.tcl   Insertion delay and skew at every corner
# ------------------------------------------------------------------

# Run as "ODB=... openroad -no_init -exit scripts/clock_tree_report.tcl".
# A missed target, or a figure that cannot be made, gives a non-zero exit.

set project_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "FAIL  $message"
    puts "clock tree: FAIL"
    exit 1
}

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set corners         {slow typical fast}
set insertion_limit {clk_bf 2.7 clk_h 3.0 clk_s 3.0}
set skew_limit      0.6
set crossing_limit  0.8
set crossing_pairs  {{clk_bf clk_h} {clk_h clk_bf} {clk_bf clk_s} {clk_s clk_bf}}

# Clock-pin slew is held at typical, as sign-off holds the register
# clock pins. The same limit applies to the clock pins of the clock
# gates and of the banks, which sign-off does not read.
set slew_limit  0.150
set slew_corner typical

# A built tree drives its leaves from buffers with a few dozen loads
# each. A net with more leaves than this comes from a database without
# a clock tree.
set leaf_fanout_max 100

set work_dir [file normalize [setting WORK $project_dir/build/clock_tree]]
file mkdir $work_dir

# ------------------------------------------------------------------
# Corner sessions
# ------------------------------------------------------------------

if {[setting CORNER ""] eq ""} {
    if {[setting ODB ""] eq "" || ![file readable $::env(ODB)]} {
        stop "ODB names no readable database: '[setting ODB ""]'"
    }
    set faults 0
    set tables {}
    foreach corner $corners {
        set result $work_dir/$corner.result
        set log    $work_dir/$corner.log
        file delete -force $result
        set ::env(CORNER) $corner
        set ::env(RESULT) $result
        set status [catch {exec openroad -no_init -exit [info script] > $log 2>@1} message]
        unset ::env(CORNER)
        if {![file readable $result]} {
            set channel [open $log]
            set causes [regexp -all -inline -line {^.*(?:FAIL|ERROR|Error).*$} [read $channel]]
            close $channel
            puts "FAIL  corner $corner gave no result, see $log"
            foreach line [lrange $causes end-4 end] {
                puts "        $line"
            }
            incr faults
            # The same database has no tree at the other corners either
            if {[string match "*no clock tree*" $causes]} {
                break
            }
            continue
        }
        set channel [open $result]
        set rows [read $channel]
        close $channel
        lappend tables $corner $rows
        if {$status} {
            incr faults
        }
    }

    if {![llength $tables]} {
        puts "clock tree: FAIL"
        exit 1
    }

    # Joint table
    puts ""
    puts [format "%-8s %-16s %7s %10s %10s %7s %10s %7s  %s" \
        corner leaves count "earliest" "latest" target "skew" limit result]
    puts [string repeat - 95]
    foreach {corner rows} $tables {
        foreach row $rows {
            lassign $row kind name count earliest latest target skew limit verdict
            if {$kind ni {domain crossing group}} {
                continue
            }
            puts [format "%-8s %-16s %7s %10s %10s %7s %10s %7s  %s" \
                $corner $name $count $earliest $latest $target $skew $limit $verdict]
            if {$verdict eq "FAIL"} {
                incr faults
            }
        }
    }

    # Clock-pin slew
    puts ""
    puts [format "%-8s %-16s %7s %10s %7s %6s  %-6s %s" \
        corner "clock pins of" count "worst" limit over result "worst pin"]
    puts [string repeat - 95]
    foreach {corner rows} $tables {
        foreach row $rows {
            lassign $row kind name count worst limit over verdict pin
            if {$kind ne "slew"} {
                continue
            }
            puts [format "%-8s %-16s %7s %10s %7s %6s  %-6s %s" \
                $corner $name $count $worst $limit $over $verdict $pin]
            if {$verdict eq "FAIL"} {
                incr faults
            }
        }
    }

    # Tree cells, which are the same at every corner
    puts ""
    puts [format "%-16s %7s  %s" tree cells "by master"]
    puts [string repeat - 95]
    foreach row [lindex $tables 1] {
        lassign $row kind name count masters
        if {$kind eq "cells"} {
            puts [format "%-16s %7s  %s" $name $count $masters]
        }
    }
    puts ""
    foreach {corner rows} $tables {
        foreach row $rows {
            if {[lindex $row 0] eq "note"} {
                puts "$corner: [lindex $row 1]"
            }
        }
    }
    puts ""
    if {$faults} {
        puts "clock tree: FAIL"
        exit 1
    }
    puts "clock tree: PASS"
    exit 0
}

# ------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------

set corner   $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank     RM_IHPSG13_2P_512x32_c2_bm_bist

# The kit's fast standard-cell view is characterised at -40 C, the
# nearest to the -55 C of the SRAM's fast view.
set views {
    slow    {sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C}
    fast    {sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view bank_view

read_db $::env(ODB)
read_liberty $platform/lib/$cell_view.lib
read_liberty $sram_dir/lib/${bank}_$bank_view.lib

# Port delays play no part here, so the SDC is read with ideal clocks,
# which spares its search for the mean clock arrival.
read_sdc [setting SDC $project_dir/constraints/func.sdc]
set_propagated_clock [all_clocks]

set rows {}
set faults 0

# ------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------

# The divider flops feed the divided roots, which are the sources of
# the generated clocks.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set divider_cells {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        foreach cell [get_fanin -to $source -flat -only_cells -trace_arcs enabled] {
            if {[dict exists $registers [get_full_name $cell]]} {
                dict set divider_cells [get_full_name $cell] 1
            }
        }
    }
}

set leaf_pins {}
set divider_pins {}
set unclocked {}
array set net_leaves {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        continue
    }
    if {[dict exists $divider_cells [get_full_name $cell]]} {
        lappend divider_pins $pin
        continue
    }
    lappend leaf_pins $pin
    incr net_leaves([get_full_name [get_nets -of_objects $pin]])
}

set widest 0
foreach net [array names net_leaves] {
    if {$net_leaves($net) > $widest} {
        set widest $net_leaves($net)
        set widest_net $net
    }
}
if {$widest > $leaf_fanout_max} {
    puts "FAIL  no clock tree: net $widest_net drives $widest leaves (more than $leaf_fanout_max)"
    exit 1
}
if {[llength $unclocked]} {
    lappend rows [list note "[llength $unclocked] leaves not reached by exactly one clock, first [lindex $unclocked 0]"]
    incr faults
}

# ------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------

set spef [setting SPEF_[string toupper $corner] [setting SPEF ""]]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Clock-pin rise arrival less the clock edge that causes it. A leaf
# reached through an odd number of inversions rises after the fall.
proc leaf_latency {pin side} {
    set clock [lindex [get_property $pin clocks] 0]
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    set edge [expr {$rise > $fall ? "fall" : "rise"}]
    return [expr {$rise - [$clock time $edge] * 1e9}]
}

foreach pin $leaf_pins {
    set late  [leaf_latency $pin max]
    set early [leaf_latency $pin min]
    set clock_name [get_name [get_property $pin clocks]]
    dict set leaf $clock_name [get_full_name $pin] [list $late [expr {($late + $early) / 2}] $early]
}

set divider_rows {}
foreach pin $divider_pins {
    lappend divider_rows [list [get_full_name [get_cells -of_objects $pin]] [leaf_latency $pin max]]
}

# ------------------------------------------------------------------
# Insertion delay and skew within each domain
# ------------------------------------------------------------------

foreach clock_name [lsort [dict keys $leaf]] {
    set latest   -1e9
    set earliest  1e9
    set low       1e9
    set high     -1e9
    dict for {pin times} [dict get $leaf $clock_name] {
        lassign $times late middle early
        if {$late > $latest} {
            set latest $late
            set latest_pin $pin
        }
        if {$early < $earliest} {
            set earliest $early
            set earliest_pin $pin
        }
        set low  [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
    }
    set skew [expr {$high - $low}]
    set verdict PASS
    if {[dict exists $insertion_limit $clock_name]} {
        set target [dict get $insertion_limit $clock_name]
        if {$latest > $target} {
            set verdict FAIL
        }
        set target [format %.2f $target]
    } else {
        set target "-"
    }
    if {$skew > $skew_limit} {
        set verdict FAIL
    }
    lappend rows [list domain $clock_name [dict size [dict get $leaf $clock_name]] \
        [format %.3f $earliest] [format %.3f $latest] $target [format %.3f $skew] [format %.2f $skew_limit] $verdict]
    lappend rows [list note "$clock_name latest leaf $latest_pin"]
    lappend rows [list note "$clock_name earliest leaf $earliest_pin"]
}

# ------------------------------------------------------------------
# Skew between leaves that exchange data
# ------------------------------------------------------------------

# Every endpoint of a path from one clock to the other is paired with
# each launching leaf of that clock in its fan-in.
foreach pair $crossing_pairs {
    lassign $pair launch capture
    if {![dict exists $leaf $launch] || ![dict exists $leaf $capture]} {
        lappend rows [list note "no leaves of $launch or $capture"]
        incr faults
        continue
    }
    set launch_leaves  [dict get $leaf $launch]
    set capture_leaves [dict get $leaf $capture]
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set pairs 0
    set worst -1
    foreach path_end $paths {
        set endpoint [$path_end pin]
        set capture_pin ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
            if {[dict exists $capture_leaves [get_full_name $pin]]} {
                set capture_pin [get_full_name $pin]
            }
        }
        if {$capture_pin eq ""} {
            continue
        }
        set capture_time [lindex [dict get $capture_leaves $capture_pin] 1]
        foreach start [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs enabled] {
            set start_name [get_full_name $start]
            if {![dict exists $launch_leaves $start_name]} {
                continue
            }
            incr pairs
            set difference [expr {abs([lindex [dict get $launch_leaves $start_name] 1] - $capture_time)}]
            if {$difference > $worst} {
                set worst $difference
                set worst_pair "$start_name to $capture_pin"
            }
        }
    }
    set name "$launch>$capture"
    if {$pairs == 0} {
        lappend rows [list crossing $name 0 - - - - [format %.2f $crossing_limit] FAIL]
        lappend rows [list note "$name: no exchanging leaves found"]
        incr faults
        continue
    }
    set verdict [expr {$worst > $crossing_limit ? "FAIL" : "PASS"}]
    lappend rows [list crossing $name $pairs - - - [format %.3f $worst] [format %.2f $crossing_limit] $verdict]
    lappend rows [list note "$name worst pair $worst_pair"]
}

# ------------------------------------------------------------------
# Clock-generation group
# ------------------------------------------------------------------

# The divider flops sit at the trunk end ahead of the clk_bf leaves and
# drive only the divided roots, so they are reported apart and left out
# of the clk_bf figures (Mures-RBF Specification, section 3.1).
if {![llength $divider_rows]} {
    lappend rows [list note "no divider flops found in the fan-in of the generated clocks"]
    incr faults
}
set latest -1e9
foreach row $divider_rows {
    lassign $row name late
    set latest [expr {max($latest, $late)}]
    lappend rows [list note [format "clock generation: %s at %.3f ns" $name $late]]
}
if {[llength $divider_rows]} {
    lappend rows [list group "clock generation" [llength $divider_rows] - [format %.3f $latest] - - - apart]
    lappend rows [list note "clock generation: divider flops at the trunk end drive only the divided roots,\
 so they are left out of the clk_bf figures"]
}

# ------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------

# The late slew, the larger of rise and fall, at the clock pins of the
# registers (divider flops included), of the clock gates and of the banks
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter is_clock_gate *] \
    -filter "lib_pin_name == CLK"]
set pin_kinds [dict create registers {} "clock gates" $gate_pins banks {}]
foreach pin [concat $leaf_pins $divider_pins] {
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $bank ? "banks" : "registers"}]
    dict lappend pin_kinds $kind $pin
}
foreach kind {registers "clock gates" banks} {
    set pins [dict get $pin_kinds $kind]
    if {![llength $pins]} {
        lappend rows [list slew $kind 0 - - - FAIL -]
        lappend rows [list note "no clock pins of $kind found"]
        incr faults
        continue
    }
    set worst -1
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            incr over
        }
    }
    if {$corner eq $slew_corner} {
        set verdict [expr {$over ? "FAIL" : "PASS"}]
        lappend rows [list slew $kind [llength $pins] [format %.3f $worst] [format %.3f $slew_limit] $over $verdict $worst_pin]
        if {$over} {
            incr faults
        }
    } else {
        lappend rows [list slew $kind [llength $pins] [format %.3f $worst] - - info $worst_pin]
    }
}

# ------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------

# The divider flops form a group of their own
source [file join $project_dir scripts clock_cells.tcl]
set tree_cells {}
foreach name [dict keys $divider_cells] {
    dict lappend tree_cells "clock generation" [get_property [get_cells $name] ref_name]
}
foreach item [clock_tree_cells [concat $leaf_pins $divider_pins $gate_pins]] {
    lassign $item name clocks master
    dict lappend tree_cells $clocks $master
}
foreach tree [lsort [dict keys $tree_cells]] {
    set masters {}
    foreach master [dict get $tree_cells $tree] {
        dict incr masters $master
    }
    set text {}
    foreach master [lsort [dict keys $masters]] {
        lappend text "[string map {sg13g2_ {}} $master] [dict get $masters $master]"
    }
    lappend rows [list cells $tree [llength [dict get $tree_cells $tree]] [join $text ", "]]
}

lappend rows [list note "parasitics $parasitics; latest is the late arrival with derates, skew uses the mean of early and late"]
lappend rows [list note "clock-pin slew is the late slew, the larger of rise and fall, held to [format %.3f $slew_limit] ns at $slew_corner"]

set channel [open $::env(RESULT) w]
puts $channel $rows
close $channel
exit [expr {$faults ? 1 : 0}]
