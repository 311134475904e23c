# ------------------------------------------------------------------
# cap_margin.tcl   Setup and hold with scaled wire capacitance
# ------------------------------------------------------------------

# Run as "ODB=... WORK=... CORNER=slow|fast openroad -no_init -exit
# scripts/cap_margin.tcl". The flow's extraction does not see the metal
# fill, so this reads the routed design with every wire capacitance raised
# by each factor in FACTORS on top of the corner's spread, in the mode MODE
# (func, the default, or shift).
#
# With FILL naming the list that scripts/fill_boxes.py writes from the
# filled GDS, the fill's rectangles join the extraction as metal of the
# ground net, which bounds the floating fill's capacitance from above.
# The script then extracts once without and once with the fill, fails
# unless the capacitance rose, and ends with a verdict on the first
# factor: "fill_timing: PASS" when it has no negative slack and no pin
# over the slew or capacitance limits of the Liberty files and the SDC.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank         RM_IHPSG13_2P_512x32_c2_bm_bist
set corner       $::env(CORNER)
set factors      [expr {[info exists ::env(FACTORS)] ? $::env(FACTORS) : "1.0 1.1 1.3"}]
set mode         [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set fill         [expr {[info exists ::env(FILL)] ? $::env(FILL) : ""}]
if {$mode ni {func shift}} {
    puts "cap margin: FAIL, no mode '$mode'"
    exit 1
}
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
read_sdc $project_dir/constraints/$mode.sdc

# Ground and coupling capacitance of every signal net, in pF
proc wire_capacitance {block} {
    set total 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set total [expr {$total + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    }
    return [expr {$total / 1000.0}]
}

# The fill's rectangles, in nanometres, as wires of the ground net
proc add_fill {block path} {
    if {[$block getDbUnitsPerMicron] != 1000} {
        puts "cap margin: FAIL, the database's unit is not 1 nm"
        exit 1
    }
    set ground {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "GROUND"} {
            set ground $net
            break
        }
    }
    if {$ground eq ""} {
        puts "cap margin: FAIL, the database has no ground net"
        exit 1
    }
    if {[catch {open $path} file]} {
        puts "cap margin: FAIL, cannot read $path"
        exit 1
    }
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set wire  [odb::dbSWire_create $ground ROUTED]
    set count 0
    set line_number 0
    while {[gets $file line] >= 0} {
        incr line_number
        if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5} {
            puts "cap margin: FAIL, $path line $line_number is not 'LAYER XL YL XH YH'"
            exit 1
        }
        lassign $line name xl yl xh yh
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq "" || [$layer getType] ne "ROUTING"} {
            puts "cap margin: FAIL, $path line $line_number names no routing layer"
            exit 1
        }
        foreach value [list $xl $yl $xh $yh] {
            if {![string is integer -strict $value]} {
                puts "cap margin: FAIL, $path line $line_number has a coordinate that is not an integer"
                exit 1
            }
        }
        if {$xl >= $xh || $yl >= $yh || $xl < [$die xMin] || $yl < [$die yMin] || $xh > [$die xMax] || $yh > [$die yMax]} {
            puts "cap margin: FAIL, $path line $line_number is empty or outside the die"
            exit 1
        }
        odb::dbSBox_create $wire $layer $xl $yl $xh $yh STRIPE
        incr count
    }
    close $file
    if {$count == 0} {
        puts "cap margin: FAIL, $path holds no fill"
        exit 1
    }
    return [list $count [$ground getName]]
}

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
if {$fill ne ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set bare [wire_capacitance $block]
    lassign [add_fill $block $fill] count ground
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$fill ne ""} {
    set filled [wire_capacitance $block]
    puts [format "Fill: %d rectangles as wires of %s; wire capacitance %.1f pF without fill, %.1f pF with (%+.1f%%)" \
        $count $ground $bare $filled [expr {100.0 * ($filled / $bare - 1.0)}]]
    if {!($filled > $bare)} {
        puts "fill_timing: FAIL, the extraction did not read the fill"
        exit 1
    }
}

# Total capacitance of a SPEF's nets, in its own unit
proc spef_total {path} {
    set file [open $path]
    set total 0.0
    set nets 0
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set total [expr {$total + [lindex $line 2]}]
            incr nets
        }
    }
    close $file
    if {$nets == 0} {
        puts "cap margin: FAIL, $path holds no net"
        exit 1
    }
    return $total
}

# adjust_rc scales the values of the extraction, not those of its last
# call. Each SPEF is held to the nominal one written first, so that a
# scale that was not applied stops the script.
set nominal_spef $::env(WORK)/${mode}_${corner}_nominal.spef
write_spef $nominal_spef
set nominal [spef_total $nominal_spef]
puts [format "%-8s %-8s %-8s %-8s %10s %10s" Mode Corner Factor Scale "WNS (ns)" "TNS (ns)"]
foreach factor $factors {
    set scale [expr {$spread * $factor}]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    set spef $::env(WORK)/${mode}_${corner}_$factor.spef
    write_spef $spef
    set ratio [expr {[spef_total $spef] / $nominal}]
    if {abs($ratio / $scale - 1.0) > 0.001} {
        puts [format "cap margin: FAIL, %s holds %.4f times the extracted capacitance, not %.4f" $spef $ratio $scale]
        exit 1
    }
    read_spef $spef
    set worst [sta::worst_slack_cmd $check]
    set total [sta::total_negative_slack_cmd $check]
    if {![string is double -strict $worst] || abs($worst) > 1e-3} {
        puts "cap margin: FAIL, no slack read at factor $factor"
        exit 1
    }
    puts [format "%-8s %-8s %-8s %-8.3f %10s %10s" $mode $corner $factor $scale \
        [sta::format_time $worst 3] [sta::format_time $total 3]]
    if {![info exists first]} {
        set first $worst
        set slews [sta::max_slew_violation_count]
        set caps  [sta::max_capacitance_violation_count]
    }
}
if {$fill ne ""} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set verdict [expr {$first >= 0.0 && $slews == 0 && $caps == 0 ? "PASS" : "FAIL"}]
    puts [format "fill_timing: %s, %s %s at %s with fill, factor %s: %s ns; %d slew and %d capacitance violations" \
        $verdict $mode $kind $corner [lindex $factors 0] [sta::format_time $first 3] $slews $caps]
    if {$verdict ne "PASS"} {
        exit 1
    }
}
