# ------------------------------------------------------------------
# cap_margin.tcl   Setup and hold with scaled wire capacitance
# ------------------------------------------------------------------

# Run as "ODB=... WORK=... CORNER=slow|fast openroad -no_init -exit
# scripts/cap_margin.tcl". The extraction does not see the metal fill, so
# this reads the routed design with every wire capacitance raised by each
# factor in FACTORS on top of the corner's spread.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank         RM_IHPSG13_2P_512x32_c2_bm_bist
set corner       $::env(CORNER)
set factors      [expr {[info exists ::env(FACTORS)] ? $::env(FACTORS) : "1.0 1.1 1.3"}]
file mkdir $::env(WORK)

# Corner views and spread
switch -- $corner {
    slow {
        set cells  sg13g2_stdcell_slow_1p08V_125C
        set banks  ${bank}_slow_1p08V_125C
        set spread 1.12
        set check  max
    }
    fast {
        set cells  sg13g2_stdcell_fast_1p32V_m40C
        set banks  ${bank}_fast_1p32V_m55C
        set spread 0.88
        set check  min
    }
    default {
        puts "cap margin: FAIL, no corner '$corner'"
        exit 1
    }
}

read_db $::env(ODB)
read_liberty $platform_dir/lib/$cells.lib
read_liberty $sram_dir/lib/$banks.lib
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# adjust_rc scales the values held, so each step is relative to the last
puts [format "%-8s %-8s %-8s %10s %10s" Corner Factor Scale "WNS (ns)" "TNS (ns)"]
set applied 1.0
foreach factor $factors {
    set scale [expr {$spread * $factor}]
    set step  [expr {$scale / $applied}]
    adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
    set applied $scale
    set spef $::env(WORK)/${corner}_$factor.spef
    write_spef $spef
    read_spef $spef
    set worst [sta::worst_slack_cmd $check]
    set total [sta::total_negative_slack_cmd $check]
    if {![string is double -strict $worst] || abs($worst) > 1e-3} {
        puts "cap margin: FAIL, no slack read at factor $factor"
        exit 1
    }
    puts [format "%-8s %-8s %-8.3f %10s %10s" $corner $factor $scale \
        [sta::format_time $worst 3] [sta::format_time $total 3]]
}
