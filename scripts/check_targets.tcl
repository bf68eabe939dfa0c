# Targets on the routed design that the sign-off command leaves out, run by openroad -exit from the project root
source flow/common.tcl

# The ECO has no floorplan of its own, so it names the frozen design's.
set floorplan_db [expr {[info exists ::env(TARGETS_FLOORPLAN_DB)] ? $::env(TARGETS_FLOORPLAN_DB) : "$build/floorplan.odb"}]
set final_db $build/final.odb
set final_spef $build/final.spef
# TARGETS_PARASITICS=placement estimates the wires of an unrouted database in place of the SPEF.
# It is for trying the script on a clock tree database, never for the routed design.
set parasitics [expr {[info exists ::env(TARGETS_PARASITICS)] ? $::env(TARGETS_PARASITICS) : "spef"}]
set lines {}
set failures 0

proc verdict {ok name figure limit} {
    global lines failures
    set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $figure ($limit)"
    puts $line
    lappend lines $line
    if {!$ok} {
        incr failures
    }
}
proc note {text} {
    global lines
    puts "  $text"
    lappend lines "  $text"
}
proc finish_report {} {
    global build lines failures
    file mkdir $build/reports
    set report [open $build/reports/targets.txt w]
    puts $report [join $lines \n]
    close $report
    if {$failures} {
        puts "check_targets: $failures targets failed or were not measured"
        exit 1
    }
    puts "check_targets: all targets met"
    exit 0
}
proc percent {fraction} {
    return [format %.2f%% [expr {100.0 * $fraction}]]
}
proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Starting utilisation
# The floorplan sizes the core from cells and macros before the taps go in, so the taps add about
# 0.4 point, and the even row count moves the figure by up to 0.2 point either way. We allow one
# point, which covers both and still catches a core sized at another utilisation.
set start_limit [format "%.0f%% within 1 point" [expr {100 * $utilisation}]]
if {[file exists $floorplan_db]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $floorplan_db
    set start_block [[$start_db getChip] getBlock]
    set used 0.0
    foreach inst [$start_block getInsts] {
        set used [expr {$used + [area [$inst getMaster]]}]
    }
    set start_core [$start_block getCoreArea]
    set start_utilisation [expr {$used / ([$start_core dx] * double([$start_core dy]))}]
    verdict [expr {abs($start_utilisation - $utilisation) <= 0.01}] "starting utilisation" \
        [percent $start_utilisation] $start_limit
    odb::dbDatabase_destroy $start_db
} else {
    verdict 0 "starting utilisation" "not measured, $floorplan_db is missing" $start_limit
}

if {![file exists $final_db]} {
    verdict 0 "routed design" "not measured, $final_db is missing" "needed by every other target"
    finish_report
}
read_corner_libraries
read_db $final_db
set db [ord::get_db]
set block [ord::get_db_block]

# Cell census
# The kit classes its decaps as spacers, like the fillers.
set placed_area 0.0
set used_masters {}
set macros_used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + [area $master]}]
    if {[$master isBlock]} {
        lappend macros_used [$master getName]
        continue
    }
    if {$type eq "CORE_WELLTAP"} continue
    dict incr used_masters [$master getName]
}
set cells 0
set slvt 0
dict for {name count} $used_masters {
    incr cells $count
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt $count
    }
}

# Routed utilisation
set core [$block getCoreArea]
verdict 1 "routed utilisation" [percent [expr {$placed_area / ([$core dx] * double([$core dy]))}]] \
    "figure only, no limit stated, fillers and decaps left out"

# SLVT share
set slvt_share [expr {$cells ? double($slvt) / $cells : 1.0}]
verdict [expr {$cells > 0 && $slvt_share <= $slvt_cell_limit}] "SLVT share" \
    "[percent $slvt_share], $slvt of $cells standard cells" "at most [percent $slvt_cell_limit]"

# Cell count
# The planned size is the two-lane build's placed count, about 76,000 standard cells, since no lane
# count comes near the first estimate of 50,000. We read "about" as within 10%, the usual spread of
# a synthesis estimate. Further out, the area, power and clock tree figures that the plan derives
# from that count no longer hold.
set planned_cells 76000
set cell_ceiling [expr {round($planned_cells * 1.1)}]
verdict [expr {$cells > 0 && $cells <= $cell_ceiling}] "cell count" "$cells standard cells" \
    "at most $cell_ceiling, planned about $planned_cells"

