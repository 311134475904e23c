# ------------------------------------------------------------------
# abstract_antenna.tcl   Antenna figures on the abstract's pins
# ------------------------------------------------------------------

# Sourced by views.tcl after write_abstract_lef, with the abstract's path
# in abstract_lef. The file is rewritten in place.

set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set unreached 1000

foreach layer [[ord::get_db_tech] getLayers] {
    set layer_name([$layer getNumber]) [$layer getName]
    if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"} {
        set cut_ends([$layer getNumber]) [list [[$layer getLowerLayer] getNumber] [[$layer getUpperLayer] getNumber]]
    }
}

# ------------------------------------------------------------------
# Cell pin areas
# ------------------------------------------------------------------

# The Tcl binding has no getter for a pin's antenna areas, so each library
# is written out as LEF and the figures are read back. A pin takes its
# largest entry, as check_antennas does.
set cell_lef $abstract_lef.cells
foreach lib [[ord::get_db] getLibs] {
    odb::write_lef $lib $cell_lef
    set channel [open $cell_lef]
    foreach line [split [read $channel] \n] {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set master [lindex $words 1]
            }
            PIN {
                set cell_pin $master/[lindex $words 1]
            }
            ANTENNAGATEAREA -
            ANTENNADIFFAREA {
                set key [lindex $words 0],$cell_pin
                if {![info exists cell_area($key)] || [lindex $words 1] > $cell_area($key)} {
                    set cell_area($key) [lindex $words 1]
                }
            }
        }
    }
    close $channel
}
file delete $cell_lef

proc cell_figure {keyword iterm} {
    global cell_area
    set key $keyword,[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[info exists cell_area($key)]} {
        return $cell_area($key)
    }
    return 0.0
}

# ------------------------------------------------------------------
# Shapes of a port's net
# ------------------------------------------------------------------

# A shape is {layer_number xl yl xh yh kind owner}, kind being wire, port
# or pin (an instance pin, owner its iterm).
proc touching {first second} {
    global cut_ends
    lassign $first layer_a xl_a yl_a xh_a yh_a
    lassign $second layer_b xl_b yl_b xh_b yh_b
    if {$xl_a > $xh_b || $xl_b > $xh_a || $yl_a > $yh_b || $yl_b > $yh_a} {
        return 0
    }
    if {$layer_a == $layer_b} {
        return 1
    }
    expr {([info exists cut_ends($layer_a)] && $layer_b in $cut_ends($layer_a))
          || ([info exists cut_ends($layer_b)] && $layer_a in $cut_ends($layer_b))}
}

proc wire_shapes {wire} {
    set shapes {}
    set walker [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set step   [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getNumber] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire {}]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set x [[$step cget -point] getX]
            set y [[$step cget -point] getY]
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getNumber] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] wire {}]
            }
        }
    }
    return $shapes
}

# ------------------------------------------------------------------
# Figures by port
# ------------------------------------------------------------------

