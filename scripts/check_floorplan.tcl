# Floorplan and scan targets on the placed design, run by openroad -exit from the project root
source flow/settings.tcl

set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/placed.odb"}]
set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/floorplan.odb"}]
set failures 0

proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr failures
    }
}
proc um {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

foreach file [list $placed $start] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
}
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# Starting utilisation: cells, taps and macros over the core, as placed by the floorplan stage
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set start_utilisation [expr {$used / ([$start_core dx] * double([$start_core dy]))}]
verdict [expr {abs($start_utilisation - $utilisation) <= 0.01}] \
    [format "starting utilisation %.2f%% (target %.0f%% +-1)" [expr {100 * $start_utilisation}] [expr {100 * $utilisation}]]
verdict [expr {[$start_core xMin] == [$core xMin] && [$start_core yMin] == [$core yMin] && \
    [$start_core xMax] == [$core xMax] && [$start_core yMax] == [$core yMax]}] "core unchanged since the floorplan"

# Outline
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($core_aspect - $aspect) < 0.001 && abs($die_aspect - $aspect) < 0.001}] \
    [format "outline %s x %s um, core %s x %s um, width to height %.4f" \
        [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $core_aspect]

# Macros: flush, oriented and kept out as planned
proc macro_of {master index} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    set found [lsort -dictionary $found]
    if {$index >= [llength $found]} {
        return NULL
    }
    return [$block findInst [lindex $found $index]]
}

set planned {}
set keep_outs {}
foreach {master index edges orientation} $macro_plan {
    set inst [macro_of $master $index]
    if {$inst eq "NULL"} {
        verdict 0 "macro $index of $master exists"
        continue
    }
    set name [$inst getName]
    lappend planned $name
    set box [$inst getBBox]
    set flush 1
    foreach edge $edges {
        switch $edge {
            south { set flush [expr {$flush && [$box yMin] == [$core yMin]}] }
            north { set flush [expr {$flush && [$box yMax] == [$core yMax]}] }
            west { set flush [expr {$flush && [$box xMin] == [$core xMin]}] }
            east { set flush [expr {$flush && [$box xMax] == [$core xMax]}] }
        }
    }
    verdict $flush "$name ($master) flush with the core's [join $edges { and }] edge"
    verdict [expr {[$inst getOrient] eq $orientation}] "$name oriented [$inst getOrient] (planned $orientation)"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"

    set halo [$inst getHalo]
    set least [ord::microns_to_dbu $macro_halo]
    verdict [expr {$halo ne "NULL" && [$halo xMin] >= $least && [$halo yMin] >= $least && \
        [$halo xMax] >= $least && [$halo yMax] >= $least}] "$name halo at least $macro_halo um"

    set x0 [expr {[$box xMin] - $least}]
    set y0 [expr {[$box yMin] - $least}]
    set x1 [expr {[$box xMax] + $least}]
    set y1 [expr {[$box yMax] + $least}]
    dict set keep_outs $name [list $x0 $y0 $x1 $y1]
}

# Keep-outs: no row and no standard cell inside a macro or its halo
proc overlaps {area keep_out} {
    lassign $keep_out x0 y0 x1 y1
    return [expr {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0}]
}
set intruders {}
foreach row [$block getRows] {
    dict for {name keep_out} $keep_outs {
        if {[overlaps [$row getBBox] $keep_out]} {
            dict incr intruders $name
        }
    }
}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
    dict for {name keep_out} $keep_outs {
        if {[overlaps [$inst getBBox] $keep_out]} {
            dict incr intruders $name
        }
    }
}
dict for {name keep_out} $keep_outs {
    set count [expr {[dict exists $intruders $name] ? [dict get $intruders $name] : 0}]
    verdict [expr {$count == 0}] "$name keep-out free of rows and cells ($count inside)"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
verdict [expr {[llength $macros] == [llength $planned]}] "[llength $macros] macros, [llength $planned] planned"

# Channels between the members of each pair, each holding tapped rows
foreach master $macro_pairs {
    set first [[macro_of $master 0] getBBox]
    set second [[macro_of $master 1] getBBox]
    if {[$first xMin] > [$second xMin]} {
        lassign [list $second $first] first second
    }
    set gap [expr {[$second xMin] - [$first xMax]}]
    verdict [expr {$gap >= [ord::microns_to_dbu $macro_channel]}] "$master pair channel [um $gap] um (at least $macro_channel)"
    set rows 0
    set untapped 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$first xMax] || [$area xMax] > [$second xMin] || [$area yMax] > [$first yMax]} continue
        incr rows
        set tapped 0
        if {[dict exists $taps [$area yMin]]} {
            foreach x [dict get $taps [$area yMin]] {
                if {$x >= [$area xMin] && $x < [$area xMax]} {
                    set tapped 1
                }
            }
        }
        if {!$tapped} {
            incr untapped
        }
    }
    verdict [expr {$rows > 0 && $untapped == 0}] "$master channel holds $rows rows, $untapped of them without a tap"
}

