# ------------------------------------------------------------------
# handoff_sdc.tcl   Stand-alone constraints of one mode
# ------------------------------------------------------------------

# Run once for each corner as "ODB=... SPEF=... MODE=func|shift
# CORNER=slow|typ|fast OFFSETS=... openroad -no_init -exit
# scripts/handoff_sdc.tcl", which writes the offset of every register
# clock pin from its clock's mean arrival there. The slow run also takes
# OUT and OTHER_OFFSETS, the files of the other two corners, and writes
# the constraints.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank         RM_IHPSG13_2P_512x32_c2_bm_bist
set mode         $::env(MODE)
set corner       $::env(CORNER)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "handoff sdc: FAIL, $message"
    exit 1
}

foreach name {ODB SPEF} {
    if {![file readable $::env($name)]} {
        stop "$name names no readable file: '$::env($name)'"
    }
}
if {$mode ni {func shift}} {
    stop "no mode '$mode'"
}

set views {
    slow {sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
    stop "no corner '$corner'"
}
lassign [dict get $views $corner] cell_view bank_view

# ------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------

read_liberty $platform_dir/lib/$cell_view.lib
read_liberty $sram_dir/lib/${bank}_$bank_view.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

# The port delays of the project's SDC count from the register clock pin
# nearest the mean arrival of each clock (at_mean_arrival), which needs
# the built tree and the parasitics.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc

# ------------------------------------------------------------------
# Offsets from the mean
# ------------------------------------------------------------------

# at_mean_arrival ranks the pins over the corners of one session. In a
# session with several corners the latency of a generated clock mixes
# them, so each corner is timed alone and the ranking is made below, from
# the offsets that each corner's session writes with the helper's own
# measure.
set clocks {}
foreach key [array names ::clock_arrival::chosen] {
    lappend clocks [lindex [split $key ,] 0]
}
set clocks [lsort -unique $clocks]
if {![llength $clocks]} {
    stop "the constraints name no reference pin"
}

set channel [open $::env(OFFSETS).new w]
foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
        stop "$clock has [dict size $means] corners in this session, not one"
    }
    set mean [lindex [dict values $means] 0]
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        set time [lindex [dict values [dict get $rising $name]] 0]
        puts $channel [format "%s\t%s\t%.6f" $name [sta::get_full_name $pin] [expr {($time - $mean) * 1e9}]]
    }
}
close $channel
file rename -force $::env(OFFSETS).new $::env(OFFSETS)

if {[setting OUT ""] eq ""} {
    puts "handoff sdc: offsets of [join $clocks {, }] at $corner written"
    exit 0
}

# ------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------

# For each clock, the pin whose largest offset over the corners is least
set offset_files [concat [list $::env(OFFSETS)] [setting OTHER_OFFSETS ""]]
foreach file $offset_files {
    if {![file readable $file]} {
        stop "no offsets in '$file'"
    }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] clock pin offset
        dict lappend offsets $clock $pin $offset
    }
    close $channel
}
set corner_count [llength $offset_files]
foreach clock $clocks {
    set ranked {}
    foreach {pin values} [dict get $offsets $clock] {
        dict lappend by_pin $pin $values
    }
    dict for {pin values} $by_pin {
        if {[llength $values] != $corner_count} {
            continue
        }
        set worst 0.0
        foreach value $values {
            set worst [expr {max($worst, abs($value))}]
        }
        lappend ranked [list $worst $pin $values]
    }
    unset by_pin
    if {![llength $ranked]} {
        stop "no register of $clock has an offset at every corner"
    }
    set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    dict set reference $clock [lindex $best 1]
    dict set reference_offsets $clock [lindex $best 2]
}

# ------------------------------------------------------------------
# Written constraints
# ------------------------------------------------------------------

write_sdc -no_timestamp -digits 6 $::env(OUT).body
set channel [open $::env(OUT).body]
set body [read $channel]
close $channel
file delete $::env(OUT).body

if {[regexp -line {^\s*source\s} $body] || [string match *at_mean_arrival* $body]} {
    stop "the written constraints still source a file"
}
if {![regexp {create_clock} $body]} {
    stop "the written constraints hold no clock"
}

# Each delay that names a reference pin gets its clock's pin
set lines {}
set replaced 0
foreach line [split $body \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
        if {![dict exists $reference $clock]} {
            stop "a delay names a reference pin of $clock, which has no offsets"
        }
        set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" \
            "-reference_pin \[get_pins \{[dict get $reference $clock]\}\]"] $line]
        incr replaced
    }
    lappend lines $line
}

set title [dict get {func "functional mode" shift "scan shift and capture"} $mode]
set header [list \
    "# ------------------------------------------------------------------" \
    "# [file tail $::env(OUT)]   Mures-RBF $title, stand-alone" \
    "# ------------------------------------------------------------------" \
    "" \
    "# Written by scripts/handoff_sdc.tcl (OpenSTA write_sdc) from the final" \
    "# database with constraints/$mode.sdc applied. Units are those of the" \
    "# kit's Liberty files: ns, pF and kOhm." \
    "#" \
    "# Port delays count from the mean clock arrival at the registers. Each" \
    "# clock's reference pin is the register clock pin nearest that mean at" \
    "# every corner, with its offsets in ns at slow, typical and fast:"]
foreach clock $clocks {
    lappend header "#   [dict get $reference $clock]"
    lappend header "#     [join [lmap value [dict get $reference_offsets $clock] {format %+.4f $value}] {, }]"
}
lappend header ""

set channel [open $::env(OUT).new w]
puts $channel [join $header \n]
puts -nonewline $channel [join $lines \n]
close $channel
file rename -force $::env(OUT).new $::env(OUT)

set largest 0.0
dict for {clock values} $reference_offsets {
    foreach value $values {
        set largest [expr {max($largest, abs($value))}]
    }
}
puts [format "handoff sdc: %s written, %d delays on %d reference pins, at most %.4f ns from the mean" \
    [file tail $::env(OUT)] $replaced [llength $clocks] $largest]
