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

set ::clock_tree_built 1
read_constraints $::env(SDC)

# ------------------------------------------------------------------
# Parasitics and abstract, once
# ------------------------------------------------------------------

if {![file exists $final_dir/final.spef]} {
    define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $final_dir/final.spef.new
    file rename -force $final_dir/final.spef.new $final_dir/final.spef
    write_abstract_lef -bloat_occupied_layers $final_dir/mures_rbf.lef
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

read_spef $final_dir/final.spef
write_timing_model -library_name mures_rbf_$corner -cell_name mures_rbf $final_dir/mures_rbf_$corner.lib
