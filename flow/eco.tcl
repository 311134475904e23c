# ------------------------------------------------------------------
# eco.tcl   Timing repair on the routed database
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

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
# fixed, so they cannot judge a repair on a routed database. Extraction
# runs in a session of its own (extract.tcl), since it reorders the wires
# that the router must read again.
proc extract_to {odb name} {
    global reports_dir
    exec env EXTRACT_IN=$odb EXTRACT_OUT=$reports_dir/$name \
        openroad -threads $::env(FLOW_THREADS) -no_init -exit $::env(FLOW_DIR)/extract.tcl \
        > $reports_dir/$name.log 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $reports_dir/${name}_$corner.spef
    }
}
# The global routes are estimated first, so that the nets that repair
# changes are estimated again from their routes; without it the repair
# fell back to wire-load models (EST-0027) and ended at -0.78 ns where the
# extraction after the ECO read clk_bf -1.20 and clk_h -2.37 ns. The
# extracted values then replace the estimate on every net.
estimate_parasitics -global_routing
extract_to $::env(STAGE_IN) eco_before
utl::info FLW 80 "parasitics extracted from the routed wires"

report_slack_by_clock $reports_dir/eco_before.rpt

# ------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------

# Cells by master and nets by their pins, so that the cells and nets
# that the repair touches can be found afterwards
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

# Hold mending
# The hold repair can leave single endpoints (RSZ-0064), as it did at a
# bank address pin that shares its register with other loads. Each one
# left within hold_margin gets a delay cell in front of that pin alone,
# the smallest whose slow delay is twice the shortfall (fast delays are
# about half), and only where setup can spare the delay.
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
        utl::warn FLW 86 "no delay cell fits the hold miss at $name (hold [format %.3f $slack], setup [format %.3f $setup] ns)"
        continue
    }
    insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name hold_mend -net_name hold_mend_net
    utl::info FLW 87 "$cell at $name (hold [format %.3f $slack], setup [format %.3f $setup] ns)"
    incr mended
}
utl::info FLW 88 "$mended hold misses mended by delay cells"

# Cells that the repair neither added nor resized are locked, so that
# legalisation moves only the new and resized ones.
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
utl::info FLW 81 "[llength $changed] cells added or resized"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires go on every net whose pins changed or moved. The router keeps
# the rest as they are.
set touched {}
set nets_after [net_pins]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
# Cells that legalisation moved count too, resized or not
set where_after [cell_locations]
dict for {name where} $where_after {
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
utl::info FLW 82 "[dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

proc route {} {
    global reports_dir route_end_iteration
    tee -variable ::route_log [list detailed_route \
        -output_drc $reports_dir/eco_drc.rpt \
        -droute_end_iter $route_end_iteration -verbose 1]
    set violations -1
    foreach line [split $::route_log "\n"] {
        regexp {Number of violations = (\d+)} $line -> violations
    }
    return $violations
}

set violations 0
set round 0
if {[dict size $touched]} {
    set violations [route]
    for {} {$round < 2 && [check_antennas]} {incr round} {
        repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
        set violations [route]
    }
}

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_legal eco
check_supplies
check_antennas -report_file $reports_dir/eco_antennas.rpt

if {![design_is_routed]} {
    utl::error FLW 83 "the design has unrouted nets"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------


set report [open $reports_dir/eco_route.rpt w]
puts $report [format "%-28s %10d" "cells added, resized or moved" [llength $changed]]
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
report_slack_by_clock $reports_dir/eco_summary.rpt
file rename -force $::env(STAGE_OUT).new $::env(STAGE_OUT)
