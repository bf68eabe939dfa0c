# Power ECO: clock gates in front of the macro clock pins of the kit-update ECO's final database
source flow/common.tcl

read_corner_libraries
read_db $::env(POWER_ECO_DB)
set block [ord::get_db_block]

source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set ::clock_tree_built 1
read_constraints $flow_sdc
set_cell_limits
set_load 10 [all_outputs]

# Fillers out, so that the gates can be placed
remove_fillers

# Cells and net pins as the kit-update ECO left them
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

if {![grt::have_routes]} {
    utl::error FLW 90 "$::env(POWER_ECO_DB) lacks global route guides on some nets"
}
global_route -start_incremental

# Gates from the patched RTL's names
# The patch puts each macro's gates in the macro's wrapper, so a macro u_wrapper.u_macro (or a
# member of a pair, u_wrapper.u_anyhit_rf0) gets u_wrapper.u_gate on its clk pin, or
# u_wrapper.u_read_gate and u_wrapper.u_write_gate on rclk and wclk. The two members of a pair
# share their wrapper's gates. The cell names below are those of the patched RTL's synthesis.
set gate_of_pin {clk {u_gate macro_clk ce_in} rclk {u_read_gate read_clk ren_in} wclk {u_write_gate write_clk wen_in}}
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
    foreach {pin_name gate_names} $gate_of_pin {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} continue
        lassign $gate_names gate_name clock_name enable_pin
        set gate $wrapper.$gate_name
        dict lappend gates $gate [list $iterm [$inst findITerm $enable_pin]]
        dict set gate_clock $gate $wrapper.$clock_name
    }
}

# Only the gates that the patched synthesis has
# A macro whose wrapper has no gate in the patch stays on its unit's gated clock, as the ray pair
# does, because its gate would put it over the insertion limit.
set synth_file $::env(FLOW_BUILD)/synth.v
if {![file exists $synth_file]} {
    utl::error FLW 98 "$synth_file is missing, so the patched design's gates are unknown"
}
set channel [open $synth_file]
set synth_text [read $channel]
close $channel
dict for {gate pins} $gates {
    if {[string first "\\$gate.u_icg " $synth_text] < 0} {
        utl::report "Power ECO: $gate is not in the patched design, [llength $pins] macro clock pins stay ungated"
        set gates [dict remove $gates $gate]
    }
}
if {![dict size $gates]} {
    utl::error FLW 99 "no gate of the patched design matches a macro clock pin"
}
utl::report "Power ECO: [dict size $gates] gates for [llength [concat {*}[dict values $gates]]] macro clock pins"

