# ------------------------------------------------------------------
# handoff_timing.tcl   Timing of the hand-off views, one mode and corner
# ------------------------------------------------------------------

# Run as "HANDOFF=build/handoff MODE=func CORNER=slow sta -no_splash -exit
# scripts/handoff_timing.tcl". It reads only the hand-off netlist, SPEF and
# SDC with the kit's Liberty files, as a chip team would. With OUT it also
# writes the timing report. The last line gives the worst setup and hold.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "handoff timing: FAIL, $message"
    exit 1
}

set handoff [setting HANDOFF build/handoff]
set mode    [setting MODE func]
set corner  [setting CORNER slow]
set out     [setting OUT ""]

set views {
    slow {sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
    stop "no corner '$corner'"
}
lassign [dict get $views $corner] cell_view bank_view
set bank RM_IHPSG13_2P_512x32_c2_bm_bist
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_view.lib
set bank_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${bank}_$bank_view.lib
set netlist  $handoff/mures_rbf.v
set spef     $handoff/mures_rbf_$corner.spef
set sdc      $handoff/mures_rbf_$mode.sdc
foreach file [list $cell_lib $bank_lib $netlist $spef $sdc] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}

# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $bank_lib
read_verilog $netlist
link_design mures_rbf
read_spef $spef
read_sdc $sdc

# As at sign-off: recovery, removal and clock gating checks are timed
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set worst_setup [sta::worst_slack_cmd max]
set worst_hold  [sta::worst_slack_cmd min]
set summary [format "handoff timing: %s %s setup %.6f hold %.6f" $mode $corner \
    [sta::time_sta_ui $worst_setup] [sta::time_sta_ui $worst_hold]]
