# ------------------------------------------------------------------
# balance_gates.tcl   Local clock gate trees to their domain's mean
# ------------------------------------------------------------------

# Each local gate's tree is built alone, and the gate is a leaf of its
# domain's tree, so the gated registers come out late by the depth of
# their own tree, or early where it is shallow. A late gate is moved up
# its parent tree to a net that arrives early enough, and an early one
# gets delay cells ahead of its clock pin. Sourced by cts.tcl.

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {iterm} {
    sta::worst_slack_cmd max
    return [latest_arrival [sta_pin $iterm]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Loads on a net, counting a bank's clock pin as a full one, since a
# longer wire there moves a bank's read against its registers
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $::cluster_size
        }
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The gate whose output a tree root hangs below, through tree buffers
proc gate_above {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {$master eq $::local_gate_cell} {
            return $driver
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Nets from the gate's clock net up to its domain's root, each with the
# arrival at the input that it feeds on the way down
proc nets_above {iterm} {
    set chain {}
    set net [$iterm getNet]
    while 1 {
        lappend chain [list $net [pin_arrival $iterm]]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] ||
            [$driver getSourceType] ne "TIMING"} {
            return $chain
        }
        set iterm [$driver findITerm A]
        set net   [$iterm getNet]
    }
}

proc delay_ahead {iterm cell name} {
    set block  [ord::get_db_block]
    set parent [$iterm getNet]
    set delay  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$delay findITerm A] connect $parent
    [$delay findITerm X] connect $net
    set box [[$iterm getInst] getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Gates and their trees
# ------------------------------------------------------------------

set local_gate_cell sg13g2_slgcp_1
set gate_trees {}
foreach {root pins} [leaves_by_root] {
    if {[string match "* banks" $root]} {
        continue
    }
    set net [$block findNet $root]
    if {$net eq "NULL"} {
        continue
    }
    set gate [gate_above $net]
    if {$gate eq "" || [string match u_clock_hub.* [$gate getName]] ||
        [string match *g_state* [$gate getName]]} {
        continue
    }
    dict lappend gate_trees [$gate getName] {*}$pins
}

set domain_trees {clk_bf clk_bf_dp_regs clk_h clk_h_word_gates clk_s clk_s_cap_regs}
set leaves [leaves_by_root]
set targets {}
foreach {domain tree} $domain_trees {
    dict set targets $domain [mean_arrival [dict get $leaves $tree]]
}

# ------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------

set report [open $reports_dir/cts_gates.rpt w]
puts $report [format "%-56s %6s %9s %9s %9s  %s" gate sinks "target" before after action]
set moved   0
set delayed 0
foreach {name pins} $gate_trees {
    set gate  [$block findInst $name]
    set clock [$gate findITerm CLK]
    set domain ""
    foreach {candidate tree} $domain_trees {
        if {[string match ${candidate}* [clock_root_net [$clock getNet]]]} {
            set domain $candidate
        }
    }
    if {$domain eq ""} {
        utl::warn FLW 47 "$name hangs below no known clock root"
        continue
    }
    set target [dict get $targets $domain]
    set before [mean_arrival $pins]
    set gap    [expr {$before - $target}]
    set action "none"

    if {$gap > $balance_tolerance} {
        # The net above whose arrival comes nearest to the one needed, with
        # room for one more load under the fanout limit
        set wanted [expr {[pin_arrival $clock] - $gap - $gate_tap_delay}]
        set choice ""
        set error  $gap
        foreach entry [lrange [nets_above $clock] 1 end] {
            lassign $entry net arrival
            if {[load_count $net] < $cluster_size && abs($arrival - $wanted) < $error} {
                set choice $net
                set error  [expr {abs($arrival - $wanted)}]
            }
        }
        # A tap buffer beside the chosen net's driver carries the long wire
        # to the gate, so the wire loads neither that net nor its other leaves.
        if {$choice ne ""} {
            set driver [net_driver $choice]
            set tap    [odb::dbInst_create $block [[ord::get_db] findMaster $gate_tap_buffer] ${name}_tap]
            set net    [odb::dbNet_create $block ${name}_tapped]
            $net setSigType CLOCK
            [$tap findITerm A] connect $choice
            [$tap findITerm X] connect $net
            $clock disconnect
            $clock connect $net
            set box [$driver getBBox]
            $tap setLocation [$box xMin] [$box yMin]
            $tap setPlacementStatus PLACED
            incr moved
            set action "tap on [$choice getName]"
        }
    } elseif {-$gap > $balance_tolerance} {
        set count 0
        while {-$gap > $balance_tolerance && $count < 8} {
            set cell [expr {-$gap > $coarse_delay_step ? $coarse_delay_cell : $fine_delay_cell}]
            delay_ahead $clock $cell ${name}_delay_$count
            incr count
            incr delayed
            set gap [expr {[mean_arrival $pins] - $target}]
        }
        set action "$count delay cells"
    }
    puts $report [format "%-56s %6d %9.3f %9.3f %9.3f  %s" $name [llength $pins] \
        $target $before [mean_arrival $pins] $action]
}
close $report
utl::info FLW 48 "local gates: $moved moved up their tree, $delayed delay cells"