# Clock paths
# Each macro clock pin has a buffer of its own, placed by the tree step beside the pin. The path
# above it runs through the leaf and branch buffers of its unit's tree up to the unit's clock gate.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc tree_nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {1} {
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq {}} break
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]] || ![string match BUF* [$master getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

# Arrivals on placement estimates
# The choice of feed compares the macro pins' arrivals with the gate in place against those before
# it, both on placement estimates of every wire, so that the two readings differ only by the gate
# and its wires.
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match *ICG* [$master getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

proc arrival_spread {before after} {
    set worst 0.0
    dict for {pin arrival} $after {
        set worst [expr {max($worst, abs($arrival - [dict get $before $pin]))}]
    }
    return $worst
}

estimate_parasitics -placement
set registers_before [register_arrivals]
set macro_arrival_before {}
dict for {gate pins} $gates {
    foreach pair $pins {
        set iterm [lindex $pair 0]
        dict set macro_arrival_before $iterm [pin_arrival $iterm]
    }
}

# Test enables
# A gate's test enable joins the scan-enable net whose driver stands nearest to it. Those nets run
# at the scan clock's period in shift and are held low in func.
set scan_enable_drivers {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            set driver [driver_of $net]
            if {$driver ne {}} {
                lappend scan_enable_drivers $driver
            }
            break
        }
    }
}

proc nearest_scan_enable {x y} {
    global scan_enable_drivers
    set best {}
    set best_distance 1e18
    foreach driver $scan_enable_drivers {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    return [$best getNet]
}

# Gate insertion
# A gate goes beside the macro's clock buffer (between the buffers of a pair). Fed from the
# buffer's old net, it would add its whole delay to the pin (about 25 ps at SS), more than the hold
# slack of the macros' inputs at FF (10 to 18 ps in the kit-update ECO). Each gate is therefore
# tried on every net of its unit's tree above the buffer, up to the unit's own gate, either in
# front of the buffer or, for a single pin, in the buffer's place, and it takes the feed that moves
# its macro pins least. A pair's gate is tried only on the nets above both buffers. A later pin
# counts twice, since it takes from the hold slack of the macro's inputs, while an earlier one takes
# from their setup slack, which is 130 ps or more in the kit-update ECO. A feed that moves other
# registers of the unit (its new wire loads their branch) counts by that move too, since it takes
# from their skew.
set late_weight 2.0
proc try_feed {gate_inst feed form gate_net buffers} {
    [$gate_inst findITerm CLK] connect $feed
    if {$form eq "replace"} {
        set buffer [lindex $buffers 0]
        set macro_net [[$buffer findITerm Y] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        [$gate_inst findITerm GCLK] disconnect
        [$gate_inst findITerm GCLK] connect $macro_net
        return
    }
    foreach buffer $buffers {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $gate_net
    }
}

proc undo_feed {gate_inst form gate_net buffers old_nets} {
    [$gate_inst findITerm CLK] disconnect
    if {$form eq "replace"} {
        set buffer [lindex $buffers 0]
        set macro_net [[$gate_inst findITerm GCLK] getNet]
        [$gate_inst findITerm GCLK] disconnect
        [$gate_inst findITerm GCLK] connect $gate_net
        [$buffer findITerm Y] connect $macro_net
        [$buffer findITerm A] connect [lindex $old_nets 0]
        return
    }
    foreach buffer $buffers old_net $old_nets {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $old_net
    }
}

set start_time [clock seconds]
set new_cells {}
set removed_buffers {}
set feed_report {}
dict for {gate pins} $gates {
    set buffers {}
    set old_nets {}
    set candidates {}
    set sum_x 0
    set sum_y 0
    foreach pair $pins {
        set iterm [lindex $pair 0]
        set driver [driver_of [$iterm getNet]]
        if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength [[$iterm getNet] getITerms]] != 2} {
            utl::error FLW 91 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a clock buffer of its own"
        }
        set buffer [$driver getInst]
        if {[lsearch -exact $buffers $buffer] < 0} {
            lappend buffers $buffer
            lappend old_nets [[$buffer findITerm A] getNet]
            lassign [$buffer getLocation] x y
            incr sum_x $x
            incr sum_y $y
            set above [tree_nets_above [$buffer findITerm A]]
            if {$candidates eq {}} {
                set candidates $above
            } else {
                set common {}
                foreach net $candidates {
                    if {[lsearch -exact $above $net] >= 0} {
                        lappend common $net
                    }
                }
                set candidates $common
            }
        }
    }
    set enable_net [[lindex $pins 0 1] getNet]
    foreach pair $pins {
        if {[[lindex $pair 1] getNet] ne $enable_net} {
            utl::error FLW 97 "the macro enables behind $gate are on different nets"
        }
    }
    if {$candidates eq {}} {
        utl::error FLW 92 "the buffers of $gate have no clock net in common"
    }
    set x [expr {$sum_x / [llength $buffers]}]
    set y [expr {$sum_y / [llength $buffers]}]

    set gate_inst [odb::dbInst_create $block $gate_master $gate.u_icg]
    $gate_inst setLocation $x $y
    $gate_inst setPlacementStatus PLACED
    lappend new_cells $gate_inst
    set gate_net [odb::dbNet_create $block [dict get $gate_clock $gate]]
    $gate_net setSigType CLOCK
    [$gate_inst findITerm GCLK] connect $gate_net
    [$gate_inst findITerm ENA] connect $enable_net
    [$gate_inst findITerm SE] connect [nearest_scan_enable $x $y]

    set forms [expr {[llength $buffers] == 1 ? {front replace} : {front}}]
    estimate_parasitics -placement
    set registers_now [register_arrivals]
    set best {}
    set best_shift 1e9
    foreach feed $candidates {
        set latest_move -1e9
        foreach form $forms {
            try_feed $gate_inst $feed $form $gate_net $buffers
            estimate_parasitics -placement
            set shift 0.0
            set moves {}
            foreach pair $pins {
                set iterm [lindex $pair 0]
                set move [expr {[pin_arrival $iterm] - [dict get $macro_arrival_before $iterm]}]
                lappend moves [format %+.1f $move]
                set shift [expr {max($shift, $move > 0 ? $late_weight * $move : -$move)}]
                set latest_move [expr {max($latest_move, $move)}]
            }
            set spread [arrival_spread $registers_now [register_arrivals]]
            set shift [expr {max($shift, $spread)}]
            utl::report [format "Power ECO: %s fed from %s, %s, moves its macro pins by %s ps and the registers by up to %.1f ps (%d s)" \
                $gate [$feed getName] [dict get {front "in front of the buffer" replace "in the buffer's place"} $form] \
                [join $moves " and "] $spread [expr {[clock seconds] - $start_time}]]
            if {$shift < $best_shift} {
                set best [list $feed $form]
                set best_shift $shift
                set best_move [join $moves " and "]
            }
            undo_feed $gate_inst $form $gate_net $buffers $old_nets
        }

        # A feed further up only comes earlier still.
        if {$latest_move < 0} break
    }
    lassign $best feed form
    try_feed $gate_inst $feed $form $gate_net $buffers
    if {$form eq "replace"} {
        lappend removed_buffers [[lindex $buffers 0] getName]
        odb::dbInst_destroy [lindex $buffers 0]
        odb::dbNet_destroy $gate_net
    }
    lappend feed_report [format "%s on %s, fed from %s (%s) %s, macro pins moved by %s ps on estimates" $gate \
        [join [lmap pair $pins {string cat [[[lindex $pair 0] getInst] getName] / [[[lindex $pair 0] getMTerm] getName]}] ", "] \
        [$feed getName] [[[driver_of $feed] getInst] getName] \
        [dict get {front "in front of its buffer" replace "in its buffer's place"} $form] $best_move]
}

# Legalisation of the gates alone
# Every other cell is locked and set back to PLACED after.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Cell changes
set added 0
set removed [llength $removed_buffers]
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master_before location_before orient_before
    if {[[$inst getMaster] getName] ne $master_before} {
        incr resized
    }
    if {[$inst getLocation] ne $location_before || [$inst getOrient] ne $orient_before} {
        incr moved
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
global_route -end_incremental -congestion_report_file $build/reports/congestion_power_eco.rpt

set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
        incr rerouted
    }
}
utl::report "Power ECO: $added cells added, $removed removed ([join $removed_buffers {, }]), $resized resized, $moved moved, $rerouted nets to route again"

