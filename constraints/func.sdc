# ------------------------------------------------------------------
# func.sdc   Mures-RBF functional mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# clk_bf and its divided roots
set mux_h_out [get_pins *u_mux_h.u_cell/X]
set mux_s_out [get_pins *u_mux_s.u_cell/X]

create_clock -name clk_bf -period 8.474 [get_ports clk_bf]

# Both divided clocks rise with clk_bf on every fourth edge, and clk_h
# also rises midway. They are defined on the test multiplexer outputs,
# which are the divided roots, because the tree builder stops on a
# generated clock at a divider flop's own output.
create_generated_clock -name clk_h -source [get_ports clk_bf] -divide_by 2 $mux_h_out
create_generated_clock -name clk_s -source [get_ports clk_bf] -divide_by 4 $mux_s_out

# Forwarded clk_s
create_generated_clock -name clk_s_out -source $mux_s_out -master_clock clk_s \
    -divide_by 1 [get_ports clk_s_o]

# Register port clock
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {clk_bf clk_h clk_s clk_s_out}]
set_clock_uncertainty -setup 1.00 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Test multiplexers pass the divided clocks in functional mode
set_case_analysis 0 [get_ports test_mode_i]

# Root gates follow their enables and the scan chains stay still
set_case_analysis 0 [get_ports scan_en_i]

# ------------------------------------------------------------------
# Variation, drivers and loads
# ------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]

set_load 0.010 [get_ports {e_* cfg_*_o scan_out_o}]
set_load 0.020 [get_ports {b_* clk_s_o}]

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set at_clk_bf  [at_mean_arrival clk_bf]
set at_clk_h   [at_mean_arrival clk_h]
set at_clk_cfg [at_mean_arrival clk_cfg]

# North resets
set_input_delay {*}$at_clk_bf -max 4.0 [get_ports rst_bf_n]
set_input_delay {*}$at_clk_bf -min 0.0 [get_ports rst_bf_n]

# The other resets are asynchronous and enter only through their
# synchronisers. They have no clock, so bound them to one clk_bf period
# less margin and drop the hold check.
set async_resets [get_ports {rst_h_n rst_s_n rst_cfg_n}]
set_max_delay 8.0 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# North register port
set_input_delay  {*}$at_clk_cfg -max 20.0 [get_ports cfg_*_i]
set_input_delay  {*}$at_clk_cfg -min  0.0 [get_ports cfg_*_i]
set_output_delay {*}$at_clk_cfg -max 20.0 [get_ports cfg_*_o]
set_output_delay {*}$at_clk_cfg -min  0.0 [get_ports cfg_*_o]

# South samples, counted from the clk_s_o pin
set_input_delay -clock clk_s_out -max 15.0 [get_ports s_*]
set_input_delay -clock clk_s_out -min  0.0 [get_ports s_*]

# West sums
set_input_delay {*}$at_clk_h -max 6.8 [get_ports w_*]
set_input_delay {*}$at_clk_h -min 0.0 [get_ports w_*]

# East sums and beam
set_output_delay {*}$at_clk_h -max 6.8 [get_ports e_*]
set_output_delay {*}$at_clk_h -min 0.0 [get_ports e_*]
set_output_delay {*}$at_clk_h -max 8.5 [get_ports b_*]
set_output_delay {*}$at_clk_h -min 0.0 [get_ports b_*]

# Scan inputs. Outside test mode they only reach the scan pins of the chain
# heads, so they get the short budget of an on-chip neighbour, on the clock
# of the head that each one feeds. Before the chains are stitched they feed
# nothing and stay on clk_bf.
foreach port [get_ports scan_in_i*] {
    set head_clock clk_bf
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
            foreach clock [get_property $clock_pin clocks] {
                set head_clock [get_name $clock]
            }
        }
    }
    if {![info exists at_head($head_clock)]} {
        set at_head($head_clock) [at_mean_arrival $head_clock]
    }
    set_input_delay {*}$at_head($head_clock) -max 2.0 $port
    set_input_delay {*}$at_head($head_clock) -min 0.0 $port
}

# Scan outputs
set_output_delay {*}$at_clk_bf -max 10.0 [get_ports scan_out_o]
set_output_delay {*}$at_clk_bf -min  0.0 [get_ports scan_out_o]

# Outside test mode nothing samples the scan outputs, which copy the
# last register of each chain. Until the chains are stitched they are
# tied low and there is nothing to cut.
set chain_ends [get_fanin -to [get_ports scan_out_o] -flat -startpoints_only]
if {[llength [get_pins -quiet $chain_ends -filter is_register_clock]]} {
    set_false_path -to [get_ports scan_out_o]
}

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

# The register bridge crosses between clk_cfg and the beamformer clocks
# by a level handshake through two-flop synchronisers, with the transfer
# fields held until the far side acknowledges. Bound each crossing to
# one clk_bf period less margin and drop hold, which has no meaning
# between unrelated clocks. The held-state word gates decode the held
# address, so clock gate enables count as endpoints. Ports keep their
# own budgets and are left out.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter is_clock_gate *] \
    -filter "lib_pin_name == GATE"]
set cfg_launch   [all_registers -clock clk_cfg -clock_pins]
set cfg_capture  [all_registers -clock clk_cfg -data_pins]
set beam_launch  [all_registers -clock {clk_bf clk_h clk_s} -clock_pins]
set beam_capture [concat [all_registers -clock {clk_bf clk_h clk_s} -data_pins] $gate_enables]
set_max_delay 8.0 -ignore_clock_latency -from $cfg_launch  -to $beam_capture
set_max_delay 8.0 -ignore_clock_latency -from $beam_launch -to $cfg_capture
set_false_path -hold -from $cfg_launch  -to $beam_capture
set_false_path -hold -from $beam_launch -to $cfg_capture

# The clk_cfg reset also clears the first stage of the request
# synchroniser on clk_h. The request is cleared by the same reset, so the
# release cannot change the stage, and the path is bounded as a crossing
# rather than timed for recovery and removal against clk_h.
set request_clear [get_pins -of_objects [get_cells -hierarchical *request_stages*] \
    -filter "lib_pin_name == RESET_B"]
set_max_delay 8.0 -ignore_clock_latency -from $cfg_launch -to $request_clear
set_false_path -hold -from $cfg_launch -to $request_clear
