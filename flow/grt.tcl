# ------------------------------------------------------------------
# grt.tcl   Antenna cells, global routing and its timing
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_db $::env(STAGE_IN)
read_corner_views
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
# Antennas
# ------------------------------------------------------------------

repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
global_connect
check_legal antenna_repair
check_supplies
check_antennas -report_file $reports_dir/grt_antennas.rpt

# ------------------------------------------------------------------
# Timing at global route
# ------------------------------------------------------------------

estimate_parasitics -global_routing

foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports_dir/grt_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports_dir/grt_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_drv.rpt

proc report_tree {} {
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -include_internal_latency
        report_clock_skew -setup -scenes $scene
        report_clock_skew -hold  -scenes $scene
    }
}
tee -file $reports_dir/grt_tree.rpt -quiet report_tree
report_leaf_latency $reports_dir/grt_latency.rpt
report_slack_by_clock $reports_dir/grt_summary.rpt

write_db $::env(STAGE_OUT)