# Detailed routing of the changed nets
# As in the route repair stage, a pin without an access point on a kept wire takes that net's
# wires up too, and the routing runs again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/reports/power_eco_drc.rpt \
        -droute_end_iter $detailed_route_iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
        utl::error FLW 93 "detailed routing after the power ECO stopped: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 94 "detailed routing after the power ECO stopped on $inst_name/$pin_name, which is not in the design"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    utl::report "Power ECO: $inst_name/$pin_name had no access point, its net is routed again"
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    write_db $build/power_eco_drc.odb
    utl::error FLW 95 "detailed routing after the power ECO left $markers DRC markers, see $build/reports/power_eco_drc.rpt"
}
if {![design_is_routed]} {
    utl::error FLW 96 "detailed routing after the power ECO left nets unrouted"
}

save_stage power_eco

# Timing on the new extraction
# Extraction rewrites the wires and comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/power_eco.spef
read_spef -corner slow $build/power_eco.spef
read_spef -corner fast $build/power_eco.spef
utl::teeFileBegin $build/reports/power_eco.txt
foreach line $feed_report {
    utl::report "Power ECO: $line"
}
utl::report "Power ECO: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets routed again, $markers DRC markers"
dict for {gate pins} $gates {
    foreach pair $pins {
        set iterm [lindex $pair 0]
        utl::report [format "Power ECO: %s/%s at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_arrival $iterm]]
    }
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
