# ------------------------------------------------------------------
# floorplan.tcl   Core outline, bank columns and pins
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/pin_order.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design mures_rbf

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Mapper buffers
# ------------------------------------------------------------------

# The mapper's buffers go, and repair_design puts back what the loads
# need. The clock hub keeps its own cells, the clk_s_o buffer among them.
set hub_cells [get_cells u_clock_hub.*]
set_dont_touch $hub_cells
remove_buffers
unset_dont_touch $hub_cells

# ------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------

# The margins give the die the same aspect ratio as the core
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      CoreSite
set_tracks

set core [$block getCoreArea]

# ------------------------------------------------------------------
# Bank columns
# ------------------------------------------------------------------

# Each column holds, from north to south, a bank facing south, a lane
# channel, a bank facing north, the corridor, and the same again. The
# column fills the core height, so the corridor lies on the centre line.
# The lanes take what the corridor leaves, rounded to the grid.
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width     [$bank_master_db getWidth]
set bank_height    [$bank_master_db getHeight]
set grid           [[ord::get_db_tech] getManufacturingGrid]
set lane   [expr {(([$core dy] - 4 * $bank_height - round($corridor * $dbu)) / 2 / $grid) * $grid}]
set middle [expr {[$core dy] - 4 * $bank_height - 2 * $lane}]

if {$lane < $lane_min * $dbu} {
    utl::error FLW 10 [format "lane channels of %.1f um are below %.1f um in a core %.2f um high" \
        [to_um $lane] $lane_min $core_height]
}

# Bank slots, north to south in a column:
#   slot  orientation  pins face
#   0     R0           south, upper lane
#   1     MX           north, upper lane
#   2     R0           south, lower lane
#   3     MX           north, lower lane
# Banks 0 to 3 fill the west column and 4 to 7 the east column, so the
# samples of channels 0 to 7 enter west of those of channels 8 to 15.
set slot_y [list \
    [expr {[$core yMax] - $bank_height}] \
    [expr {[$core yMax] - 2 * $bank_height - $lane}] \
    [expr {[$core yMin] + $bank_height + $lane}] \
    [$core yMin]]
set slot_orient {R0 MX R0 MX}
set column_x [list [$core xMin] [expr {[$core xMax] - $bank_width}]]

foreach bank [bank_instances] {
    if {![regexp {u_bank\\?\[(\d+)\\?\]} [$bank getName] -> index] || $index > 7} {
        utl::error FLW 11 "cannot tell the bank index of [$bank getName]"
    }
    set column [expr {$index / 4}]
    set slot   [expr {$index % 4}]
    $bank setOrient    [lindex $slot_orient $slot]
    $bank setLocation  [lindex $column_x $column] [lindex $slot_y $slot]
    $bank setPlacementStatus FIRM
}
check_banks

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# Soft band beyond the halo along each pin edge
set halo [expr {round($bank_halo * $dbu)}]
set edge_band [expr {round($pin_edge_band * $dbu)}]
foreach bank [bank_instances] {
    set box [$bank getBBox]
    set x0  [expr {max([$core xMin], [$box xMin] - $halo)}]
    set x1  [expr {min([$core xMax], [$box xMax] + $halo)}]
    if {[$bank getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $edge_band}]
    } else {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $edge_band}]
    }
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# Ties sit beside their loads, most of them bank pins
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_slots {order} {
    set slots {}
    foreach item $order {
        if {[regexp {^gap:(\d+)$} $item -> count]} {
            lappend slots {*}[lrepeat $count ""]
        } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend slots "$bus\[$bit\]"
            }
        } else {
            lappend slots $item
        }
    }
    return $slots
}

# Spans and centre lines in database units
set band_span [list \
    [expr {[$core xMin] + $bank_width + $halo}] \
    [expr {[$core xMax] - $bank_width - $halo}]]
set corridor_span [list \
    [expr {[$core yMin] + 2 * $bank_height + $lane}] \
    [expr {[$core yMin] + 2 * $bank_height + $lane + $middle}]]
