# ------------------------------------------------------------------
# cfg_port.tcl   Register port ECO on the reset rebuild's database
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edit.tcl

set ::cell_prefix eco

set eco_dir $reports_dir/cfg_port_eco
set report  $reports_dir/cfg_port_eco.rpt

# ------------------------------------------------------------------
# Stage: edit, route the edits, then the pull stage's checks and mends
# ------------------------------------------------------------------

# The netlist edit runs in a session of its own. The trim stage's route
# phase legalises and routes the new cells and mends hold with the
# base's extracted wires, and the pull stage then reads the routed
# result for shift-mode hold, slew and the clock goals, as it read the
# base.
if {![info exists ::env(ECO_PHASE)]} {
    file mkdir $eco_dir
    file delete -force $report
    set in     $::env(STAGE_IN)
    set out    $::env(STAGE_OUT)
    set script [file normalize [info script]]
    extract_to $in cfg_port_eco_before
    run_session $script $reports_dir/cfg_port_eco_edit.log \
        ECO_PHASE=edit ECO_IN=$in ECO_OUT=$out.edit
    run_session $::env(FLOW_DIR)/trim.tcl $reports_dir/cfg_port_eco_route.log \
        TRIM_PHASE=route TRIM_ROUND=9 TRIM_IN=$out.edit TRIM_OUT=$out.route \
        TRIM_SPEF=$reports_dir/cfg_port_eco_before TRIM_AFTER=cfg_port_eco_after REPORTS_DIR=$eco_dir
    run_session $::env(FLOW_DIR)/pull.tcl $reports_dir/cfg_port_eco_pull.log \
        STAGE_IN=$out.route STAGE_OUT=$out.pull REPORTS_DIR=$eco_dir
    set summary [open $report a]
    foreach name {trim.rpt pull.rpt} {
        set channel [open $eco_dir/$name]
        puts -nonewline $summary [read $channel]
        close $channel
    }
    close $summary
    file rename -force $out.pull $out
    foreach file [glob -nocomplain $out.edit $out.edit.* $out.route $out.route.*] {
        file delete $file
    }
    set channel [open $report]
    puts [read $channel]
    close $channel
    exit 0
}

# ------------------------------------------------------------------
# Edit phase
# ------------------------------------------------------------------

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Every cell and net that the edit starts from must be found as the
# reset rebuild left it, or the stage stops.
proc old_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 200 "ECO base has no instance $name"
    }
    return $inst
}

proc old_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 201 "ECO base has no net $name"
    }
    return $net
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# A new cell is put at x y (um) for the route phase to legalise
proc new_inst {master name x y pins} {
    global dbu
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    note_inst $name
    count_edit "new cells" [master_area $master]
    return $inst
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# A tie cell whose only load is rewired goes with its net
proc drop_tie {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {$cell ne $inst} {
            if {![string match sg13g2_tie* [[$cell getMaster] getName]]} {
                utl::error FLW 202 "[$net getName] has a load besides the tie and [$inst getName]"
            }
            set tie $cell
        }
    }
    [$inst findITerm $pin] disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    count_edit "tie cells removed" [expr {-[master_area sg13g2_tiehi]}]
}

proc drop_inst {inst} {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    count_edit "cells removed" [expr {-[master_area $master]}]
}

proc rename_inst {inst name} {
    if {![$inst rename $name]} {
        utl::error FLW 203 "[$inst getName] cannot be renamed $name"
    }
}

# Cells of the base
set stage_0     [old_inst {u_cfg_port.request_stages\[0\]$_DFF_P_}]
set stage_1     [old_inst {u_cfg_port.request_stages\[1\]$_DFF_P_}]
set resume_0    [old_inst {u_cfg_port.resume\[0\]$_DFF_P_}]
set resume_1    [old_inst {u_cfg_port.resume\[1\]$_SDFF_PP0_}]
set blocked     [old_inst {u_cfg_port.blocked$_DFF_P_}]
set blocked_0   [old_inst {u_cfg_port.u_sync_blocked.sync_q\[0\]$_DFF_PP1_}]
set rdata_1     [old_inst {u_cfg_port.cfg_rdata_o\[1\]$_DFFE_PP0P_}]
set raise_gate  [old_inst _178279_]
set blocked_inv [old_inst _178707_]
set blocked_buf [old_inst mend_hold_15012250127]
set rst_bf_buf  [old_inst mend_hold_5017149848]
set region_rst  [old_inst {u_clock_hub.u_region.rst$_DFF_P_}]

set cfg_clock      [old_net clknet_4_8__leaf_clk_cfg]
set bf_clock       [old_net clknet_3_6_0_clk_bf_free_regs]
set cfg_reset_a    [old_net net43029]
set cfg_reset_b    [old_net net43030]
set cfg_scan_en    [old_net net47251]
set bf_scan_en     [old_net net47279]
set stage_1_copy   [old_net net40191]
set ack_sync_n     [old_net _007123_]
set raise_n        [old_net _110588_]
set rst_bf         [old_net rst_bf]
set stop_n         [old_net net38079]
set test_mode      [old_net test_mode_i]
set blocked_q      [old_net u_cfg_port.blocked]

foreach {inst pin net} [list $rdata_1 SCD _007123_ $blocked_0 D _110965_ $rst_bf_buf A rst_bf \
                            $raise_gate C _007123_ $raise_gate Y _110588_] {
    set found [[$inst findITerm $pin] getNet]
    if {$found eq "NULL" || [$found getName] ne $net} {
        utl::error FLW 204 "[$inst getName]/$pin is not on $net in the ECO base"
    }
}

# ------------------------------------------------------------------
# Pending level and request synchroniser
# ------------------------------------------------------------------

