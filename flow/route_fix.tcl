# Last fixes on the routed ECO: threshold-voltage swaps for slew, capacitance and setup, late clock slew buffers, and clock nets with a detour routed again
source flow/common.tcl

read_corner_libraries
read_db $build/route_repair.odb
set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Constraints, with the shift mode's 10 fF on every output
# The constraints time the design to place their port budgets, and the timer then keeps a load set
# later out of the extracted nets. The SPEF is therefore read again after the load is set. Without
# that, an output 128 um from its buffer read 288 ps of slew in the route repair stage and 322 ps
# at sign-off. The SPEF is the one that the route repair stage extracted from this database.
read_spef -corner slow $build/route_repair.spef
read_spef -corner fast $build/route_repair.spef
set ::clock_tree_built 1
read_constraints $flow_sdc
set_load 10 [all_outputs]
read_spef -corner slow $build/route_repair.spef
read_spef -corner fast $build/route_repair.spef

proc electrical_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::teeStringEnd]
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $report] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

utl::teeFileBegin $build/reports/route_fix_before.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Cells of the updated kit
set banned {}
set file [open $kit_dir/banned.txt]
foreach {name class} [read $file] {
    dict set banned $name $class
}
close $file

proc allowed_twin {master vt} {
    global banned
    if {![regsub {_75t_(L|R|SL)$} $master "_75t_$vt" twin] || $twin eq $master || [dict exists $banned $twin] ||
        [[ord::get_db] findMaster $twin] eq "NULL"} {
        return {}
    }
    return $twin
}

# Threshold-voltage swaps
# A driver whose net breaks the slew or capacitance limit is swapped to the SLVT cell of the same
# function and drive. The kit draws every threshold voltage on the same footprint and pins, so the
# routing stays as it is and nothing moves. The ECO's last misses were a few ps over 320 ps behind
# BUFx2 cells with long wires, which the repair on global routes had read as under its margin.
# A register has no allowed SLVT twin, and an SLVT cell is its own, so either gets the next drive of
# its own threshold voltage. That cell is wider, so it is legalised and its nets are routed again
# below. In run r26 an AND4x1 in SLVT drove a pin over the limit.
set swapped {}
set resized_cells {}
foreach pin [electrical_violators] {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        set object [get_ports $pin]
    }
    set net [get_nets -of_objects $object]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        if {[$inst getName] in $swapped} continue
        set master [[$inst getMaster] getName]
        set faster [allowed_twin $master SL]
        if {$faster eq {} && [regexp {^(.*x)(\d)(_ASAP7_75t_(?:L|R|SL))$} $master -> stem drive suffix]} {
            for {set larger [expr {$drive + 1}]} {$larger <= 4} {incr larger} {
                if {[[ord::get_db] findMaster $stem$larger$suffix] ne "NULL" && ![dict exists $banned $stem$larger$suffix]} {
                    set faster $stem$larger$suffix
                    lappend resized_cells $inst
                    break
                }
            }
        }
        if {$faster eq {}} {
            utl::error FLW 77 "[$inst getName] ($master) drives $pin over its limit and has no allowed faster cell"
        }
        replace_cell [$inst getName] $faster
        lappend swapped [$inst getName]
        utl::report "Route fix: [$inst getName] $master -> $faster for $pin"
    }
}

set left [electrical_violators]
if {[llength $left]} {
    utl::error FLW 78 "[llength $left] pins still over their slew or capacitance limit after the swaps: [lrange $left 0 9]"
}

