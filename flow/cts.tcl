# ------------------------------------------------------------------
# cts.tcl   Clock hub, clk_bf trunk and leaf trees
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_db $::env(STAGE_IN)
read_corner_views
read_constraints $::env(SDC)

check_legal place
check_supplies

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_rc_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 40 "no instance $name"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 41 "[$net getName] has no driving instance"
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
            return $row
        }
    }
    utl::error FLW 42 [format "no row at %.2f, %.2f um" [to_um $x] [to_um $y]]
}

# Abut the cells in one row, centred on x and on the site grid, and fix them
proc place_in_row {insts row x} {
    global site_width
    set site   [expr {round($site_width * [[ord::get_db_block] getDefUnits])}]
    set box    [$row getBBox]
    set width  0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
}

# Move some loads of a net onto a new buffer, and give the buffer, its
# net and the old net names of the flow's choosing. insert_buffer
# appends a number to the names that it is given, so they are set again.
proc buffer_loads {net loads cell buffer_name net_name {root_name ""}} {
    if {$root_name ne ""} {
        $net rename $root_name
    }
    set pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[sta::sta_to_db_pin $pin] in $loads} {
            lappend pins $pin
        }
    }
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $buffer_name -net_name $net_name
    set new_net [[lindex $loads 0] getNet]
    set buffer  [driver_of $new_net]
    $new_net rename $net_name
    $buffer  rename $buffer_name

    # The tree builder skips a net that a timing buffer drives, taking it
    # for a tree already built, so hub buffers count as netlist cells.
    $buffer setSourceType NETLIST
    return $buffer
}