# The second request stage returns to clk_cfg through a synchroniser
# that the clk_cfg reset sets. As synthesis maps it, both flops hold the
# inverted level, so the raise term takes the second flop's output as it
# is, and the new flops join the scan chain behind the acknowledge
# synchroniser. The second stage's level, the reset and the scan enable
# come from buffers with loads to spare, since the stage itself and the
# acknowledge synchroniser's buffers are at the fanout limit of 8.
set pending_d  [new_net eco_pending_d]
set pending_q0 [new_net eco_pending_q0]
set pending_n  [new_net eco_pending_n]
new_inst sg13g2_inv_1 eco_pending_inv 1562.0 1897.6 [list A $stage_1_copy Y $pending_d]
new_inst sg13g2_sdfrbpq_1 {u_cfg_port.u_sync_pending.sync_q\[0\]$_DFF_PP1_} 1550.0 1901.3 \
    [list CLK $cfg_clock RESET_B $cfg_reset_b D $pending_d SCD $ack_sync_n SCE $cfg_scan_en Q $pending_q0]
new_inst sg13g2_sdfrbpq_1 {u_cfg_port.u_sync_pending.sync_q\[1\]$_DFF_PP1_} 1550.0 1897.6 \
    [list CLK $cfg_clock RESET_B $cfg_reset_a D $pending_q0 SCD $pending_q0 SCE $cfg_scan_en Q $pending_n]
rewire $rdata_1 SCD $pending_n

# The raise term gains the pending level
set raise_inputs [list A [[$raise_gate findITerm A] getNet] B [[$raise_gate findITerm B] getNet] C $ack_sync_n]
lassign [$raise_gate getLocation] raise_x raise_y
drop_inst $raise_gate
new_inst sg13g2_nand4_1 eco_raise_nand [um $raise_x] [um $raise_y] [list {*}$raise_inputs D $pending_n Y $raise_n]

# The clk_cfg reset clears the first stage; synthesis names the second
# after request_sync
drop_tie $stage_0 RESET_B
[$stage_0 findITerm RESET_B] connect $cfg_reset_a
rename_inst $stage_0 {u_cfg_port.request_stages\[0\]$_DFF_PP0_}
rename_inst $stage_1 {u_cfg_port.request_sync$_DFF_P_}

# ------------------------------------------------------------------
# Stop clear of the restart guard and the blocked level
# ------------------------------------------------------------------

# The pulse flop takes clk_bf beside the hub's reset register and joins
# its scan chain there, ahead of the hold buffer that led to the next
# register.
# The clear goes through a delay gate before and after its gate, as the
# stop clears of the other units do: the pulse flop's early clk_bf leaf
# against the late clk_h leaves missed removal by 0.57 ns without them.
set pulse       [new_net u_cfg_port.u_stop_clear.pulse]
set pulse_d     [new_net eco_pulse_d]
set pulse_hi    [new_net eco_pulse_high]
set pulse_late  [new_net eco_pulse_late]
set clear_early [new_net eco_clear_early]
set clear_n     [new_net eco_clear_n]
new_inst sg13g2_tiehi eco_pulse_tie 1905.0 1795.5 [list L_HI $pulse_hi]
new_inst sg13g2_sdfrbpq_1 {u_cfg_port.u_stop_clear.pulse$_DFF_P_} 1905.0 1792.0 \
    [list CLK $bf_clock RESET_B $pulse_hi D $pulse_d SCD $rst_bf SCE $bf_scan_en Q $pulse]
new_inst sg13g2_nor2_1 eco_pulse_nor 1912.0 1788.0 [list A $pulse B $stop_n Y $pulse_d]
new_inst sg13g2_dlygate4sd3_1 eco_clear_delay_in 1895.0 1800.0 [list A $pulse X $pulse_late]
new_inst sg13g2_nand3b_1 eco_clear_nand 1880.0 1800.0 \
    [list A_N $test_mode B $rst_bf C $pulse_late Y $clear_early]
new_inst sg13g2_dlygate4sd3_1 eco_clear_delay_out 1870.0 1805.0 [list A $clear_early X $clear_n]
rewire $rst_bf_buf A $pulse

foreach inst [list $resume_0 $resume_1 $blocked] {
    drop_tie $inst RESET_B
    [$inst findITerm RESET_B] connect $clear_n
}
rename_inst $resume_0 {u_cfg_port.resume\[0\]$_DFF_PP0_}
rename_inst $resume_1 {u_cfg_port.resume\[1\]$_DFF_PP0_}

# The blocked flop holds the inverted level, as synthesis maps a flop
# that the clear sets: an inverter takes the place of the last hold
# buffer ahead of it, and the clk_cfg synchroniser takes its output
# without the inverter it had.
set blocked_in  [[$blocked_buf findITerm A] getNet]
set blocked_out [[$blocked_buf findITerm X] getNet]
lassign [$blocked_buf getLocation] buffer_x buffer_y
drop_inst $blocked_buf
new_inst sg13g2_inv_2 eco_blocked_inv [um $buffer_x] [um $buffer_y] [list A $blocked_in Y $blocked_out]
set inverted [[$blocked_inv findITerm Y] getNet]
drop_inst $blocked_inv
odb::dbNet_destroy $inverted
rewire $blocked_0 D $blocked_q
rename_inst $blocked {u_cfg_port.blocked$_DFF_PP1_}

# Only the new cells go to the route phase, which takes the wires off
# their nets. The one rewired net that no new cell is on loses its wires
# here.
foreach net [list $blocked_q] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set summary [open $report a]
puts $summary "edit: [edit_counts_text $::edit_counts]"
close $summary
write_db $::env(ECO_OUT)
write_lines $::env(ECO_OUT).insts [dict keys $::changed_insts]
write_lines $::env(ECO_OUT).counts $::edit_counts
exit 0
