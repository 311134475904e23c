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
# Clock gate copies
# ------------------------------------------------------------------

# A local gate whose registers spread over a lane channel gave the
# latest leaves of the block, through a deep tree of its own. Such a
# gate is copied, and each copy clocks one strip of its registers from
# their middle.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set gate_copies  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters || $inst in [list $gate_bf $gate_chain $gate_s]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set loads  [input_loads $output]
    set count  [llength $loads]
    if {$count <= $gate_fanout} {
        continue
    }
    set groups [expr {($count + $gate_fanout - 1) / $gate_fanout}]
    set size   [expr {($count + $groups - 1) / $groups}]

    set keyed {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend keyed [list [$box xMin] [$box yMin] $iterm]
    }
    set xs     [lmap item $keyed {lindex $item 0}]
    set ys     [lmap item $keyed {lindex $item 1}]
    set axis   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $keyed]
    set base   [string map {\\ {} [ _ ] _ . _} [$inst getName]]

    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {$group == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] ${base}_copy_$group]
            set net  [odb::dbNet_create $block ${base}_copy_$group]
            $net setSigType CLOCK
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            [$gate findITerm GCLK] connect $net
            foreach item $members {
                [lindex $item 2] disconnect
                [lindex $item 2] connect $net
            }
            incr gate_copies
        }
        set sum_x 0
        set sum_y 0
        foreach item $members {
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $gate setPlacementStatus PLACED
    }
}
utl::info FLW 38 "$gate_copies clock gate copies"

# ------------------------------------------------------------------
# clk_bf_dp branches
# ------------------------------------------------------------------

# The tree builder hangs clock gates and banks on a coarse tree of its
# own, which drove lane gates across the die from the far branch. The
# datapath clock is therefore split by region first: a vertical branch
# from the hub to the north and to the south lane channels, a
# horizontal branch from each into the west and east channel, and a tap
# for the centre band at the hub. Each tap roots its own tree.
#
# The corridor between the middle banks of each column gets taps of its
# own on a third branch. Hung on the lane taps, the tree-level registers
# and a gate copy there were reached across the bank from the lane
# channel, 360 um from the nearest tree buffer.
set dp_net     [$block findNet clk_bf_dp]
set dp_buffer  [driver_of $dp_net]
set west_edge  [$core xMin]
set east_edge  [$core xMax]
set corridor_low  [$core yMin]
set corridor_high [$core yMax]
foreach bank [bank_instances] {
    set box [$bank getBBox]
    if {[$box xMax] < $centre_x} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    if {[$box yMax] < $centre_y} {
        set corridor_low [expr {max($corridor_low, [$box yMax])}]
    } else {
        set corridor_high [expr {min($corridor_high, [$box yMin])}]
    }
}

set regions {}
foreach iterm [input_loads $dp_net] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $corridor_low && $y < $corridor_high} {
        set band corridor
    } else {
        set band [expr {$y >= $centre_y ? "north" : "south"}]
    }
    if {$x <= $west_edge} {
        dict lappend regions ${band}_west $iterm
    } elseif {$x >= $east_edge} {
        dict lappend regions ${band}_east $iterm
    } else {
        dict lappend regions centre $iterm
    }
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A buffer of the flow's own, with its output net, placed and fixed
proc branch_buffer {name x y} {
    global trunk_buffer
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    place_in_row [list $buffer] [row_at $x $y] $x
    return $buffer
}

set taps {}
dict for {region iterms} $regions {
    lassign [centroid $iterms] x y
    set tap [branch_buffer clk_bf_dp_$region $x $y]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [[$tap findITerm X] getNet]
    }
    dict set taps $region $tap
}

# The corridor branch sits in the row below the hub, which fills the
# rows at the centre line.
foreach band {north south corridor} {
    set ends {}
    foreach side {west east} {
        if {[dict exists $taps ${band}_$side]} {
            lappend ends [[dict get $taps ${band}_$side] findITerm A]
        }
    }
    if {![llength $ends]} {
        continue
    }
    lassign [centroid $ends] x y
    if {$band eq "corridor"} {
        set y [expr {[[$lower_row getBBox] yMin] - 1}]
    }
    set branch [branch_buffer clk_bf_dp_$band $centre_x $y]
    [$branch findITerm A] connect $dp_net
    foreach iterm $ends {
        $iterm connect [[$branch findITerm X] getNet]
    }
    assign_ndr -ndr clock_trunk -net clk_bf_dp_$band
}
if {[dict exists $taps centre]} {
    [[dict get $taps centre] findITerm A] connect $dp_net
}
utl::info FLW 43 "clk_bf_dp split into [dict size $taps] regions: [dict keys $taps]"

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# Every net below the hub gets its own tree: the ungated registers, the
# divided roots, each clock gate's output and the register port clock.
# The trunk is left out, so it is not buffered again.
set tree_nets [list clk_bf_free clk_h_free clk_s_free \
    [[[$block findBTerm clk_cfg] getNet] getName]]
