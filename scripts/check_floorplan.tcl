# Floorplan and scan targets on the placed design, run by openroad -exit from the project root
source flow/settings.tcl

set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/placed.odb"}]
set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/floorplan.odb"}]
set failures 0

# Misses listed in signoff/pending
# A row keyed check_floorplan whose text starts with a failing item's whole line, figure included,
# turns that item into a listed miss. A row that matches no failing item fails the check, so a row
# outlives neither its miss nor a change of its figure.
set pending_rows {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^check_floorplan\s+(.*\S)\s*$} $line -> text]} {
            dict set pending_rows $text 0
        }
    }
    close $file
}

proc verdict {ok what} {
    global failures pending_rows
    if {$ok} {
        puts "PASS $what"
        return
    }
    foreach text [dict keys $pending_rows] {
        if {[string first $what $text] == 0} {
            puts "PENDING $what (listed in signoff/pending)"
            dict set pending_rows $text 1
            return
        }
    }
    puts "FAIL $what"
    incr failures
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

# M4 track grid across the rows
set track_pitch_m4 0
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne "M4"} continue
    set ys [$grid getGridY]
    set track_offset_m4 [lindex $ys 0]
    set track_pitch_m4 [expr {[lindex $ys 1] - [lindex $ys 0]}]
}
if {$track_pitch_m4 <= 0} {
    puts "FAIL no M4 track grid in the database"
    exit 1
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
    # place_macro moves a macro by less than one M4 pitch to put its pins on the tracks, which
    # leaves a gap too thin for a row.
    set flush 1
    foreach edge $edges {
        switch $edge {
            south { set gap [expr {[$box yMin] - [$core yMin]}] }
            north { set gap [expr {[$core yMax] - [$box yMax]}] }
            west { set gap [expr {[$box xMin] - [$core xMin]}] }
            east { set gap [expr {[$core xMax] - [$box xMax]}] }
        }
        set flush [expr {$flush && $gap >= 0 && $gap < $track_pitch_m4}]
    }
    verdict $flush "$name ($master) flush with the core's [join $edges { and }] edge (gap under one M4 pitch)"

    # Pins on the tracks: the macros' pins are 24 nm squares on M4 at the edge, which the router can
    # reach only along an M4 track.
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($centre - $track_offset_m4) % $track_pitch_m4} {
            incr off_track
        }
    }
    verdict [expr {$off_track == 0}] "$name signal pins on the M4 tracks ($off_track off)"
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

# Scan: every flop is an SDFH on scan_en except the listed asynchronous-clear ones, and every
# latch is a chain's lockup latch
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
set lockup_latches {}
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
    } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
        lappend lockup_latches $inst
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