if {$out eq ""} {
    puts $summary
    exit 0
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc ns {time} {
    return [format %.3f [sta::time_sta_ui $time]]
}

proc name {object} {
    if {$object in {"" NULL}} {
        return "-"
    }
    return [get_full_name $object]
}

# The path end with the least slack of a list, or "" for none
proc worst_end {found} {
    set worst ""
    foreach end $found {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc title {text} {
    line
    line [string repeat = 78]
    line $text
    line [string repeat = 78]
}

# Endpoints are grouped by their capture clock and their kind of check.
# Bounds set by set_max_delay are kept apart from the clock's own paths.
proc group_of {end} {
    set clock [name [$end target_clk]]
    if {$clock eq "-"} {
        set clock unclocked
    }
    set role [$end check_role]
    if {[$end is_path_delay]} {
        set kind "max delay"
    } elseif {$role in {setup hold}} {
        set kind registers
    } elseif {[string match "output *" $role]} {
        set kind outputs
    } elseif {$role in {recovery removal}} {
        set kind "recovery, removal"
    } elseif {[string match "*gating*" $role]} {
        set kind "clock gating"
    } else {
        set kind $role
    }
    return "$clock, $kind"
}

# Every line goes through the timer's own report, so that the text and
# the timer's path reports keep their order in the file.
proc line {{text ""}} {
    sta::report_line $text
}

sta::redirect_file_begin $out.new

line "Mures-RBF timing, mode $mode, corner $corner"
line "Views: [file tail $netlist], [file tail $spef], [file tail $sdc]"
line "Liberty: $cell_view.lib (flow's copy of the kit), ${bank}_$bank_view.lib"
line "Recovery, removal and clock gating checks included. Times in ns."
line
line [format "Worst setup %s ns, worst hold %s ns" [ns $worst_setup] [ns $worst_hold]]

# ------------------------------------------------------------------
# Summary by clock group
# ------------------------------------------------------------------

title "1 Summary by clock group"
foreach side {max min} {
    set slacks($side) {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set group [group_of $end]
        set slack [$end slack]
        dict lappend slacks($side) $group $slack
    }
}
line [format "%-32s %9s %10s %8s %9s %10s %8s" \
    "group (capture clock, check)" "WNS" "TNS" "ends" "WHS" "THS" "ends"]
line [string repeat - 92]
set groups [lsort -unique [concat [dict keys $slacks(max)] [dict keys $slacks(min)]]]
foreach group $groups {
    set fields {}
    foreach side {max min} {
        if {![dict exists $slacks($side) $group]} {
            lappend fields - - 0
            continue
        }
        set values [dict get $slacks($side) $group]
        set total 0.0
        foreach value $values {
            if {$value < 0} {
                set total [expr {$total + $value}]
            }
        }
        lappend fields [ns [tcl::mathfunc::min {*}$values]] [ns $total] [llength $values]
    }
    line [format "%-32s %9s %10s %8s %9s %10s %8s" $group {*}$fields]
}

# ------------------------------------------------------------------
# Worst paths of each group
# ------------------------------------------------------------------

title "2 Worst endpoints and worst path of each group, setup"
report_checks -path_delay max -format end -group_path_count 10 -endpoint_path_count 1 -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3

title "3 Worst endpoints and worst path of each group, hold"
report_checks -path_delay min -format end -group_path_count 10 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

# ------------------------------------------------------------------
# Crossings between the beamformer clocks
# ------------------------------------------------------------------

title "4 Crossings between clk_bf, clk_h and clk_s"
set beam_clocks {clk_bf clk_h clk_s}
set present {}
foreach clock $beam_clocks {
    if {[llength [get_clocks -quiet $clock]]} {
        lappend present $clock
    }
}
if {[llength $present] < 2} {
    line "Only [join $present {, }] is defined in this mode, which times the divided roots on clk_bf; no crossing."
} else {
    line [format "%-16s %9s %9s  %s" pair setup hold "worst setup path"]
    line [string repeat - 92]
    set pairs {}
    foreach launch $present {
        foreach capture $present {
            if {$launch eq $capture} {
                continue
            }
            set fields {}
            foreach side {max min} {
                set worst [worst_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                    -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
                if {$worst eq ""} {
                    lappend fields -
                    set path($side) "no path"
                } else {
                    lappend fields [ns [$worst slack]]
                    set path($side) "[name [get_property $worst startpoint]] to [name [$worst pin]]"
                }
            }
            if {[lindex $fields 0] ne "-" || [lindex $fields 1] ne "-"} {
                lappend pairs [list $launch $capture]
            }
            line [format "%-16s %9s %9s  %s" "$launch>$capture" {*}$fields $path(max)]
        }
    }
    foreach pair $pairs {
        lassign $pair launch capture
        foreach side {max min} {
            line
            line "Worst [dict get {max setup min hold} $side] path from $launch to $capture"
            report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                -format full_clock_expanded -fields {slew cap fanout} -digits 3
        }
    }
}

# ------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------

title "5 Port paths"
set buses {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    regsub {\[\d+\]$} [get_full_name $port] {} bus
    dict lappend buses [list $bus $direction] $port
}

# A search that starts from an input which gates the clock ahead of its
# own reference pin does not end (scan_en_i in shift mode), so paths of
# inputs are found through the port instead of from it.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [get_full_name $source] 1
    }
}

proc no_path {port} {
    if {[dict exists $::clock_sources [get_full_name $port]]} {
        return "clock"
    }
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        return "constant $value"
    }
    return "no constrained path"
}
line [format "%-16s %-4s %5s %9s %9s  %s" port dir bits setup hold "worst setup path"]
line [string repeat - 92]
set port_paths {}
foreach key [lsort -index 0 [dict keys $buses]] {
    lassign $key bus direction
    set ports [dict get $buses $key]
    set fields {}
    foreach side {max min} {
        set through [expr {$direction eq "input" ? "-through" : "-to"}]
        set worst [worst_end [find_timing_paths $through $ports -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]]
        if {$worst eq ""} {
            lappend fields -
            set path($side) [no_path [lindex $ports 0]]
        } else {
            lappend fields [ns [$worst slack]]
            set path($side) "[name [get_property $worst startpoint]] to [name [$worst pin]]"
            dict set port_paths $bus $direction $side 1
        }
    }
    line [format "%-16s %-4s %5d %9s %9s  %s" $bus [string range $direction 0 2] [llength $ports] {*}$fields $path(max)]
}
dict for {bus directions} $port_paths {
    dict for {direction sides} $directions {
        set through [expr {$direction eq "input" ? "-through" : "-to"}]
        foreach side [dict keys $sides] {
            line
            line "Worst [dict get {max setup min hold} $side] path of $bus"
            report_checks $through [dict get $buses [list $bus $direction]] -path_delay $side \
                -format full_clock_expanded -fields {slew cap fanout} -digits 3
        }
    }
}

sta::redirect_file_end
file rename -force $out.new $out
puts $summary
