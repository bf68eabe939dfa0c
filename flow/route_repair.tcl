# Timing repair on the routed design, with extracted parasitics, and routing of what it changed
source flow/common.tcl

read_corner_libraries
read_db $route_repair_db
set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Extracted parasitics
# One extraction rule set serves both corners, which the kit provides. Each wire is copied before
# extraction and put back after it, because extraction rewrites the wires it reads and drops their
# patches. On the rewritten wires the detailed router found thousands of markers on nets that were
# never touched.
set wire_copies {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append $wire
        lappend wire_copies $net $copy
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach {net copy} $wire_copies {
    $copy attach $net
}
write_spef $build/routed.spef
read_spef -corner slow $build/routed.spef
read_spef -corner fast $build/routed.spef

# Constraints on the extracted design
# The SDC measures the clock arrival at the registers for its port budgets, and that needs the
# extracted wires.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_cell_limits

# Shift mode loads every output with 10 fF, twice the west and east figure of func. An output
# buffer that stood 130 um from its port reached 316 ps of slew against 320 in shift, so the
# routed design is repaired for the larger load.
set_load 10 [all_outputs]

# Timing as routed
proc report_route_timing {} {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -max_fanout
}

utl::teeFileBegin $build/reports/route_repair_before.txt
report_route_timing
utl::teeFileEnd

# Kit update
# With FLOW_KIT set this stage is the kit-update ECO on a finished database. Its fillers come out
# first, so that the cells that change can move.
if {$kit_dir ne ""} {
    remove_fillers
}

# Cells and net pins as routed
# A net is routed again when any of its pins is new, gone, resized or moved.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Global routes from the guides
# The resizer estimates every net it changes along that net's global route, and without one it
# stopped on RSZ-0074. A new global route skips every net that is routed in detail. The routes
# are loaded instead from the guides that the routed database keeps, which the router does only
# when every net has guides.
if {![grt::have_routes]} {
    utl::error FLW 70 "$route_repair_db lacks global route guides on some nets"
}
global_route -start_incremental

# Clock pin slew
# The tree builder hung a few ungated registers on leaves that span up to 70 um, and their clock
# pins reached 80 ps of slew at the typical corner against 60. A clock pin over the limit below
# (slow corner, about 7% above typical on these wires) gets a buffer at the centre of the
# over-limit pins of its net, which then drives them alone. Clock gates are left out, since a
# buffer there delays a whole unit, and none of them was over the limit at the typical corner.
#
# In the kit-update ECO a pin over the limit first moves to the nearest leaf of its own clock gate,
# when that leaf's driver is nearer than its own, the leaf has room in its cluster and arrives no
# later. In run r12 a buffer in front of one far discriminant register added 61 ps and made it the
# latest register of the block (364.5 ps), while another leaf of the same gate had its driver 5 um
# away. The frozen design keeps the buffer alone, as it was signed off.
set clock_pin_slew_limit 55.0
set clock_trim_buffer BUFx4_ASAP7_75t_L
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}
proc clock_source_gate {net} {
    while {[set driver [net_driver $net]] ne {}} {
        if {[string match *ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return {}
}
proc pin_distance {iterm inst} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($pin_x - $inst_x) + abs($pin_y - $inst_y)}]
}
set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq {} || [string match *ICG* [[$driver getMaster] getName]]} continue
    set sinks [lsearch -all -inline -not [$net getITerms] [$driver findITerm Y]]
    if {[llength $sinks] == 0} continue
    set leaf 0
    foreach iterm $sinks {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            set leaf 1
        }
    }
    if {!$leaf || [set gate [clock_source_gate $net]] eq {}} continue
    dict lappend leaves [$gate getName] $net
}
set slow_pins {}
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
    if {[string match *ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property $pin slew_max] <= $clock_pin_slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set own_net [$iterm getNet]
    set gate [clock_source_gate $own_net]
    set best {}
    set best_distance [pin_distance $iterm [net_driver $own_net]]
    if {$kit_dir ne "" && $gate ne {} && [dict exists $leaves [$gate getName]]} {
        set arrival [get_property $pin arrival_max_rise]
        foreach leaf [dict get $leaves [$gate getName]] {
            set leaf_sinks [expr {[llength [$leaf getITerms]] - 1}]
            if {$leaf eq $own_net || $leaf_sinks >= $cts_cluster_size} continue
            set distance [pin_distance $iterm [net_driver $leaf]]
            if {$distance >= $best_distance} continue
            set leaf_arrival 0.0
            foreach sink [$leaf getITerms] {
                if {[$sink isInputSignal]} {
                    set sink_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
                    set leaf_arrival [expr {max($leaf_arrival, [get_property $sink_pin arrival_max_rise])}]
                }
            }
            if {$leaf_arrival > $arrival} continue
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        dict lappend slow_pins [$own_net getName] $pin
        continue
    }
    $iterm disconnect
    $iterm connect $best
    utl::report [format "Clock trim: %s moved from %s to %s, whose driver is %.1f um away" \
        [get_full_name $pin] [$own_net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
set trim_index 0
dict for {net_name pins} $slow_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $pins])}]
        set y [expr {$y + $pin_y / double([llength $pins])}]
    }
    set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
    insert_buffer -buffer_cell $clock_trim_buffer -net [get_nets $net_name] -load_pins $pins \
        -location $location -buffer_name clock_trim_$trim_index -net_name clock_trim_net_$trim_index
    utl::report "Clock trim: [llength $pins] clock pins of $net_name over $clock_pin_slew_limit ps moved to clock_trim_$trim_index at $location"
    incr trim_index
}