foreach buffer $gated {
    set net [[[$buffer findITerm X] getNet] getName]
    if {$net ne "clk_bf_dp"} {
        lappend tree_nets $net
    }
}
foreach region [dict keys $taps] {
    lappend tree_nets clk_bf_dp_$region
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $gate_masters && $inst ni [list $gate_bf $gate_chain $gate_s]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
utl::info FLW 44 "building [llength $tree_nets] clock trees"

clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -library $tree_library -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_buffer $tree_sink_buffer \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -macro_clustering_size $gate_cluster_size \
    -macro_clustering_max_diameter $gate_cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

report_cts -out_file $reports_dir/cts.rpt

# ------------------------------------------------------------------
# Bank clock pins and fanout
# ------------------------------------------------------------------

# Each bank clock pin gets a buffer of its own just outside the halo.
# The gate trees drove several banks from one buffer across the die,
# which left up to 1 ns of slew at pins with a 0.38 ns limit.
set row_dbu [expr {round($row_height * $dbu)}]
set halo    [expr {round($bank_halo * $dbu)}]
set bank_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend bank_clock_pins $iterm
    }
}
set bank_buffers {}
foreach iterm $bank_clock_pins {
    set bank [$iterm getInst]
    set box  [$bank getBBox]
    set net  [$iterm getNet]
    if {$net ne "NULL"} {
        set name   [string map {\\ {} [ _ ] _ . _} [$bank getName]]_[[$iterm getMTerm] getName]
        set buffer [buffer_loads $net [list $iterm] $bank_clock_buffer ${name}_buffer $name]
        $buffer setSourceType TIMING
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$bank getOrient] eq "R0"} {
            set y [expr {[$box yMin] - $halo - 2 * $row_dbu}]
        } else {
            set y [expr {[$box yMax] + $halo + $row_dbu}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [[$buffer findITerm X] getNet] setSigType CLOCK
        lappend bank_buffers $buffer
    }
}
utl::info FLW 48 "[llength $bank_buffers] bank clock buffers"

# The tree builder leaves some buffers driving 16 loads where a level of
# its tree came out without buffers. The loads of such a net are split
# by position between the driver and copies of it on the same input, so
# the depth of the tree stays as it is.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set copies 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set count [llength $loads]
        if {$count <= $limit || $driver eq "" ||
            ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set inst   [$driver getInst]
        set input  [[$inst findITerm A] getNet]
        set groups [expr {($count + $limit - 1) / $limit}]
        set size   [expr {($count + $groups - 1) / $groups}]

        # Sort the loads along the longer side of their bounding box
        set keyed {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            lappend keyed [list [$box xMin] [$box yMin] $iterm]
        }
        set xs [lmap item $keyed {lindex $item 0}]
        set ys [lmap item $keyed {lindex $item 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $keyed]

        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name  [$inst getName]_split_$group
            set copy  [odb::dbInst_create $block [$inst getMaster] $name]
            set split [odb::dbNet_create $block ${name}_net]
            $split setSigType CLOCK
            $copy setSourceType TIMING
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $split
            set sum_x 0
            set sum_y 0
            foreach item $members {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $split
                incr sum_x [lindex $item 0]
                incr sum_y [lindex $item 1]
            }
            $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    return $copies
}

for {set pass 0} {$pass < 3} {incr pass} {
    set copies [split_clock_fanout $clock_fanout_limit]
    utl::info FLW 49 "fanout pass $pass: $copies buffer copies"
    if {$copies == 0} {
        break
    }
}

# ------------------------------------------------------------------
# Clock sink slew
# ------------------------------------------------------------------

# Clock gates and banks are sinks as the registers are, and each is held
# to the register clock-pin slew limit. A tree buffer whose sinks see
# more than sink_slew_goal at slow is made one size stronger, and past
# the strongest, its far sinks are grouped behind a buffer of their own.
# The trunk, the hub and the branches keep their cells.
proc slow_sink_nets {} {
    global sink_slew_goal
    set nets {}
    foreach pin [clock_sink_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $sink_slew_goal} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[$inst getSourceType] eq "TIMING" && ![$inst isFixed] &&
                [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return ""
}

set_propagated_clock [all_clocks]
set sized   0
set grouped 0
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set changes 0
    foreach net [slow_sink_nets] {
        set driver [tree_driver $net]
        if {$driver eq ""} {
            continue
        }
        set index [lsearch -exact $tree_sizes [[$driver getMaster] getName]]
        if {$index >= 0 && $index < [llength $tree_sizes] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $tree_sizes $index+1]]
            incr sized
            incr changes
            continue
        }
        set box [$driver getBBox]
        set far {}
        foreach iterm [input_loads $net] {
            set load [[$iterm getInst] getBBox]
            if {abs([$load xMin] - [$box xMin]) + abs([$load yMin] - [$box yMin]) > $sink_near * $dbu} {
                lappend far $iterm
            }
        }
        if {[llength $far] < 1 || [llength $far] == [llength [input_loads $net]]} {
            continue
        }
        set name     [string map {\\ {} [ _ ] _ . _} [$net getName]]_far_$pass
        set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_buffer] ${name}_buffer]
        set far_net  [odb::dbNet_create $block $name]
        $far_net setSigType CLOCK
        $buffer setSourceType TIMING
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $far_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $far_net
        }
        lassign [centroid $far] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr grouped
        incr changes
    }
    if {$changes == 0} {
        break
    }
}
utl::info FLW 37 "clock sink slew: $sized tree buffers made stronger, $grouped far groups buffered"