# Pin sides by prefix
set tag_top [[[macro_of fakeregfile_64x64 0] getBBox] yMax]
set east_top 0
foreach {master index edges orientation} $macro_plan {
    set inst [macro_of $master $index]
    if {$inst ne "NULL" && "east" in $edges} {
        set east_top [expr {max($east_top, [[$inst getBBox] yMax])}]
    }
}
set north_left [expr {[$core xMin] + (1 - $north_pin_span) / 2 * [$core dx]}]
set north_right [expr {[$core xMin] + (1 + $north_pin_span) / 2 * [$core dx]}]
set misplaced {}
set counts {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match trv_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $y > $tag_top}]
        set side west
    } elseif {[string match sm_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && $y > $east_top}]
        set side east
    } else {
        set ok [expr {[$box yMax] == [$die yMax] && $x >= $north_left && $x <= $north_right}]
        set side north
    }
    dict incr counts $side
    if {!$ok} {
        lappend misplaced $name
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > 7} {
        lappend misplaced "$name on [$layer getName]"
    }
}
verdict [expr {[llength $misplaced] == 0}] \
    "pins by side: west [dict get $counts west] trv_ above the FIFO macros, east [dict get $counts east] sm_ above the flush macro, north [dict get $counts north] in the middle [expr {round(100 * $north_pin_span)}]% ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

# Routing layers: signals on M1 to M7, only supply wires on M8 and M9
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {[$block getMinRoutingLayer] >= 1 && [$block getMaxRoutingLayer] == 7 && \
    [lindex [split $signal_layers -] 1] eq "M7" && [lindex [split $clock_layers -] 1] eq "M7"}] \
    "signal routing layers $lowest to $highest (settings: signals $signal_layers, clocks $clock_layers)"
set foreign {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7 && !$supply} {
                lappend foreign [$net getName]
            }
        }
    }
}
set mesh {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                dict set mesh [$layer getName] 1
            }
        }
    }
}
verdict [expr {[llength $foreign] == 0 && [dict exists $mesh M8] && [dict exists $mesh M9]}] \
    "M8 and M9 carry the supply mesh and nothing else ([llength $foreign] signal nets there)"

# Scan: every flop is an SDFH on scan_en except the listed asynchronous-clear ones
# The port that drives a net, through the port buffer and any repair buffers
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}
set enable_nets {}
set scanned 0
set bad {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scanned
        set enable_net [[$inst findITerm SE] getNet]
        if {![dict exists $enable_nets $enable_net]} {
            dict set enable_nets $enable_net [source_port $enable_net]
        }
        if {[dict get $enable_nets $enable_net] ne $scan_enable_port || [[$inst findITerm SI] getNet] eq "NULL"} {
            lappend bad [$inst getName]
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend unscanned "[$inst getName] $master"
        if {![string match DFFASRHQN* $master]} {
            lappend bad [$inst getName]
        }
    }
}
verdict [expr {$scanned > 0 && [llength $bad] == 0}] "$scanned scan flops (SDFH) with SE on $scan_enable_port and SI connected ([llength $bad] faults)"
verdict [expr {[llength $unscanned] == $unscanned_flops}] \
    "[llength $unscanned] unscanned flops, all with asynchronous clear ($unscanned_flops listed)"
foreach line $unscanned {
    puts "  $line"
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
