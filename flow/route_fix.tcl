# Last slew and capacitance fixes on the routed ECO, by threshold-voltage swaps that keep its wires
source flow/common.tcl

read_corner_libraries
read_db $build/route_repair.odb
set block [ord::get_db_block]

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

# Threshold-voltage swaps
# A driver whose net breaks the slew or capacitance limit is swapped to the SLVT cell of the same
# function and drive. The kit draws every threshold voltage on the same footprint and pins, so the
# routing stays as it is and nothing moves. The ECO's last misses were a few ps over 320 ps behind
# BUFx2 cells with long wires, which the repair on global routes had read as under its margin.
set swapped {}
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
        if {![regsub {_75t_[LR]$} $master {_75t_SL} faster] || [[ord::get_db] findMaster $faster] eq "NULL"} {
            utl::error FLW 77 "[$inst getName] ($master) drives $pin over its limit and has no SLVT twin"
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

save_stage route_fix

# Timing after the swaps
utl::teeFileBegin $build/reports/route_fix.txt
utl::report "Route fix: [llength $swapped] cells swapped to SLVT"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
