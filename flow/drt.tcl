# ------------------------------------------------------------------
# drt.tcl   Detailed routing, antenna repair and fill
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edit.tcl

read_db $::env(STAGE_IN)

check_legal grt
check_supplies

if {![grt::have_routes]} {
    utl::error FLW 60 "the database holds no global route"
}

set_routing_layers -signal $route_layers -clock $clock_layers

# ------------------------------------------------------------------
# Detailed routing, fill and supplies
# ------------------------------------------------------------------

# Up to two antenna rounds: diodes where the routed wires still break
# the rule, and a second pass of the router over the nets they touch
lassign [route_changes drt 2 -output_maze $reports_dir/drt_maze.log] violations round
finish_routing drt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set report [open $reports_dir/drt_summary.rpt w]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna repair rounds" $round]
close $report
tee -file $reports_dir/drt_area.rpt -quiet {report_design_area}
utl::info FLW 62 "detailed routing ends with $violations violations"

write_db $::env(STAGE_OUT)
