# Finishing: filler and decap cells, the final database and DEF, the netlist and a timing report
source flow/common.tcl

read_corner_libraries
# The kit-update ECO finishes the database of its route fix stage.
read_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$build/route_repair.odb"}]
set ::clock_tree_built 1
read_constraints $flow_sdc

# Names
# An unescaped bus index inside a name (scan_out[0]_buffer) reads as a bus bit in SPEF and
# Verilog, and the power check could not find such an instance. Those names become plain ones
# (scan_out_0_buffer). Names from synthesis escape their brackets and stay as they are.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    set name [$object getName]
    if {![regexp {\\} $name] && [regsub -all {\[(\d+)\](?=.)} $name {_\1} plain]} {
        $object rename $plain
        incr renamed
    }
}
puts "Names with an inner bus index made plain: $renamed"

# Fill
# Fillers have no signal pins, so the routed wires stay as they are.
filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose

save_stage final
write_def $build/final.def
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $build/final.v

# Extraction and timing at both corners
# One extraction rule set serves both corners, which the kit provides.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

utl::teeFileBegin $build/reports/final.txt
report_clock_latency -include_internal_latency
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