# Cells banned by the kit update
# Drive strength comes from the name (x1, xp33, x1p5 and so on). Function, input count and
# sequential class come from the kit's Liberty and LEF views.
proc drive {name} {
    if {![regexp {x(\d*)(?:p(\d+))?[a-z]*_ASAP7} $name -> whole fraction]} {
        return ""
    }
    return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
}
set weak_drivers {}
set four_input {}
set wider {}
set compound {}
set slvt_sequential {}
set unknown {}
dict for {name count} $used_masters {
    set master [$db findMaster $name]
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq ""} {
        lappend unknown $name
        continue
    }
    set strength [drive $name]
    if {([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) && $strength ne "" && $strength < 2} {
        dict set weak_drivers $name $count
    }
    if {[regexp {^(AOI|OAI)\d} $name]} {
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr inputs
            }
        }
        if {$inputs == 4} {
            dict set four_input $name $count
        } elseif {$inputs > 4} {
            dict set wider $name $count
        }
    } elseif {[regexp {^[AO]\d[AO\d]*Ix} $name]} {
        dict set compound $name $count
    }
    if {[string match *_ASAP7_75t_SL $name] && [$master isSequential]} {
        dict set slvt_sequential $name $count
    }
}
proc total {counts} {
    return [tcl::mathop::+ 0 {*}[dict values $counts]]
}
set banned [expr {[total $weak_drivers] + [total $four_input] + [total $slvt_sequential]}]
verdict [expr {![llength $unknown]}] "banned cells for the kit update" \
    "$banned, of which [total $weak_drivers] inverters and buffers below drive 2, [total $four_input] four-input AOI and OAI, [total $slvt_sequential] SLVT sequential" \
    "figure only[expr {[llength $unknown] ? ", no Liberty for [join $unknown { }]" : ""}]"
foreach {group counts} [list "inverters and buffers" $weak_drivers "four-input AOI and OAI" $four_input "SLVT sequential" $slvt_sequential] {
    if {[dict size $counts]} {
        note "$group: [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {string cat $name " " $count}] {, }]"
    }
}
note "not counted: [total $wider] AOI and OAI with five or more inputs, [total $compound] other AND-OR-invert cells (A2O1A1I, O2A1O1I)"

# Clock insertion delay and skew
# A sink's latency runs from the rising edge at the clk port to its register or macro clock pin,
# midway between the early and late arrival. That cancels the 5% derate on the tree and matches
# the mean arrival the port budgets count from. axi_clk is counted from the clk port as well, so
# its figure holds the core_clk tree above the divider's gate.
set clock_limits {core_clk 350 axi_clk 420}
set skew_limit 80
proc clock_fail {figure} {
    global clock_limits skew_limit
    dict for {clock limit} $clock_limits {
        verdict 0 "$clock insertion delay" $figure "at most $limit ps at slow"
        verdict 0 "$clock skew" $figure "within $skew_limit ps at slow"
    }
    finish_report
}

switch $parasitics {
    spef {
        if {![file exists $final_spef]} {
            clock_fail "not measured, $final_spef is missing"
        }
        read_spef -corner slow $final_spef
        read_spef -corner fast $final_spef
        set wires "extracted parasitics"
    }
    placement {
        source $rc_script
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
        set wires "placement estimate, not the routed design"
    }
    default {
        clock_fail "not measured, TARGETS_PARASITICS is $parasitics, not spef or placement"
    }
}
set ::clock_tree_built 1
if {[catch {read_constraints $flow_sdc} message]} {
    clock_fail "not measured, $message"
}
set_propagated_clock [all_clocks]

# Sinks: pins that clock a register or a macro's checks, and pass no clock on
proc sink_ports {lib_cell} {
    set clocking {}
    set passing {}
    foreach arcs [$lib_cell timing_arc_sets] {
        set role [$arcs role]
        if {$role in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
            lappend clocking [[$arcs from] name]
        } elseif {$role eq "combinational"} {
            lappend passing [[$arcs from] name]
        }
    }
    set ports {}
    foreach port [lsort -unique $clocking] {
        if {$port ni $passing} {
            lappend ports $port
        }
    }
    return $ports
}
set sink_masters {}
foreach name [concat [dict keys $used_masters] [lsort -unique $macros_used]] {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell ne ""} {
        dict set sink_masters $name [sink_ports $lib_cell]
    }
}
set sinks {}
foreach port [lsort -unique [concat {*}[dict values $sink_masters]]] {
    foreach pin [get_pins -quiet */$port] {
        set master [[[$pin instance] cell] name]
        if {[dict exists $sink_masters $master] && $port in [dict get $sink_masters $master]} {
            lappend sinks $pin
        }
    }
}

# Arrivals of the rising clock edge at a pin, in ps: {clock {corner {min time max time}}}
proc rise_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
                set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
                if {[dict exists $arrivals $clock $corner $side]} {
                    set time [tcl::mathfunc::$side $time [dict get $arrivals $clock $corner $side]]
                }
                dict set arrivals $clock $corner $side $time
            }
            $paths finish
        }
    }
    return $arrivals
}

