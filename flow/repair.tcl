# ------------------------------------------------------------------
# repair.tcl   Setup and hold repair at one corner
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set stage   $::env(REPAIR_STAGE)
set corner  $::env(REPAIR_CORNER)
set steps   $::env(REPAIR_STEPS)
set session $::env(REPAIR_SESSION)

read_db $::env(REPAIR_IN)

# Sign-off reads one corner a session. With both corners in one
# session, a divided clock takes the slow corner's latency up to its
# divider at the fast corner too, and the repair chased hold misses of
# up to 0.5 ns on the clk_bf and clk_h crossings that sign-off never sees.
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view bank_view
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/$cell_view.lib
read_liberty -corner $corner $sram_dir/lib/${bank_master}_$bank_view.lib
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {$stage eq "cts"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layers $clock_rc_layers
    set parasitics  -placement
    set setup_limit $setup_iterations
    set margin      $hold_margin
} else {
    set_routing_layers -signal $route_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set parasitics  -global_routing
    set setup_limit $route_iterations
    set margin      $route_hold_margin
}
estimate_parasitics $parasitics

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Slack by clock
# ------------------------------------------------------------------

# Worst setup and hold slack of the paths that each clock captures
proc slack_by_clock {file} {
    global corner
    set report [open $file w]
    puts $report [format "%-10s %-6s %12s %12s" clock corner "setup (ns)" "hold (ns)"]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set slacks {}
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -to [get_clocks $clock]] 0]
            lappend slacks [expr {$path in {"" NULL} ? "--" : [format %.3f [get_property $path slack]]}]
        }
        puts $report [format "%-10s %-6s %12s %12s" $clock $corner {*}$slacks]
    }
    close $report
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Cells that are not in the given name list, and their area
proc new_cells {names} {
    global dbu
    set count 0
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names [$inst getName]]} {
            set master [$inst getMaster]
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return [list $count $area]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
if {"hold" in $steps} {
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        > $reports_dir/${stage}_hold_before_repair_${corner}_$session.rpt
}

set_dont_touch [get_nets clk_bf_trunk]
if {$stage eq "grt" && $steps ne "report"} {
    global_route -start_incremental
}

# Setup repair is held to a bounded number of moves, so that a miss that
# belongs to the RTL or the constraints does not spread buffers over
# every endpoint.
set setup_cells {0 0.0}
if {"setup" in $steps} {
    set names [instance_names]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 0 \
        -max_iterations $setup_limit -verbose
    set setup_cells [new_cells $names]
}

set hold_cells {0 0.0}
if {"hold" in $steps} {
    set names [instance_names]
    repair_timing -hold -hold_margin $margin -verbose
    set hold_cells [new_cells $names]
}

if {$steps ne "report"} {
    detailed_placement
    if {$stage eq "grt"} {
        global_route -end_incremental -congestion_report_file $reports_dir/congestion_${corner}_$session.rpt
    }
    global_connect
    check_legal ${stage}_${corner}_$session
    check_supplies
    estimate_parasitics $parasitics
}

set setup_after [worst_slack -max]
set hold_after  [worst_slack -min]
set line [format "%-4s %-5s %d  %-11s setup %7.3f -> %7.3f ns  hold %7.3f -> %7.3f ns  setup cells %4d (%8.1f um2)  hold cells %5d (%9.1f um2)" \
    $stage $corner $session [join $steps +] $setup_before $setup_after $hold_before $hold_after \
    {*}$setup_cells {*}$hold_cells]
set report [open $reports_dir/${stage}_repair.rpt a]
puts $report $line
close $report
utl::info FLW 52 $line

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports_dir/${stage}_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports_dir/${stage}_hold_$corner.rpt

# Coincident edges between clk_bf and the divided clocks
file delete $reports_dir/${stage}_crossings_$corner.rpt
foreach {from to} {clk_bf clk_h clk_h clk_bf clk_bf clk_s clk_s clk_bf} {
    report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
        -format full_clock_expanded >> $reports_dir/${stage}_crossings_$corner.rpt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${stage}_drv_$corner.rpt
slack_by_clock $reports_dir/${stage}_summary_$corner.rpt
tee -file $reports_dir/${stage}_area.rpt -quiet {report_design_area}

if {$steps ne "report"} {
    write_db $::env(REPAIR_OUT)
}