proc input_loads {net {except {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $except} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ------------------------------------------------------------------
# Clock hub cells
# ------------------------------------------------------------------

set mux_h      [db_inst u_clock_hub.u_mux_h.u_cell]
set mux_s      [db_inst u_clock_hub.u_mux_s.u_cell]
set gate_bf    [db_inst u_clock_hub.u_gate_bf.u_cell]
set gate_chain [db_inst u_clock_hub.u_gate_chain.u_cell]
set gate_s     [db_inst u_clock_hub.u_gate_s.u_cell]

# The divider flops are the drivers of the multiplexers' functional inputs
set divider_h    [driver_of [[$mux_h findITerm A0] getNet]]
set divider_s    [driver_of [[$mux_s findITerm A0] getNet]]
set clk_s_buffer [driver_of [[$block findBTerm clk_s_o] getNet]]

# ------------------------------------------------------------------
# clk_bf trunk and hub buffers
# ------------------------------------------------------------------

set pin_net    [[$block findBTerm clk_bf] getNet]
set pin_buffer [buffer_loads $pin_net [input_loads $pin_net] $trunk_buffer clk_bf_pin_buffer clk_bf_trunk]
set trunk      [$block findNet clk_bf_trunk]

# The trunk ends on the divider, the multiplexers and the datapath gate,
# and the other clk_bf registers move to a hub buffer of their own.
set hub_pins [list \
    [$divider_h findITerm CLK] [$divider_s findITerm CLK] \
    [$mux_h findITerm A1] [$mux_s findITerm A1] [$gate_bf findITerm CLK]]
set free_bf [buffer_loads $trunk [input_loads $trunk $hub_pins] $hub_buffer clk_bf_free_buffer clk_bf_free]

# Each divided root keeps its gate and the clk_s_o buffer, and its
# registers and word gates move to a hub buffer.
set root_h  [[$mux_h findITerm X] getNet]
set root_s  [[$mux_s findITerm X] getNet]
set free_h  [buffer_loads $root_h [input_loads $root_h [list [$gate_chain findITerm CLK]]] \
                 $hub_buffer clk_h_free_buffer clk_h_free clk_h_root]
set free_s  [buffer_loads $root_s [input_loads $root_s [list [$gate_s findITerm CLK] [$clk_s_buffer findITerm A]]] \
                 $hub_buffer clk_s_free_buffer clk_s_free clk_s_root]

# The root gates are single-strength cells, so each drives one strong
# buffer beside it rather than the wire to its tree.
set gated {}
foreach gate [list $gate_bf $gate_chain $gate_s] {
    set net  [[$gate findITerm GCLK] getNet]
    set name [$net getName]
    lappend gated [buffer_loads $net [input_loads $net] $trunk_buffer ${name}_buffer $name ${name}_root]
}

# ------------------------------------------------------------------
# Hub and trunk placement
# ------------------------------------------------------------------

set centre_x  [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y  [expr {([$die yMin] + [$die yMax]) / 2}]
set hub_row   [row_at $centre_x $centre_y]
set upper_row [row_at $centre_x [[$hub_row getBBox] yMax]]
set lower_row [row_at $centre_x [expr {[[$hub_row getBBox] yMin] - 1}]]

place_in_row [list $divider_h $mux_h $free_h $mux_s $divider_s] $hub_row $centre_x
place_in_row [list $gate_chain $gate_bf $free_bf $gate_s $clk_s_buffer $free_s] $upper_row $centre_x
place_in_row $gated $lower_row $centre_x

set pin_box [[$block findBTerm clk_bf] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
place_in_row [list $pin_buffer] [row_at $pin_x [expr {[$core yMax] - 1}]] $pin_x

# The divider's own next-state logic is drawn to the hub, so that its
# flops drive short wires. Detailed placement legalises these cells.
foreach divider [list $divider_h $divider_s] {
    foreach pin {D Q} {
        foreach iterm [[[$divider findITerm $pin] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
                $inst setLocation $centre_x [[$lower_row getBBox] yMin]
            }
        }
    }
}

# Double width and spacing on the trunk layer, the defaults elsewhere
set widths   {}
set spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
        continue
    }
    set name [$layer getName]
    if {$name eq $trunk_layer} {
        lappend widths   $name $trunk_width
        lappend spacings $name $trunk_spacing
    } else {
        lappend widths   $name [to_um [$layer getWidth]]
        lappend spacings $name [to_um [$layer getSpacing]]
    }
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
assign_ndr -ndr clock_trunk -net clk_bf_trunk

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# Every net below the hub gets its own tree: the ungated registers, the
# divided roots, each clock gate's output and the register port clock.
# The trunk is left out, so it is not buffered again.
set tree_nets [list clk_bf_free clk_h_free clk_s_free \
    [[[$block findBTerm clk_cfg] getNet] getName]]
foreach buffer $gated {
    lappend tree_nets [[[$buffer findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ni [list $gate_bf $gate_chain $gate_s]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
utl::info FLW 44 "building [llength $tree_nets] clock trees"

clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -library $tree_library -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_buffer $tree_sink_buffer \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

report_cts -out_file $reports_dir/cts.rpt

# ------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------

# The SDC's at_mean_arrival takes reference pins once the tree exists.
# It is read only once more, because a reference pin can't be replaced.
set ::clock_tree_built 1
read_constraints $::env(SDC)

proc report_tree {} {
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -include_internal_latency
        report_clock_skew -setup -scenes $scene
        report_clock_skew -hold  -scenes $scene
    }
}
tee -file $reports_dir/cts_tree.rpt -quiet report_tree
report_leaf_latency $reports_dir/cts_latency.rpt

# ------------------------------------------------------------------
# Balance within each domain
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/balance_gates.tcl

# The tree builder balances each root alone, so the small trees at the
# hub come out early against the large tree of their domain. Delay cells
# ahead of each small tree's first cell bring its mean arrival to that of
# the large tree.
set leaves [leaves_by_root]
foreach {large small} $balanced_trees {
    set target [mean_arrival [dict get $leaves $large]]
    set pins   [dict get $leaves $small]
    set driver [driver_of [$block findNet $small]]
    set count  0
    while {[set gap [expr {$target - [mean_arrival $pins]}]] > $balance_tolerance && $count < 8} {
        set cell   [expr {$gap > $coarse_delay_step ? $coarse_delay_cell : $fine_delay_cell}]
        set input  [$driver findITerm A]
        set parent [$input getNet]
        set delay  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${small}_delay_$count]
        set net    [odb::dbNet_create $block ${small}_delayed_$count]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$delay findITerm A] connect $parent
        [$delay findITerm X] connect $net
        set box [$driver getBBox]
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        incr count
    }
    utl::info FLW 45 [format "%s: %d delay cells, %.3f ns from the mean of %s" $small $count $gap $large]
}

# The South inputs count from clk_s_o, which leaves the ungated root
# well ahead of the capture registers, so the forwarded clock is delayed
# to them too rather than padding each input for hold.
set target [mean_arrival [dict get $leaves clk_s_cap_regs]]
set port   [sta::get_port_pin [get_ports clk_s_o]]
set count  0
while {[set gap [expr {$target - [latest_arrival $port]}]] > $balance_tolerance && $count < 8} {
    set cell   [expr {$gap > $coarse_delay_step ? $coarse_delay_cell : $fine_delay_cell}]
    set input  [$clk_s_buffer findITerm A]
    set parent [$input getNet]
    set delay  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_s_o_delay_$count]
    set net    [odb::dbNet_create $block clk_s_o_delayed_$count]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$delay findITerm A] connect $parent
    [$delay findITerm X] connect $net
    set box [$clk_s_buffer getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    incr count
}
utl::info FLW 46 [format "clk_s_o: %d delay cells, %.3f ns from the mean of clk_s_cap_regs" $count $gap]

# The netlist changed under the estimate
estimate_parasitics -placement

report_leaf_latency $reports_dir/cts_latency_balanced.rpt
report_slack_by_clock $reports_dir/cts_before_repair.rpt
foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 \
        -format full_clock_expanded > $reports_dir/cts_hold_before_repair_$scene.rpt
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

set_dont_touch [get_nets clk_bf_trunk]

# The known clk_bf fan-out miss and the clk_cfg scan-head miss belong to
# the RTL and the constraints, so setup repair is held to a bounded
# number of moves rather than spreading buffers over every endpoint.
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 \
    -max_iterations $setup_iterations -verbose
repair_timing -hold  -hold_margin $hold_margin -verbose

detailed_placement
global_connect
check_legal cts
check_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports_dir/cts_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports_dir/cts_hold_$scene.rpt
}

# Coincident edges between clk_bf and the divided clocks
foreach scene {slow fast} {
    file delete $reports_dir/cts_crossings_$scene.rpt
    foreach {from to} {clk_bf clk_h clk_h clk_bf clk_bf clk_s clk_s clk_bf} {
        report_checks -path_delay min -scenes $scene -from [get_clocks $from] -to [get_clocks $to] \
            -format full_clock_expanded >> $reports_dir/cts_crossings_$scene.rpt
    }
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_drv.rpt
tee -file $reports_dir/cts_area.rpt -quiet {report_design_area}
report_leaf_latency $reports_dir/cts_latency_repaired.rpt
report_slack_by_clock $reports_dir/cts_summary.rpt

write_db $::env(STAGE_OUT)