proc record {clock pin corners} {
    global latencies port_arrivals
    dict for {corner sides} $corners {
        if {[dict size $sides] < 2 || ![dict exists $port_arrivals $corner]} continue
        set port [dict get $port_arrivals $corner]
        set latency [expr {([dict get $sides min] + [dict get $sides max] - [dict get $port min] - [dict get $port max]) / 2}]
        dict lappend latencies [list $clock $corner] [list $latency $pin]
    }
}

proc measure_clocks {} {
    global sinks latencies port_arrivals unclocked
    set latencies {}
    set unclocked {}
    sta::find_timing_cmd 0
    set port_arrivals [dict get [rise_arrivals [sta::get_port_pin [get_ports clk]]] core_clk]
    set generated_sinks {}
    foreach pin $sinks {
        set arrivals [rise_arrivals $pin]
        if {![dict size $arrivals]} {
            lappend unclocked [get_full_name $pin]
        }
        dict for {clock corners} $arrivals {
            if {[[sta::find_clock $clock] is_generated]} {
                lappend generated_sinks $clock $pin
            } else {
                record $clock $pin $corners
            }
        }
    }

    # Generated clocks
    # OpenSTA gives a generated clock one source latency for both corners, the latest of them when
    # late and the earliest when early, so its sinks would mix the corners. We delete the generated
    # clocks and time their sinks from core_clk through the divider's gate instead.
    set generated {}
    foreach clock [all_clocks] {
        if {[$clock is_generated]} {
            lappend generated $clock
        }
    }
    if {[llength $generated]} {
        delete_generated_clock $generated
        sta::find_timing_cmd 0
    }
    foreach {clock pin} $generated_sinks {
        set arrivals [rise_arrivals $pin]
        if {[dict exists $arrivals core_clk]} {
            record $clock $pin [dict get $arrivals core_clk]
        } else {
            lappend unclocked "[get_full_name $pin] (after $clock was deleted)"
        }
    }
}
if {[catch measure_clocks message]} {
    clock_fail "not measured, $message"
}

verdict [expr {[llength $sinks] > 0 && ![llength $unclocked]}] "clock sinks" \
    "[llength $sinks] register and macro clock pins, [llength $unclocked] reached by no propagated clock" \
    "every sink on a clock, $wires"
foreach name [lrange $unclocked 0 9] {
    note "no clock at $name"
}
dict for {clock limit} $clock_limits {
    set figures {}
    foreach corner {slow fast} {
        if {![dict exists $latencies [list $clock $corner]]} continue
        set ranked [lsort -real -index 0 [dict get $latencies [list $clock $corner]]]
        lassign [lindex $ranked 0] earliest earliest_pin
        lassign [lindex $ranked end] latest latest_pin
        dict set figures $corner [list $latest [expr {$latest - $earliest}] [llength $ranked]]
        note [format "%s at %s: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" $clock $corner \
            [llength $ranked] $earliest [get_full_name $earliest_pin] $latest [get_full_name $latest_pin]]
    }
    # Registers alone, and each macro clock pin, at slow
    if {[dict exists $latencies [list $clock slow]]} {
        set registers {}
        foreach entry [dict get $latencies [list $clock slow]] {
            lassign $entry latency pin
            if {[[[$pin instance] cell] name] in $macros_used} {
                note [format "%s at slow: macro clock pin %s at %.1f ps" $clock [get_full_name $pin] $latency]
            } else {
                lappend registers $entry
            }
        }
        if {[llength $registers]} {
            set ranked [lsort -real -index 0 $registers]
            note [format "%s at slow, registers alone: %d sinks, latest %.1f ps, skew %.1f ps" $clock [llength $ranked] \
                [lindex $ranked end 0] [expr {[lindex $ranked end 0] - [lindex $ranked 0 0]}]]
        }
    }
    if {![dict exists $figures slow]} {
        verdict 0 "$clock insertion delay" "not measured, no sinks found at slow" "at most $limit ps at slow"
        verdict 0 "$clock skew" "not measured, no sinks found at slow" "within $skew_limit ps at slow"
        continue
    }
    lassign [dict get $figures slow] latest skew count
    if {[dict exists $figures fast]} {
        lassign [dict get $figures fast] fast_latest fast_skew
        set fast_latest [format "%.1f ps" $fast_latest]
        set fast_skew [format "%.1f ps" $fast_skew]
    } else {
        set fast_latest "not measured"
        set fast_skew "not measured"
    }
    verdict [expr {$latest <= $limit}] "$clock insertion delay" \
        [format "%.1f ps at slow over %d sinks, %s at fast" $latest $count $fast_latest] "at most $limit ps at slow"
    verdict [expr {$skew <= $skew_limit}] "$clock skew" \
        [format "%.1f ps at slow, %s at fast" $skew $fast_skew] "within $skew_limit ps at slow"
}

finish_report