# ------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------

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

# The tree builder balances each root alone. Delay cells go ahead of
# every root of a leaf tree, every clock gate and every bank buffer
# whose leaves arrive early against the domain, tree roots first. The
# target is the domain's upper quartile, held below the insertion limit,
# and no group is delayed past the limit less a margin for routing. Both
# the target and the groups are measured again after every pass, and a
# cell that overshoots is swapped for the next smaller one or taken out.
proc leaves_below {net} {
    global leaf_pins gate_masters
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $leaf_pins $iterm] && $master ni $gate_masters} {
            lappend leaves [dict get $leaf_pins $iterm]
            continue
        }
        if {$master ni $gate_masters && ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[leaves_below [$output getNet]]
            }
        }
    }
    return $leaves
}

proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc delay_ahead {input cell name} {
    set block  [ord::get_db_block]
    set parent [$input getNet]
    set delay  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$delay findITerm A] connect $parent
    [$delay findITerm X] connect $net
    set box [[$input getInst] getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    $delay setSourceType TIMING
    return $delay
}

proc take_out {delay} {
    set input  [$delay findITerm A]
    set output [$delay findITerm X]
    set parent [$input getNet]
    set net    [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $parent
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
}

# Units: the loads of each tree net, each clock gate below them, and
# each bank buffer, with the register and bank clock pins below each
set leaf_pins {}
foreach pin [all_registers -clock_pins] {
    dict set leaf_pins [sta::sta_to_db_pin $pin] $pin
}

set units {}
foreach net_name $tree_nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver ne "" && [$driver getName] in $gate_masters} {
        continue
    }
    foreach iterm [input_loads $net] {
        lappend units $iterm
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $gate_masters && $inst ni [list $gate_bf $gate_chain $gate_s]} {
        lappend units [$inst findITerm CLK]
    }
}
foreach buffer $bank_buffers {
    lappend units [$buffer findITerm A]
}

sta::worst_slack_cmd max
set domain_leaves {}
set unit_leaves {}
foreach input $units {
    set inst   [$input getInst]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output in {"" NULL}} {
        continue
    }
    set leaves [leaves_below $output]
    if {![llength $leaves]} {
        continue
    }
    set clocks [get_property [lindex $leaves 0] clocks]
    if {![llength $clocks]} {
        continue
    }
    set domain [get_name [lindex $clocks 0]]
    if {![dict exists $insertion_limit $domain]} {
        continue
    }
    dict lappend unit_leaves $domain [list $input $leaves]
}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
        dict lappend domain_leaves [get_name $clocks] $pin
    }
}

set delay_cells [lsort -real -decreasing -index 1 $delay_cells]

proc next_smaller {cell} {
    global delay_cells
    set index [lsearch -index 0 $delay_cells $cell]
    return [lindex $delay_cells [expr {$index + 1}] 0]
}

