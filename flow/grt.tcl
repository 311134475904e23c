# ------------------------------------------------------------------
# grt.tcl   Antenna cells, global routing and its timing
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_db $::env(STAGE_IN)

# The slow corner alone, as sign-off reads it. The fast corner's hold is
# repaired in a session of its own below, because with both corners in
# one session a divided clock takes the slow latency up to its divider
# at the fast corner too.
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(SDC)

check_legal cts
check_supplies

source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Antenna cells at the banks
# ------------------------------------------------------------------

# The bank abstracts carry no antenna values, so the router can't see a
# long wire into a bank input or out of a bank output. Every such net
# gets a diode beside the bank pin or beside each gate that the bank
# drives. The diodes sit just outside the halo and are legalised below.
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set halo           [expr {round($bank_halo * $dbu)}]
set diodes         0

proc add_diode {net x y} {
    global antenna_master diodes block
    set inst [odb::dbInst_create $block $antenna_master "bank_antenna_$diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
}

foreach bank [bank_instances] {
    set box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            if {[$bank getOrient] eq "R0"} {
                set y [expr {[$box yMin] - $halo - 4 * round($row_height * $dbu)}]
            } else {
                set y [expr {[$box yMax] + $halo + 3 * round($row_height * $dbu)}]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $bank} {
                    set load_box [[$load getInst] getBBox]
                    add_diode $net [$load_box xMax] [$load_box yMin]
                }
            }
        }
    }
}
utl::info FLW 50 "$diodes antenna cells at the bank pins"

global_connect
detailed_placement
check_legal antenna
check_supplies

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# Congestion is allowed here so that the report and database are kept,
# and the stage then stops on any overflow.
pin_access
tee -variable ::route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports_dir/congestion.rpt]

# The last column of the congestion table's total row is the overflow
set overflow -1
foreach line [split $::route_log "\n"] {
    regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow
}
if {$overflow != 0} {
    write_db [file rootname $::env(STAGE_OUT)]_failed.odb
    utl::error FLW 51 "global routing ends with an overflow of $overflow, see congestion.rpt"
}

# ------------------------------------------------------------------
# Repair at slow
# ------------------------------------------------------------------

# Hold that the tree stage met can fail again once the wires are known,
# so it is repaired on the global routes, and the nets that change are
# routed again incrementally. Wires that the router lengthened come
# first: a single-strength gate on a 0.18 pF detour took 1.4 ns and gave
# clk_bf its worst path. Setup is repaired in this session, where the
# router holds every route. Repaired in a session that read the routes
# back from the database, it read +0.013 ns there and -0.445 ns once the
# result was read again.
estimate_parasitics -global_routing
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

set_dont_touch [get_nets clk_bf_trunk]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 \
    -max_iterations $route_iterations -verbose
set names {}
foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
}
repair_timing -hold -hold_margin $route_hold_margin -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_hold_repair.rpt

global_connect
check_legal hold_repair
check_supplies

# Hold cells of this session, for the repair report
set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_count
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
global_connect
check_legal antenna_repair
check_supplies
check_antennas -report_file $reports_dir/grt_antennas.rpt

# ------------------------------------------------------------------
# Clock tree on the routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
set line [format "%-4s %-5s %d  %-11s setup %7.3f -> %7.3f ns  hold %7.3f -> %7.3f ns  setup cells    - (       - um2)  hold cells %5d (%9.1f um2)" \
    grt slow 1 setup+hold $setup_before [worst_slack -max] $hold_before [worst_slack -min] $hold_count $hold_area]
set report [open $reports_dir/grt_repair.rpt w]
puts $report $line
close $report

proc report_tree {} {
    report_clock_latency -include_internal_latency
    report_clock_skew -setup
    report_clock_skew -hold
}
tee -file $reports_dir/grt_tree.rpt -quiet report_tree
report_leaf_latency $reports_dir/grt_latency.rpt

# ------------------------------------------------------------------
# Hold at fast
# ------------------------------------------------------------------

# A session at fast repairs hold there and routes its cells
# incrementally, and a last session at slow reports (repair.tcl).
set partial [file rootname $::env(STAGE_OUT)]
write_db ${partial}_slow.odb
file delete {*}[glob -nocomplain $reports_dir/grt_hold_before_repair_*.rpt]

exec env REPAIR_STAGE=grt REPAIR_CORNER=fast REPAIR_STEPS=hold REPAIR_SESSION=2 \
    REPAIR_IN=${partial}_slow.odb REPAIR_OUT=$::env(STAGE_OUT) \
    openroad -threads $threads -no_init -exit $::env(FLOW_DIR)/repair.tcl >@ stdout 2>@ stderr
file delete ${partial}_slow.odb
exec env REPAIR_STAGE=grt REPAIR_CORNER=slow REPAIR_STEPS=report REPAIR_SESSION=3 \
    REPAIR_IN=$::env(STAGE_OUT) REPAIR_OUT=$::env(STAGE_OUT) \
    openroad -threads $threads -no_init -exit $::env(FLOW_DIR)/repair.tcl >@ stdout 2>@ stderr

set channel [open $reports_dir/grt_repair.rpt]
puts [read $channel]
close $channel
