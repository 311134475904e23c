# ------------------------------------------------------------------
# drt.tcl   Detailed routing, antenna repair and fill
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_db $::env(STAGE_IN)

check_legal grt
check_supplies

if {![grt::have_routes]} {
    utl::error FLW 60 "the database holds no global route"
}

set_routing_layers -signal $route_layers -clock $clock_layers

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

proc route {} {
    global reports_dir route_end_iteration
    tee -variable ::route_log [list detailed_route \
        -output_drc $reports_dir/drt_drc.rpt \
        -output_maze $reports_dir/drt_maze.log \
        -droute_end_iter $route_end_iteration -verbose 1]
    set violations -1
    foreach line [split $::route_log "\n"] {
        regexp {Number of violations = (\d+)} $line -> violations
    }
    return $violations
}

set violations [route]

# Diodes where the routed wires still break the antenna rule, and a
# second pass of the router over the nets that they touch
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
    set violations [route]
}

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_legal drt
check_supplies

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_antennas -report_file $reports_dir/drt_antennas.rpt

if {![design_is_routed]} {
    utl::error FLW 61 "the design has unrouted nets"
}

set report [open $reports_dir/drt_summary.rpt w]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna repair rounds" $round]
close $report
tee -file $reports_dir/drt_area.rpt -quiet {report_design_area}
utl::info FLW 62 "detailed routing ends with $violations violations"

write_db $::env(STAGE_OUT)