# Early unit
# Each unit's subtree was balanced to the core mean at placement, but after routing the hit record's
# registers arrived at 240 ps and the root selection's latest at 325 ps, 85 ps apart against 80.
# A unit whose earliest register arrives more than the goal below before the latest register of
# any unit gets a buffer behind its gate, up to three, as long as its own latest register stays a
# buffer's delay before that latest one. The new wires have no parasitics yet, so the goal keeps
# some margin, and the routed figure is the one to judge.
set clock_skew_goal 72.0
set clock_trim_delay 35.0
proc unit_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $sinks
}
proc arrival_range {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc latest_arrival {gates} {
    set latest 0.0
    foreach gate $gates {
        set latest [expr {max($latest, [lindex [arrival_range [unit_sinks $gate]] 1])}]
    }
    return $latest
}
set unit_gates {}
foreach inst [$block getInsts] {
    if {[string match *ICG* [[$inst getMaster] getName]] && [$inst getName] ne $axi_gate_instance &&
        [$inst getName] ne $divider_instance} {
        lappend unit_gates $inst
    }
}

# A trim buffer behind the gate of the unit that holds the latest register only adds insertion
# delay, so it comes out again. The ECO's first run put one behind the discriminant gate, whose far
# registers were already the latest, and they reached 386 ps (late arrival).
set latest [latest_arrival $unit_gates]
foreach gate $unit_gates {
    if {[lindex [arrival_range [unit_sinks $gate]] 1] < $latest - 1.0} continue
    set gate_net [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$gate_net getITerms] {$iterm getInst}] $gate]
    while {[llength $loads] == 1 && [string match clock_trim* [[lindex $loads 0] getName]]} {
        set trim [lindex $loads 0]
        set trim_net [[$trim findITerm Y] getNet]
        foreach iterm [$trim_net getITerms] {
            if {[$iterm getInst] eq $trim} continue
            $iterm disconnect
            $iterm connect $gate_net
        }
        utl::report "Clock trim: [$trim getName] taken out from behind [$gate getName], which holds the latest register"
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $trim_net
        set loads [lsearch -all -inline -not [lmap iterm [$gate_net getITerms] {$iterm getInst}] $gate]
    }
}

set latest [latest_arrival $unit_gates]
foreach gate $unit_gates {
    for {set added 0} {$added < 3} {incr added} {
        lassign [arrival_range [unit_sinks $gate]] earliest unit_latest
        if {$latest - $earliest <= $clock_skew_goal || $unit_latest + $clock_trim_delay > $latest} break
        set gate_net [[$gate findITerm GCLK] getNet]
        lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
        insert_buffer -buffer_cell $clock_trim_buffer -net [get_nets [$gate_net getName]] \
            -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
            -buffer_name clock_trim_$trim_index -net_name clock_trim_net_$trim_index
        utl::report [format "Clock trim: %s earliest at %.1f ps against the latest at %.1f ps, clock_trim_%d added behind it" \
            [$gate getName] $earliest $latest $trim_index]
        incr trim_index
    }
}

