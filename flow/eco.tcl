# ------------------------------------------------------------------
# eco.tcl   Timing repair on the routed database
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edit.tcl

read_db $::env(STAGE_IN)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)

check_legal drt
check_supplies

source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The incremental router needs the global routes. A database that was
# saved without them is routed globally again, which leaves its wires.
remove_fillers
if {![grt::have_routes]} {
    global_route -congestion_iterations 50 -allow_congestion
}
global_route -start_incremental

# The routed wires are extracted with the platform's rules, with the
# slow and fast corners' capacitance spread as sign-off takes it. Global
# route estimates are not used here: after an earlier ECO they read clk_h
# 0.8 ns worse than before it on nets that detailed routing had already
# fixed, so they cannot judge a repair on a routed database.
#
# The global routes are estimated first, so that the nets that repair
# changes are estimated again from their routes; without it the repair
# fell back to wire-load models (EST-0027) and ended at -0.78 ns where the
# extraction after the ECO read clk_bf -1.20 and clk_h -2.37 ns. The
# extracted values then replace the estimate on every net.
estimate_parasitics -global_routing
extract_to $::env(STAGE_IN) eco_before
read_extraction $reports_dir/eco_before
utl::info FLW 80 "parasitics extracted from the routed wires"

report_slack_by_clock $reports_dir/eco_before.rpt

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

set cells_before [cell_masters]
set where_before [cell_locations]
set nets_before  [net_pins]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# A little setup margin, since rerouting moves the repaired paths
set eco_setup_margin 0.05

set_dont_touch [get_nets clk_bf_trunk]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $eco_setup_iterations -verbose
repair_timing -hold -hold_margin $route_hold_margin

set mended [mend_hold hold_mend 0]
utl::info FLW 88 "$mended hold misses mended by delay cells"

set changed [changed_cells $cells_before]
utl::info FLW 81 "[dict size $changed] cells added or resized"
legalise_changed $changed

# Wires go on every net whose pins changed or moved. The router keeps
# the rest as they are.
set changed [add_moved_cells $changed $where_before]
set touched [clear_changed_nets $changed $nets_before]
utl::info FLW 82 "[dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt

# ------------------------------------------------------------------
# Detailed routing, fill and supplies
# ------------------------------------------------------------------

set violations 0
set round 0
if {[dict size $touched]} {
    lassign [route_changes eco 2] violations round
}
finish_routing eco

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set report [open $reports_dir/eco_route.rpt w]
puts $report [format "%-28s %10d" "cells added, resized or moved" [dict size $changed]]
puts $report [format "%-28s %10d" "nets routed again" [dict size $touched]]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna repair rounds" $round]
close $report
utl::info FLW 84 "ECO ends with $violations router violations"

# Slack on the wires as the ECO left them, extracted in a session of
# their own from the database written here. The stage's database takes
# its name only once that report stands.
write_db $::env(STAGE_OUT).new
extract_to $::env(STAGE_OUT).new eco_after
read_extraction $reports_dir/eco_after
report_slack_by_clock $reports_dir/eco_summary.rpt
file rename -force $::env(STAGE_OUT).new $::env(STAGE_OUT)
