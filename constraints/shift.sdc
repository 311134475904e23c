# ------------------------------------------------------------------
# shift.sdc   Mures-RBF scan shift and capture constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# clk_bf, which the test multiplexers put on both divided roots
set mux_s_out [get_pins *u_mux_s.u_cell/X]

create_clock -name clk_bf -period 50.0 [get_ports clk_bf]

# Forwarded clk_s, which is clk_bf itself in test mode
create_generated_clock -name clk_s_out -source $mux_s_out -master_clock clk_bf \
    -divide_by 1 [get_ports clk_s_o]

# Register port clock at the shift period, so that the scan ports also
# time the clk_cfg chain
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {clk_bf clk_s_out}]
set_clock_uncertainty -setup 1.00 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Test multiplexers select clk_bf and the resets bypass their synchronisers.
# scan_en_i stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode_i]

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
set at_clk_cfg [at_mean_arrival clk_cfg]

# Scan. The stitch lists the clk_cfg group last and gives it one chain,
# so chain 15 holds the clk_cfg registers and its ports time on clk_cfg,
# which has a tree of its own; the other chains shift on clk_bf.
set bf_scan_in   {}
set bf_scan_out  {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend bf_scan_in  "scan_in_i\[$chain\]"
    lappend bf_scan_out "scan_out_o\[$chain\]"
}
set_input_delay  {*}$at_clk_bf  -max 10.0 [get_ports [concat $bf_scan_in scan_en_i]]
set_input_delay  {*}$at_clk_bf  -min  0.0 [get_ports [concat $bf_scan_in scan_en_i]]
set_output_delay {*}$at_clk_bf  -max 10.0 [get_ports $bf_scan_out]
set_output_delay {*}$at_clk_bf  -min  0.0 [get_ports $bf_scan_out]
set_input_delay  {*}$at_clk_cfg -max 10.0 [get_ports {scan_in_i[15]}]
set_input_delay  {*}$at_clk_cfg -min  0.0 [get_ports {scan_in_i[15]}]
set_output_delay {*}$at_clk_cfg -max 10.0 [get_ports {scan_out_o[15]}]
set_output_delay {*}$at_clk_cfg -min  0.0 [get_ports {scan_out_o[15]}]

# North resets
set_input_delay {*}$at_clk_bf -max 4.0 [get_ports rst_bf_n]
set_input_delay {*}$at_clk_bf -min 0.0 [get_ports rst_bf_n]

# In test mode the tester drives each domain reset straight through the
# bypass of its synchroniser, onto the whole reset tree of its domain.
# The port has no clock: the tester changes it at the start of a 50 ns
# shift cycle and clocks at mid-cycle, so 25 ns are there; the bound
# keeps 5 ns of that, and the hold check is dropped.
set async_resets [get_ports {rst_h_n rst_s_n rst_cfg_n}]
set_max_delay 20.0 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# North register port, on its own clock as in functional mode
set_input_delay  {*}$at_clk_cfg -max 20.0 [get_ports cfg_*_i]
set_input_delay  {*}$at_clk_cfg -min  0.0 [get_ports cfg_*_i]
set_output_delay {*}$at_clk_cfg -max 20.0 [get_ports cfg_*_o]
set_output_delay {*}$at_clk_cfg -min  0.0 [get_ports cfg_*_o]

# South samples
set_input_delay {*}$at_clk_bf -max 15.0 [get_ports s_*]
set_input_delay {*}$at_clk_bf -min  0.0 [get_ports s_*]

# West sums
set_input_delay {*}$at_clk_bf -max 6.8 [get_ports w_*]
set_input_delay {*}$at_clk_bf -min 0.0 [get_ports w_*]

# East sums and beam
set_output_delay {*}$at_clk_bf -max 6.8 [get_ports e_*]
set_output_delay {*}$at_clk_bf -min 0.0 [get_ports e_*]
set_output_delay {*}$at_clk_bf -max 8.5 [get_ports b_*]
set_output_delay {*}$at_clk_bf -min 0.0 [get_ports b_*]

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------

# The register bridge still crosses between clk_cfg and clk_bf through
# its synchronisers, and the two trees are not balanced against each
# other. Keep the functional bound of one clk_bf period less margin and
# drop hold across the crossing. The two clocks shift in step, and a
# capture cycle pulses only one of them, because hold between clk_cfg
# and clk_bf registers is not timed. Every clock gate sits on clk_bf in
# test mode, and its enable counts as an endpoint. Ports keep their own
# budgets and are left out.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter is_clock_gate *] \
    -filter "lib_pin_name == GATE"]
set cfg_launch  [all_registers -clock clk_cfg -clock_pins]
set cfg_capture [all_registers -clock clk_cfg -data_pins]
set bf_launch   [all_registers -clock clk_bf -clock_pins]
set bf_capture  [concat [all_registers -clock clk_bf -data_pins] $gate_enables]
set_max_delay 8.0 -ignore_clock_latency -from $cfg_launch -to $bf_capture
set_max_delay 8.0 -ignore_clock_latency -from $bf_launch  -to $cfg_capture
set_false_path -hold -from $cfg_launch -to $bf_capture
set_false_path -hold -from $bf_launch  -to $cfg_capture