# Setup swaps
# On the extraction of the route repair stage's detailed routes, the ECO of the run r18 database
# read -5.0 ps at SS on one multiply-add stage of the discriminant unit, which the repair on global
# routes had read as met. While the worst path is under the flow's setup margin, its slowest stage
# whose cell has an allowed SLVT twin is swapped to it. Nothing moves.
set setup_swapped {}
while {[llength $setup_swapped] < 100} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $setup_margin} break
    set stages {}
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne {} && [get_property $pin direction] eq "output"} {
            lappend stages [list [expr {$arrival - $previous}] $pin]
        }
        set previous $arrival
    }
    set swap {}
    foreach stage [lsort -real -decreasing -index 0 $stages] {
        set inst [[sta::sta_to_db_pin [lindex $stage 1]] getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set faster [allowed_twin [[$inst getMaster] getName] SL]
        if {$faster ne {}} {
            set swap [list $inst $faster [lindex $stage 0]]
            break
        }
    }
    if {$swap eq {}} {
        utl::warn FLW 79 [format "no cell left to swap on the path to %s (%.1f ps)" \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        break
    }
    lassign $swap inst faster delay
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] $faster
    lappend setup_swapped [$inst getName]
    utl::report [format "Route fix: %s %s -> %s, %.1f ps of the path to %s at %.1f ps" [$inst getName] $master $faster \
        $delay [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# Late slew buffers
# The clock-pin slew rule of the route repair stage puts a BUFx4 in front of a few far registers,
# and in the frozen design these came out about 60 ps after the rest of their leaf. In run r13 the
# ECO's latest registers sat behind two of them, at 358.9 and 351.1 ps of latency against 350. A
# slew buffer whose registers arrive later than the goal below becomes a BUFx6f in SLVT, which took
# 21 ps off them on the run r13 database. Their hold margin to other registers was 45 ps at the
# least, so it stays positive. Only the buffer moves, and its two nets are routed again below.
# The timer's arrivals include the clk port's driving cell and read 23 ps above the latency that
# scripts/check_targets.tcl reports (382.2 ps here for its 358.9 ps), so the goal of 360 ps is
# about 337 ps of latency.
set clock_arrival_goal 360.0
set clock_trim_faster BUFx6f_ASAP7_75t_SL
set resized_trims {}
foreach inst [$block getInsts] {
    if {![string match clock_trim* [$inst getName]] || [$inst getMaster] eq [[ord::get_db] findMaster $clock_trim_faster]} continue
    set arrival 0.0
    set registers_only 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![[[$iterm getInst] getMaster] isSequential]} {
            set registers_only 0
            break
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    if {!$registers_only || $arrival <= $clock_arrival_goal} continue
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] $clock_trim_faster
    lappend resized_trims $inst
    utl::report [format "Route fix: %s %s -> %s, its registers arriving at %.1f ps" [$inst getName] $master \
        $clock_trim_faster $arrival]
}

# Far clock pins
# The route repair stage moves a clock pin over its limit to a nearer leaf of the same clock gate,
# judged on the distance to the leaf's driver alone. In run r21 it moved the clock pins of
# u_prim_stage end_credit_q[0] and [2] to a leaf whose driver was 23.8 um away. After detailed
# routing they read 74.4 ps of slew at SS and 66.9 ps at TT, against 60 ps at typical, while every
# other register pin stayed under 55 ps at SS. The wire is the cause, since the leaf's BUFx8 drives
# its output at 27 ps. A register whose clock pin is over the route repair stage's limit (55 ps at
# SS, about 7% above typical) is therefore placed beside its leaf driver, on the side of its old
# place, and legalised with every other cell locked. Its nets are routed again below. On the run r21
# database the two registers had 319 ps of setup slack through their outputs and 35.5 ps of hold
# at their inputs, which the move of about 20 um cannot use up; the timing after the fix is
# reported at the end of this stage.
set clock_pin_slew_limit 55.0
set clock_pin_offset 3.0
set moved_registers {}
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *ICG* [$master getName]] || [lsearch -exact $moved_registers $inst] >= 0} continue
    if {[get_property $pin slew_max] <= $clock_pin_slew_limit} continue
    set driver {}
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq {}} {
        utl::error FLW 80 "[get_full_name $pin] is over $clock_pin_slew_limit ps of slew and its clock net has no driver"
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] old_x old_y
    set distance [expr {hypot($old_x - $driver_x, $old_y - $driver_y)}]
    set offset [expr {min(1.0, [ord::microns_to_dbu $clock_pin_offset] / max($distance, 1.0))}]
    set new_x [expr {round($driver_x + ($old_x - $driver_x) * $offset)}]
    set new_y [expr {round($driver_y + ($old_y - $driver_y) * $offset)}]
    $inst setLocation $new_x $new_y
    lappend moved_registers $inst
    utl::report [format "Route fix: %s moved from (%.2f, %.2f) to beside its clock driver %s at (%.2f, %.2f), its clock pin at %.1f ps" \
        [$inst getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [$driver getName] \
        [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y] [get_property $pin slew_max]]
}