# Scan chains, once stitched
# Each chain is traced from its scan_in port through SI and QN, lockup latches and buffers, to the
# AND gate that drives its scan_out port.
proc scan_out_behind {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend found $inst
            } elseif {[string match AND2* $master] && [scan_out_behind [[$inst findITerm Y] getNet]] ne ""} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The clock gate or port at the root of a clock net, through the tree's buffers and inverters
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
                return [$driver getName]
            }
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    set next [$pin getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} {
        dict set scan_ports $direction $bit $bterm
    }
}
set stitched 0
dict for {bit bterm} [dict get $scan_ports in] {
    if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
        set stitched 1
    }
}
if {!$stitched} {
    set tie_net [$block findNet $scan_tie_net]
    set tied [expr {$tie_net eq "NULL" ? 0 : [llength [$tie_net getITerms]] - 1}]
    puts "NOT APPLICABLE scan chains: no scan_in port is connected in this database, which is not stitched yet ($tied SI pins on $scan_tie_net)"
} else {
    set chain_count [dict size [dict get $scan_ports in]]
    set faults {}
    set on_chain {}
    set lengths {}
    set last_flops {}
    set crossings 0
    set unlatched 0
    set chain_latches {}
    foreach bit [lsort -integer [dict keys [dict get $scan_ports in]]] {
        set net [[dict get $scan_ports in $bit] getNet]
        set flops 0
        set previous ""
        set latch ""
        set seen {}
        while 1 {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} {
                lappend faults "chain $bit has [llength $loads] scan loads on [$net getName]"
                break
            }
            set inst [lindex $loads 0]
            if {[dict exists $seen $inst]} {
                lappend faults "chain $bit loops at [$inst getName]"
                break
            }
            dict set seen $inst 1
            set master [[$inst getMaster] getName]
            if {[string match DLL* $master]} {
                set latch $inst
                dict set chain_latches $inst 1
                set net [[$inst findITerm Q] getNet]
                continue
            }
            if {[string match SDFH* $master]} {
                incr flops
                dict incr on_chain $inst
                if {$previous ne ""} {
                    set launch [clock_root [[$previous findITerm CLK] getNet]]
                    if {$launch ne [clock_root [[$inst findITerm CLK] getNet]]} {
                        incr crossings
                        if {$latch eq "" || [clock_root [[$latch findITerm CLK] getNet]] ne $launch} {
                            incr unlatched
                        }
                    }
                }
                set previous $inst
                set latch ""
                set net [[$inst findITerm QN] getNet]
                continue
            }
            set port [scan_out_behind [[$inst findITerm Y] getNet]]
            set enable ""
            foreach pin {A B} {
                set port_name [source_port [[$inst findITerm $pin] getNet]]
                if {$port_name ne ""} {
                    set enable $port_name
                }
            }
            if {$port ne "scan_out\[$bit\]" || $enable ne $scan_enable_port || $previous eq ""} {
                lappend faults "chain $bit ends on [$inst getName] to $port, gated by '$enable'"
            }
            break
        }
        lappend lengths $flops
        if {$previous ne ""} {
            lappend last_flops [$previous getName]
        }
    }
    set off 0
    set doubled 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![dict exists $on_chain $inst]} {
            incr off
        } elseif {[dict get $on_chain $inst] > 1} {
            incr doubled
        }
    }
    set sorted [lsort -integer $lengths]
    verdict [expr {[llength $faults] == 0 && $chain_count == [dict size [dict get $scan_ports out]]}] \
        "$chain_count chains run from scan_in to scan_out, each gated by $scan_enable_port ([llength $faults] faults[expr {[llength $faults] ? ": [lindex $faults 0]" : ""}])"
    verdict [expr {[lindex $sorted end] - [lindex $sorted 0] <= 1}] "chain lengths [lindex $sorted 0] to [lindex $sorted end] flops, within 1"
    verdict [expr {$off == 0 && $doubled == 0 && $scanned > 0}] "every scan flop on exactly one chain ($off off the chains, $doubled on more than one)"
    set stray [expr {[llength $lockup_latches] - [dict size $chain_latches]}]
    verdict [expr {$unlatched == 0 && $stray == 0}] \
        "$crossings changes of clock branch along the chains, each through a lockup latch on the launching clock ($unlatched without, $stray latches off the chains)"

    # A chain that ends on a synchroniser puts the first stage of a crossing on scan_out.
    set synchronisers 0
    foreach inst [$block getInsts] {
        if {[string match {*reset_sync.*} [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            incr synchronisers
        }
    }
    set ending [lsearch -all -inline $last_flops {*reset_sync.*}]
    verdict [expr {$synchronisers > 0 && [llength $ending] == 0}] \
        "no chain ends on one of the $synchronisers reset synchroniser flops ([llength $ending] do)"

    set chain_list [file join [file dirname $placed] scan_chains.txt]
    if {[file exists $chain_list]} {
        set listed {}
        set file [open $chain_list]
        foreach line [split [read $file] \n] {
            if {[regexp {^chain \d+ \S+ \S+ (\d+) } $line -> length]} {
                lappend listed $length
            }
        }
        close $file
        verdict [expr {$listed eq $lengths}] "chain list [file tail $chain_list] gives the traced lengths"
    } else {
        puts "NOT APPLICABLE chain list: no [file tail $chain_list] beside [file tail $placed]"
    }
}

dict for {text used} $pending_rows {
    verdict $used "signoff/pending row '[string range $text 0 59]...' names an item that fails here"
}

set listed [llength [lsearch -all [dict values $pending_rows] 1]]
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
if {$listed} {
    puts "check_floorplan: every check passed but $listed listed in signoff/pending"
} else {
    puts "check_floorplan: all checks passed"
}
