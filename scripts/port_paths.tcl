# ------------------------------------------------------------------
# port_paths.tcl   West and East internal path delays, slow corner
# ------------------------------------------------------------------

# Run as "ODB=... openroad -no_init -exit scripts/port_paths.tcl". A path
# over the limit, or a port without a timed path, gives a non-zero exit.

set project_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "FAIL  $message"
    puts "port paths: FAIL"
    exit 1
}

set limit 6.55

# A built tree drives its leaves from buffers with a few dozen loads each
set leaf_fanout_max 100

# ------------------------------------------------------------------
# Database and views
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank     RM_IHPSG13_2P_512x32_c2_bm_bist

set odb [setting ODB ""]
if {$odb eq "" || ![file readable $odb]} {
    stop "ODB names no readable database: '$odb'"
}
suppress_message STA 1010

read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${bank}_slow_1p08V_125C.lib

# Clocks are propagated where the database has a tree, else ideal
array set net_leaves {}
foreach pin [all_registers -clock_pins] {
    incr net_leaves([get_full_name [get_nets -of_objects $pin]])
}
set widest 0
foreach net [array names net_leaves] {
    set widest [expr {max($widest, $net_leaves($net))}]
}
set clock_tree_built [expr {$widest <= $leaf_fanout_max}]

# The SDC comes first, because a load set after the parasitics is timed
# wrongly until they are read again.
read_sdc [setting SDC $project_dir/constraints/func.sdc]

set spef [setting SPEF ""]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

proc launch_edge {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [$path tag] -> clock mark]} {
        error "no launching clock in the tag of a path to [get_full_name [$path pin]]"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    return [list $clock [expr {[[sta::find_clock $clock] time $edge] * 1e9}]]
}

# Late arrival at the clock pin of the register that drives a pin. With
# ideal clocks every leaf is at its edge.
proc launch_arrival {output} {
    if {!$::clock_tree_built} {
        return 0.0
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $output]] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_max_rise]
        }
    }
    error "no register clock pin beside [get_full_name $output]"
}

set mean [mean_clock_arrival clk_h]

# West: path from the pin, setup, less the capturing leaf's offset from
# the mean clock arrival. East: launching leaf's offset from the mean,
# clock to output and path to the pin.
set rows {}
set missing {}
foreach side {west east} pattern {w_* e_*} direction {-from -to} {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set path_ends [find_timing_paths $direction $port -path_delay max]
        if {![llength $path_ends]} {
            lappend rows [list $side $name - - - FAIL]
            lappend missing $name
            continue
        }
        set path_end [lindex $path_ends 0]
        set path     [$path_end path]
        set start    [$path start_path]
        set arrival  [expr {[$path_end data_arrival_time] * 1e9}]
        if {$side eq "west"} {
            set register [get_full_name [$path_end pin]]
            set wire     [expr {$arrival - [$start arrival] * 1e9}]
            set setup    [expr {[$path_end margin] * 1e9}]
            set offset   [expr {[$path_end target_clk_delay] * 1e9 - $mean}]
            set internal [expr {$wire + $setup - $offset}]
        } else {
            set register [get_full_name [$start pin]]
            lassign [launch_edge $start] clock edge_time
            set offset   [expr {[launch_arrival [$start pin]] - $edge_time - $mean}]
            set internal [expr {$arrival - $edge_time - $mean}]
        }
        set verdict [expr {$internal > $limit ? "FAIL" : "PASS"}]
        lappend rows [list $side $name $register $internal $offset $verdict]
    }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

# One row for each bus, at its worst bit
set buses {}
foreach row $rows {
    lassign $row side name register internal offset verdict
    regsub {\[\d+\]$} $name "" bus
    dict lappend buses $bus $row
}

puts ""
puts [format "%-5s %-10s %5s %-12s %9s %9s %6s  %-6s %s" \
    side bus bits "worst bit" "internal" "clk off" limit result register]
puts [string repeat - 100]
set over {}
dict for {bus members} $buses {
    set worst ""
    set bad 0
    foreach row $members {
        lassign $row side name register internal offset verdict
        if {$verdict eq "FAIL"} {
            incr bad
            lappend over $row
        }
        if {$internal eq "-" || $worst eq ""} {
            if {$worst eq "" || [lindex $worst 3] ne "-"} {
                set worst $row
            }
        } elseif {[lindex $worst 3] ne "-" && $internal > [lindex $worst 3]} {
            set worst $row
        }
    }
    lassign $worst side name register internal offset verdict
    if {$internal ne "-"} {
        set internal [format %.3f $internal]
        set offset   [format %.3f $offset]
    }
    set verdict [expr {$bad ? "FAIL" : "PASS"}]
    puts [format "%-5s %-10s %5d %-12s %9s %9s %6.2f  %-6s %s" \
        $side $bus [llength $members] [string range $name [string length $bus] end] \
        $internal $offset $limit $verdict $register]
}
puts ""
set listed 0
foreach row $over {
    lassign $row side name register internal
    if {$internal ne "-" && [incr listed] <= 20} {
        puts [format "over     %-14s %.3f ns  %s" $name $internal $register]
    }
}
foreach name [lrange $missing 0 19] {
    puts "no path  $name"
}
if {$listed > 20 || [llength $missing] > 20} {
    puts "and [expr {max(0, $listed - 20) + max(0, [llength $missing] - 20)}] more"
}
puts "slow corner, parasitics $parasitics, clocks [expr {$clock_tree_built ? "propagated" : "ideal (no clock tree)"}],\
 clk_h mean arrival [format %.3f $mean] ns"

if {[llength $over]} {
    puts "port paths: FAIL"
    exit 1
}
puts "port paths: PASS"
exit 0