set centre_x [expr {round($die_width * $dbu / 2)}]
set centre_y [expr {round($die_height * $dbu / 2)}]

set track(Metal2) 480
set track(Metal3) 420
set pin_length    800
set pin_width     200

set pin_report [open $reports_dir/pin_positions.csv w]
puts $pin_report "side,slot,pin,layer,x_um,y_um"
set placed {}
foreach {side layer pitch span anchor} $pin_sides {
    set slots [pin_slots $pin_order($side)]
    set step  [expr {round($pitch * $dbu)}]
    set along [expr {$side in {north south} ? $centre_x : $centre_y}]
    if {$anchor eq "middle"} {
        set first [expr {$along - ([llength $slots] - 1) * $step / 2}]
    } else {
        set first [expr {$along - [lsearch -exact $slots $anchor] * $step}]
    }
    set first [expr {round(double($first) / $track($layer)) * $track($layer)}]
    set last  [expr {$first + ([llength $slots] - 1) * $step}]
    lassign [set ${span}_span] low high
    if {$first < $low || $last > $high} {
        utl::error FLW 12 [format "%s pins run from %.2f to %.2f um, outside the %s (%.2f to %.2f um)" \
            $side [to_um $first] [to_um $last] $span [to_um $low] [to_um $high]]
    }
    set index 0
    foreach pin $slots {
        set position [expr {$first + $index * $step}]
        if {$pin ne ""} {
            if {[$block findBTerm $pin] eq "NULL"} {
                utl::error FLW 13 "pin order names $pin, which is not a port"
            }
            # place_pin takes the centre of the pin shape
            set inset [expr {$pin_length / 2}]
            switch $side {
                north { set x $position; set y [expr {round($die_height * $dbu) - $inset}] }
                south { set x $position; set y $inset }
                west  { set x $inset;    set y $position }
                east  { set x [expr {round($die_width * $dbu) - $inset}]; set y $position }
            }
            set size [expr {$side in {north south} ? [list $pin_width $pin_length] : [list $pin_length $pin_width]}]
            place_pin -pin_name $pin -layer $layer \
                -location [list [to_um $x] [to_um $y]] \
                -pin_size [list [to_um [lindex $size 0]] [to_um [lindex $size 1]]] \
                -force_to_die_boundary -placed_status
            puts $pin_report [format "%s,%d,%s,%s,%.2f,%.2f" $side $index $pin $layer [to_um $x] [to_um $y]]
            lappend placed $pin
        }
        incr index
    }
}
close $pin_report

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 14 "ports missing from the pin order: [lrange $unplaced 0 19]"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $bank_master} {
        set bank_area [expr {$bank_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-22s %12.0f um2" "cell area"        $cell_area]
puts $report [format "%-22s %12.0f um2" "bank area"        $bank_area]
puts $report [format "%-22s %12d"       "cells"            [expr {[llength [$block getInsts]] - 8}]]
puts $report [format "%-22s %12.2f um"  "core width"       [to_um [$core dx]]]
puts $report [format "%-22s %12.2f um"  "core height"      [to_um [$core dy]]]
puts $report [format "%-22s %12.2f um"  "die width"        $die_width]
puts $report [format "%-22s %12.2f um"  "die height"       $die_height]
puts $report [format "%-22s %12.2f um"  "lane channel"     [to_um $lane]]
puts $report [format "%-22s %12.2f um"  "corridor"         [to_um $middle]]
puts $report [format "%-22s %12.4f"     "aspect"           [expr {double([$core dx]) / [$core dy]}]]
puts $report [format "%-22s %12.2f %%"  "utilization"      [expr {100 * ($cell_area + $bank_area) / ([to_um [$core dx]] * [to_um [$core dy]])}]]
close $report
puts [read [open $reports_dir/floorplan.rpt]]

write_db $::env(STAGE_OUT)
