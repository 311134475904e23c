# ------------------------------------------------------------------
# common.tcl   Session setup and checks shared by the stages
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set reports_dir  $::env(REPORTS_DIR)
file mkdir $reports_dir

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

proc read_physical_views {} {
    global platform_dir sram_dir bank_master
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$bank_master.lef
}

# Slow corner only, which is what placement is judged on
proc read_timing_views {} {
    global platform_dir sram_dir bank_master
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib
}

# Both corners in one session, for the stages that repair hold
proc read_corner_views {} {
    global platform_dir sram_dir bank_master
    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib
}

# The platform's tracks miss the cell grid, so Metal1 to Metal5 follow
# the 0.48 um site and the 0.42 um horizontal pitch instead.
proc set_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
}

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------

proc bank_instances {} {
    global bank_master
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} {
            lappend banks $inst
        }
    }
    if {[llength $banks] != 8} {
        utl::error FLW 1 "found [llength $banks] instances of $bank_master, expected 8"
    }
    return $banks
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Banks must be fixed, R0 or MX, on the manufacturing grid, inside the
# core and apart by at least two halos.
proc check_banks {} {
    global bank_halo
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set halo  [expr {round($bank_halo * [$block getDefUnits])}]
    set faults {}
    set boxes {}
    foreach bank [bank_instances] {
        set name [$bank getName]
        set box  [$bank getBBox]
        if {![$bank isFixed]} {
            lappend faults "$name is [$bank getPlacementStatus], not fixed"
        }
        if {[$bank getOrient] ni {R0 MX}} {
            lappend faults "$name has orientation [$bank getOrient]"
        }
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid != 0} {
                lappend faults "$name is off the manufacturing grid"
                break
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 + $halo && $ox0 < [$box xMax] + $halo &&
                [$box yMin] < $oy1 + $halo && $oy0 < [$box yMax] + $halo} {
                lappend faults "$name is closer than one halo to $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {[llength $faults]} {
        utl::error FLW 2 "illegal bank placement:\n  [join $faults "\n  "]"
    }
}

# Every supply pin must sit on its own net, and both nets must pass
# the grid check. Before placement only fixed cells can be judged.
proc check_supplies {{placed 1}} {
    global reports_dir
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getName] ne $expected} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        set shown [lrange $faults 0 19]
        utl::error FLW 3 "[llength $faults] supply pins off their nets:\n  [join $shown "\n  "]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $reports_dir/grid_$net.rpt {*}[expr {$placed ? "" : "-floorplanning"}]
    }
}

# Any object that the SDC names and the design lacks stops the run.
proc read_constraints {sdc} {
    tee -variable ::sdc_log [list read_sdc $sdc]
    set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $::sdc_log]
    if {[llength $unmatched]} {
        utl::error FLW 4 "$sdc names objects that do not exist:\n  [join $unmatched "\n  "]"
    }
}

# Every instance must be placed and legal
proc check_legal {name} {
    global reports_dir
    set unplaced {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
        }
    }
    if {[llength $unplaced]} {
        utl::error FLW 5 "[llength $unplaced] instances are not placed:\n  [join [lrange $unplaced 0 19] "\n  "]"
    }
    if {[catch {check_placement -verbose -report_file_name $reports_dir/${name}_placement.rpt} message]} {
        utl::error FLW 6 "illegal placement after $name, see ${name}_placement.rpt: $message"
    }
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Worst and total setup and hold slack by capture clock and corner
proc report_slack_by_clock {file} {
    set report [open $file w]
    puts $report [format "%-10s %-6s %9s %11s %9s %11s %9s" \
        clock corner "WNS (ns)" "TNS (ns)" "WHS (ns)" "THS (ns)" endpoints]
    foreach corner {slow fast} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach side {max min} {
                set worst($name,$side) 0.0
                set total($name,$side) 0.0
            }
            set ends($name) 0
        }
        foreach side {max min} {
            foreach path [find_timing_paths -path_delay $side -scenes $corner \
                              -group_path_count 1000000 -endpoint_path_count 1] {
                if {$path eq "NULL"} {
                    continue
                }
                set clock [get_property $path endpoint_clock]
                if {$clock in {"" NULL}} {
                    continue
                }
                set name  [get_name $clock]
                set slack [get_property $path slack]
                if {$side eq "max"} {
                    incr ends($name)
                }
                set worst($name,$side) [expr {min($worst($name,$side), $slack)}]
                if {$slack < 0} {
                    set total($name,$side) [expr {$total($name,$side) + $slack}]
                }
            }
        }
        foreach clock [lsort [array names ends]] {
            puts $report [format "%-10s %-6s %9.3f %11.3f %9.3f %11.3f %9d" $clock $corner \
                $worst($clock,max) $total($clock,max) $worst($clock,min) $total($clock,min) $ends($clock)]
        }
    }
    close $report
    set channel [open $file]
    puts [read $channel]
    close $channel
}

