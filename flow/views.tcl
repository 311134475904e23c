# ------------------------------------------------------------------
# views.tcl   Parasitics, abstract and timing model of the block
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set final_dir $::env(FINAL_DIR)
set corner    $::env(VIEW_CORNER)

read_db $final_dir/final.odb

# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output and hides hold misses at the chip level.
set cells(slow) slow_1p08V_125C
set cells(typ)  typ_1p20V_25C
set cells(fast) fast_1p32V_m40C
set banks(slow) slow_1p08V_125C
set banks(typ)  typ_1p20V_25C
set banks(fast) fast_1p32V_m55C
read_liberty $platform_dir/lib/sg13g2_stdcell_$cells($corner).lib
read_liberty $sram_dir/lib/${bank_master}_$banks($corner).lib

# write_timing_model counts the clock port's driving cell into every
# arc, which shows the chip level some 25 ps of hold margin that a flat
# analysis does not have. The views read the SDC with the two clock
# ports left out of the driving-cell list; a change of that line in the
# SDC stops the session here rather than pass unseen.
set channel [open $::env(SDC)]
set sdc_text [read $channel]
close $channel
set driving_line {set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]}
if {[string first $driving_line $sdc_text] < 0} {
    utl::error FLW 80 "$::env(SDC) has no line '$driving_line' to take the clock ports out of"
}
set sdc_text [string map [list $driving_line \
    {set_driving_cell -lib_cell sg13g2_buf_4 [delete_from_list [all_inputs] [get_ports {clk_bf clk_cfg}]]}] $sdc_text]
set views_sdc $reports_dir/views_$corner.sdc
set channel [open $views_sdc w]
puts -nonewline $channel $sdc_text
close $channel

set ::clock_tree_built 1
read_constraints $views_sdc

# ------------------------------------------------------------------
# Parasitics and abstract, once
# ------------------------------------------------------------------

# The rules hold nominal values: the typical corner reads them as they
# are, the slow corner with 12% more wire capacitance and the fast corner
# with 12% less, as sign-off's corners take them (as in extract.tcl).
if {![file exists $final_dir/final.spef]} {
    define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $final_dir/final_typ.spef.new
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $final_dir/final_slow.spef.new
    adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
    write_spef $final_dir/final_fast.spef.new
    foreach spread {slow fast} {
        file rename -force $final_dir/final_$spread.spef.new $final_dir/final_$spread.spef
    }
    write_abstract_lef -bloat_occupied_layers $final_dir/mures_rbf.lef.new
    set abstract_lef $final_dir/mures_rbf.lef.new
    source $::env(FLOW_DIR)/abstract_antenna.tcl
    file rename -force $final_dir/mures_rbf.lef.new $final_dir/mures_rbf.lef
    file rename -force $final_dir/final_typ.spef.new $final_dir/final.spef
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

set spef(slow) $final_dir/final_slow.spef
set spef(typ)  $final_dir/final.spef
set spef(fast) $final_dir/final_fast.spef
read_spef $spef($corner)
write_timing_model -library_name mures_rbf_$corner -cell_name mures_rbf $final_dir/mures_rbf_$corner.lib.new
file rename -force $final_dir/mures_rbf_$corner.lib.new $final_dir/mures_rbf_$corner.lib