# Banned cells of the kit update
set kit_replaced 0
if {$kit_dir ne ""} {
    source flow/kit_swaps.tcl
    set kit_replaced [kit_swaps]
}

# Legalisation of new and resized cells
# Only new and resized cells may move. The others are locked and set back to PLACED after.
proc legalise_changed {} {
    global block cells_before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Global routing again after the kit swaps
# The ECO changes thousands of cells, and the router twice stopped on DRT-1231 at a pin whose kept
# wire met none of its new access points. Every signal wire is therefore taken up and the block is
# routed again, globally here and in detail below, and the repair judges every net on its new
# global route with the margins of the global-route stage. In run r11 the repair read the
# extraction, on which the nets that the swaps created had no wire, and the routed ECO missed setup
# by 31 ps. The guides alone do not serve, since a guide need not reach every pin (RSZ-0074).
set repair_setup_margin $setup_margin
set repair_hold_margin $route_repair_hold_margin
if {$kit_replaced > 0} {
    legalise_changed
    foreach net [$block getNets] {
        if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # Closing the incremental session leaves every net to the incremental router, which gave up on
    # GRT-0232 in run r26 after 5,362 swaps. The full route below cleared the same overflow in 4 of
    # its iterations, so the closing pass may leave congestion for it.
    global_route -end_incremental -allow_congestion
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_kit_update.rpt
    estimate_parasitics -global_routing
    global_route -start_incremental
    set repair_setup_margin $route_setup_margin
    set repair_hold_margin $eco_hold_margin
}

# Repair
# On the frozen design the changed nets are estimated from their global routes, which can read
# slower than their extraction. The resizer's own slack figures are then pessimistic, and the
# extracted timing at the end is the one to judge.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# After the kit swaps, setup is first repaired in place, by sizing and threshold voltage alone, and
# buffers go only where that falls short. In run r27 this repair added 830 buffers, which took the
# kit-update ECO over the cell target.
if {$kit_replaced > 0} {
    repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
}
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $route_repair_buffer_percent

legalise_changed
check_placement -verbose
global_connect
check_supplies

# Cell changes
set added 0
set resized 0
set moved 0
set cells_after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set cells_after $name 1
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master_before location_before orient_before
    if {$master ne $master_before} {
        incr resized
    }
    if {[$inst getLocation] ne $location_before || [$inst getOrient] ne $orient_before} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}

# Wires of changed nets
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_route_repair.rpt

# The global router also takes up the wires of nets that the resizer changed and then put back,
# so the nets to route are counted by their missing wires.
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
        incr rerouted
    }
}
utl::report "Route repair: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets to route again"

# Detailed routing of the changed nets
# On a routed block the router can stop on DRT-1231, a pin without an access point, on a net whose
# wires were kept. That net's wires are then taken up too and the routing runs again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/route_repair_drc.rpt \
        -droute_end_iter $detailed_route_iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
        utl::error FLW 73 "detailed routing after route repair stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 74 "detailed routing after route repair stopped on $inst_name/$pin_name, which is not in the design"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    utl::report "Route repair: $inst_name/$pin_name had no access point, its net is routed again"
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    write_db $build/route_repair_drc.odb
    utl::error FLW 71 "detailed routing after route repair left $markers DRC markers, see $build/reports/route_repair_drc.rpt"
}
if {![design_is_routed]} {
    utl::error FLW 72 "detailed routing after route repair left nets unrouted"
}

save_stage route_repair

# Timing on the new extraction
# Extraction rewrites the wires and comes after the database is written.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route_repair.spef
read_spef -corner slow $build/route_repair.spef
read_spef -corner fast $build/route_repair.spef
utl::teeFileBegin $build/reports/route_repair.txt
utl::report "Route repair: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets routed again, $markers DRC markers"
report_route_timing
report_design_area
utl::teeFileEnd