# The net that roots a register's clock tree, found by walking up the
# clock path past the buffers that the tree builder inserted
proc clock_root_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver getSourceType] ne "TIMING" ||
            ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]] ||
            [string match clkbuf_regs_* [$driver getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Clock pins held to the register clock-pin slew limit. all_registers
# leaves out the clock gates, whose clock pins are tree sinks as well.
proc clock_sink_pins {} {
    set pins  [all_registers -clock_pins]
    set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*" *]
    if {[llength $gates]} {
        lappend pins {*}[get_pins -of_objects $gates -filter "direction == input && lib_pin_name == CLK"]
    }
    return $pins
}

# Register clock pins by the root of their tree. Banks are kept apart.
proc leaves_by_root {} {
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set root  [clock_root_net [$iterm getNet]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            append root " banks"
        }
        dict lappend leaves $root $pin
    }
    return $leaves
}

# The worst path that the search keeps for a vertex was seen to lag
# behind netlist edits, so every path at the vertex is read instead.
proc latest_arrival {pin} {
    set time ""
    foreach corner {slow fast} {
        set arrival [corner_arrival $pin max $corner]
        if {$arrival ne "" && ($time eq "" || $arrival > $time)} {
            set time $arrival
        }
    }
    return $time
}

# Rising clock arrival at a pin at one corner, the earliest (min) or
# latest (max) over the clocks that reach it. The search's own tags for
# a generated clock's source latency are skipped, because they hold one
# corner for both.
proc corner_arrival {pin side corner} {
    set time ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag  [$path tag]
        if {[lindex $tag 1] ne $corner || ![string match "*(clock prop)*" $tag]} {
            continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$time eq "" || ($side eq "max" ? $arrival > $time : $arrival < $time)} {
            set time $arrival
        }
    }
    $paths finish
    return $time
}

# Latest rising clock arrival at every register clock pin, by tree root
# and by clock. The divider flops on the trunk form the clock-generation
# group and are kept out of the clk_bf domain. Banks are listed apart,
# and roots that differ only in an index share a row.
proc report_leaf_latency {file} {
    sta::worst_slack_cmd max
    dict for {root pins} [leaves_by_root] {
        foreach pin $pins {
            set time [latest_arrival $pin]
            if {$time eq ""} {
                continue
            }
            set clocks [get_property $pin clocks]
            if {[string match clk_bf_trunk* $root]} {
                set domain clock_generation
            } elseif {[llength $clocks]} {
                set domain [get_name [lindex $clocks 0]]
            } else {
                set domain unclocked
            }
            if {[string match "* banks" $root]} {
                append domain " banks"
            }
            lappend by_root([regsub -all {\\?\[\d+\\?\]} $root {[*]}]) $time
            lappend by_domain($domain) $time
        }
    }
    set report [open $file w]
    foreach {title table} {"tree root" by_root domain by_domain} {
        puts $report [format "%-40s %7s %9s %9s %9s %9s" $title sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
        foreach key [lsort [array names $table]] {
            set values [set ${table}($key)]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%-40s %7d %9.3f %9.3f %9.3f %9.3f" \
                $key [llength $values] $low $mean $high [expr {$high - $low}]]
        }
        puts $report ""
    }
    close $report
    set channel [open $file]
    puts [read $channel]
    close $channel
}