# Every shape gets the lowest layer through which it reaches the port, the
# step of the process at which it joins the pin. Metal and cuts count on
# their own layer only if they join there, and the cells' gate and
# diffusion areas count from the layer at which they join, summed upwards.
set empty_ports {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 150 "port $port has no net"
    }
    if {[llength [$net getSWires]] > 0} {
        utl::error FLW 151 "port $port has special wiring, which the antenna figures do not count"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] > 0} {
            utl::error FLW 152 "port $port drives or is driven by cells but has no routing"
        }
        lappend empty_ports $port
        continue
    }

    set shapes [wire_shapes $wire]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getNumber] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] port {}]
        }
    }
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getNumber] \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin $iterm]
        }
    }

    # Join levels
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        set neighbours($i) {}
        set level($i) $unreached
        if {[lindex $shapes $i 5] eq "port"} {
            set level($i) [lindex $shapes $i 0]
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[touching [lindex $shapes $i] [lindex $shapes $j]]} {
                lappend neighbours($i) $j
                lappend neighbours($j) $i
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            foreach j $neighbours($i) {
                set through [expr {max($level($j), [lindex $shapes $i 0])}]
                if {$through < $level($i)} {
                    set level($i) $through
                    set changed 1
                }
            }
        }
    }

    # Joined areas by layer
    array unset metal
    array unset joined
    foreach iterm [$net getITerms] {
        set iterm_level($iterm) $unreached
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] layer xl yl xh yh kind owner
        if {$kind eq "pin" && $level($i) < $iterm_level($owner)} {
            set iterm_level($owner) $level($i)
        }
        if {$kind eq "wire" && $level($i) == $layer} {
            set piece [odb::newSetFromRect $xl $yl $xh $yh]
            if {[info exists metal($layer)]} {
                set piece [odb::orSet $metal($layer) $piece]
            }
            set metal($layer) $piece
        }
    }
    foreach iterm [$net getITerms] {
        if {$iterm_level($iterm) == $unreached} {
            utl::error FLW 153 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on port $port is not reached by the port's routing"
        }
        foreach keyword {ANTENNAGATEAREA ANTENNADIFFAREA} {
            set key $keyword,$iterm_level($iterm)
            if {![info exists joined($key)]} {
                set joined($key) 0.0
            }
            set joined($key) [expr {$joined($key) + [cell_figure $keyword $iterm]}]
        }
    }
    array unset iterm_level

    # LEF lines
    foreach keyword {ANTENNAPARTIALMETALAREA ANTENNAPARTIALCUTAREA ANTENNADIFFAREA ANTENNAGATEAREA} {
        set lines($keyword) {}
    }
    foreach layer [lsort -integer [array names metal]] {
        set area 0.0
        foreach rect [odb::getRectangles $metal($layer)] {
            set area [expr {$area + double([$rect area]) / $dbu / $dbu}]
        }
        set keyword [expr {[info exists cut_ends($layer)] ? "ANTENNAPARTIALCUTAREA" : "ANTENNAPARTIALMETALAREA"}]
        lappend lines($keyword) [format "    %s %.4f LAYER %s ;" $keyword $area $layer_name($layer)]
    }
    foreach keyword {ANTENNADIFFAREA ANTENNAGATEAREA} {
        set indent [expr {$keyword eq "ANTENNAGATEAREA" ? "      " : "    "}]
        set total 0.0
        foreach layer [lsort -integer [array names layer_name]] {
            if {[info exists joined($keyword,$layer)] && $joined($keyword,$layer) > 0} {
                set total [expr {$total + $joined($keyword,$layer)}]
                lappend lines($keyword) [format "%s%s %.4f LAYER %s ;" $indent $keyword $total $layer_name($layer)]
            }
        }
    }
    if {$lines(ANTENNAGATEAREA) ne {}} {
        set lines(ANTENNAGATEAREA) [linsert $lines(ANTENNAGATEAREA) 0 "    ANTENNAMODEL OXIDE1 ;"]
    }
    set figures($port) [concat $lines(ANTENNAPARTIALMETALAREA) $lines(ANTENNAPARTIALCUTAREA) \
        $lines(ANTENNADIFFAREA) $lines(ANTENNAGATEAREA)]
    array unset neighbours
    array unset level
}

# ------------------------------------------------------------------
# Rewrite of the abstract
# ------------------------------------------------------------------

set channel [open $abstract_lef]
set text [read $channel]
close $channel

# Lines ahead of each pin's first PORT
set output {}
set pin ""
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
        if {[$block findBTerm $pin] eq "NULL"} {
            utl::error FLW 154 "abstract pin $pin has no port in the database"
        }
        set pending [info exists figures($pin)]
    } elseif {$pin ne "" && $pending && [regexp {^\s*PORT\s*$} $line]} {
        lappend output {*}$figures($pin)
        set placed($pin) 1
        set pending 0
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        if {$pending} {
            utl::error FLW 155 "abstract pin $pin has no PORT to place its antenna lines before"
        }
        set pin ""
    }
    lappend output $line
}
foreach port [array names figures] {
    if {![info exists placed($port)]} {
        utl::error FLW 156 "port $port has antenna figures but no PIN in the abstract"
    }
}

set channel [open $abstract_lef w]
puts $channel [join $output \n]
close $channel
utl::info FLW 157 "antenna figures on [array size placed] abstract pins; [llength $empty_ports] inputs connect to nothing inside the block ([join $empty_ports { }])"