set trim_nets {}
set moved_cells [concat $resized_trims $resized_cells $moved_registers]
if {[llength $moved_cells]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $moved_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $trim_nets $net] >= 0} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net clearGuides
            lappend trim_nets $net
        }
    }
}

# Clock nets with a detour
# Routing every net again in the ECO took one clock net of the root-selection unit
# (clknet_3_0__leaf_root_clk) from 132 um to 212 um, and its subtree arrived 45 ps later. In the
# frozen tree no clock net has more than 34 ps of wire delay at SS (ray_clk, the long net to the
# second ray macro), so a clock net with more than 50 ps is routed again on its own. No cell moves.
set clock_wire_delay_limit 50.0
set detoured {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
    if {[llength $driver] != 1 || ![string is double -strict [set start [get_property $driver arrival_max_rise]]]} continue
    foreach load [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
        set arrival [get_property $load arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival - $start > $clock_wire_delay_limit} {
            utl::report [format "Route fix: %s has %.1f ps of wire delay to %s, routed again" [$net getName] \
                [expr {$arrival - $start}] [get_full_name $load]]
            lappend detoured $net
            break
        }
    }
}

set markers 0
if {[llength $detoured] || [llength $trim_nets]} {
    # The detour is in the net's global route, which the detailed router follows. Its guides are
    # cleared with its wires, and a global route of the whole block then routes only the nets
    # that have no wire. In run r12 that took the net's guides on M5 from 160 um to 35 um.
    foreach net $detoured {
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
    }
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion_route_fix.rpt

    # Scan-enable nets
    # Every detailed route on the ECO's routed database stopped on DRT-1231 at the scan-enable pin
    # of an untouched register (u_recip head_1[7] in run r11, u_hit_record head_t[0] in run r12),
    # even with no cell moved. The wires of every net that reaches an SE pin are therefore taken
    # up too and routed again along their guides.
    set scan_enable_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SE"} {
                odb::dbWire_destroy [$net getWire]
                incr scan_enable_nets
                break
            }
        }
    }
    utl::report "Route fix: $scan_enable_nets scan-enable nets routed again"
    detailed_route -output_drc $build/reports/route_fix_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
    set markers [detailed_route_num_drvs]
    if {$markers > 0} {
        write_db $build/route_fix_drc.odb
        utl::error FLW 75 "detailed routing after the route fix left $markers DRC markers, see $build/reports/route_fix_drc.rpt"
    }
    if {![design_is_routed]} {
        utl::error FLW 76 "detailed routing after the route fix left nets unrouted"
    }
}

save_stage route_fix

# Timing after the fix
# Extraction rewrites the wires and comes after the database is written.
if {[llength $detoured] || [llength $trim_nets]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/route_fix.spef
    read_spef -corner slow $build/route_fix.spef
    read_spef -corner fast $build/route_fix.spef
}
utl::teeFileBegin $build/reports/route_fix.txt
utl::report "Route fix: [llength $swapped] drivers made faster ([llength $resized_cells] of them larger), [llength $setup_swapped] cells swapped to SLVT for setup, [llength $resized_trims] slew buffers resized, [llength $detoured] clock nets with a detour routed again, [llength $moved_registers] registers moved beside their clock driver, $markers DRC markers"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout
set far_clock_pins 0
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
    if {[string match *ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property $pin slew_max] > $clock_pin_slew_limit} {
        utl::report [format "Route fix: clock pin %s still at %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
        incr far_clock_pins
    }
}
utl::report "Route fix: $far_clock_pins register clock pins over $clock_pin_slew_limit ps at SS"
utl::teeFileEnd