# Each pass times the design once. A unit that came out late from its
# last cell has that cell swapped down or taken out, and one that is
# still early gets one more cell, unless a unit above it changed in the
# same pass. The estimate is made again first, because a net whose pins
# change loses its parasitics and would read too fast.
set added {}
for {set pass 0} {$pass < $balance_passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set changes 0
    set moved {}
    dict for {domain list} $unit_leaves {
        set times  [lmap pin [dict get $domain_leaves $domain] {latest_arrival $pin}]
        set cap    [expr {[dict get $insertion_limit $domain] - $balance_margin}]
        set target [expr {min([quantile $times $balance_quantile],
                              [dict get $insertion_limit $domain] - $balance_headroom)}]
        foreach unit $list {
            lassign $unit input leaves
            if {[llength [lmap pin $leaves {if {[dict exists $moved $pin]} {set pin} else continue}]]} {
                continue
            }
            set times [lmap pin $leaves {latest_arrival $pin}]
            set gap   [expr {min($target - [tcl::mathop::+ {*}$times] / [llength $times],
                                 $cap - [tcl::mathfunc::max {*}$times])}]
            set last [expr {[dict exists $added $input] ? [lindex [dict get $added $input] end] : ""}]
            if {$gap < -$balance_tolerance && $last ne ""} {
                set smaller [next_smaller [[$last getMaster] getName]]
                if {$smaller eq ""} {
                    take_out $last
                    dict set added $input [lrange [dict get $added $input] 0 end-1]
                } else {
                    $last swapMaster [[ord::get_db] findMaster $smaller]
                }
            } elseif {$gap > $balance_tolerance} {
                set choice ""
                foreach entry $delay_cells {
                    if {[lindex $entry 1] <= $gap + $balance_tolerance} {
                        set choice [lindex $entry 0]
                        break
                    }
                }
                if {$choice eq ""} {
                    continue
                }
                set name  [string map {\\ {} [ _ ] _ . _} [[$input getInst] getName]]_delay
                set count [expr {[dict exists $added $input] ? [llength [dict get $added $input]] : 0}]
                dict lappend added $input [delay_ahead $input $choice ${name}_$count]
            } else {
                continue
            }
            incr changes
            foreach pin $leaves {
                dict set moved $pin 1
            }
        }
    }
    utl::info FLW 45 "balance pass $pass: $changes groups changed"
    if {$changes == 0} {
        break
    }
}
set inserted 0
dict for {input cells} $added {
    incr inserted [llength $cells]
}
utl::info FLW 46 "$inserted delay cells ahead of early leaf groups"

# The South inputs count from clk_s_o, so its early edge must not lead
# the late edge of the registers that capture them, at either corner.
# Each corner is read alone, because a forwarded clock's own latency
# mixes the corners in a session that holds both.
set south_captures {}
foreach endpoint [get_fanout -from [get_ports s_*] -flat -endpoints_only] {
    if {[catch {get_cells -of_objects $endpoint} cell]} {
        continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        lappend south_captures $clock_pin
    }
}
if {![llength $south_captures]} {
    utl::error FLW 39 "no register captures the South inputs"
}
set port_pin [get_pins [$clk_s_buffer getName]/X]
set count 0
while {$count < $south_cells} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set gap -1e9
    foreach corner {slow fast} {
        set times  [lmap pin $south_captures {corner_arrival $pin max $corner}]
        set latest [tcl::mathfunc::max {*}[lsearch -all -inline -not $times {}]]
        set gap [expr {max($gap, $latest + $south_margin - [corner_arrival $port_pin min $corner])}]
    }
    if {$gap <= 0} {
        break
    }
    set cell [lindex $delay_cells end 0]
    foreach entry $delay_cells {
        if {[lindex $entry 1] <= $gap} {
            set cell [lindex $entry 0]
            break
        }
    }
    delay_ahead [$clk_s_buffer findITerm A] $cell clk_s_o_delay_$count
    incr count
}
utl::info FLW 47 [format "clk_s_o: %d delay cells, early edge %.3f ns behind the capture registers" $count [expr {-$gap}]]

# The netlist changed under the estimate
estimate_parasitics -placement
report_leaf_latency $reports_dir/cts_latency_balanced.rpt
detailed_placement
global_connect
check_legal cts_tree

# ------------------------------------------------------------------
# Timing repair, one corner a session
# ------------------------------------------------------------------

# Each corner is repaired in a session of its own (repair.tcl): hold at
# fast, then setup and hold at slow, where the slow paths are guarded,
# then hold at fast again for what the slow session changed. A last slow
# session only reports.
set partial [file rootname $::env(STAGE_OUT)]
write_db ${partial}_tree.odb
file delete $reports_dir/cts_repair.rpt {*}[glob -nocomplain $reports_dir/cts_hold_before_repair_*.rpt]

set input   ${partial}_tree.odb
set session 0
foreach {corner steps} {fast hold slow {setup hold} fast hold slow report} {
    incr session
    set output ${partial}_$session.odb
    exec env REPAIR_STAGE=cts REPAIR_CORNER=$corner REPAIR_STEPS=$steps REPAIR_SESSION=$session \
        REPAIR_IN=$input REPAIR_OUT=$output \
        openroad -threads $threads -no_init -exit $::env(FLOW_DIR)/repair.tcl >@ stdout 2>@ stderr
    if {$steps ne "report"} {
        file delete $input
        set input $output
    }
}

set channel [open $reports_dir/cts_repair.rpt]
puts [read $channel]
close $channel
file rename -force $input $::env(STAGE_OUT)
