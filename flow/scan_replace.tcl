# Scan replacement: each DFFHQN becomes the SDFH of the same drive and threshold voltage
source flow/common.tcl

read_libraries
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Scan inputs
# Chains are stitched after global placement, by location. Until then every SI pin sits on one
# tie-low net, which that step takes apart.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master $scan_tie_net]
set tie_net [odb::dbNet_create $block $scan_tie_net]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

# Swap
# SDFH has only QN, like DFFHQN, so D, CLK and QN keep their nets and the register keeps its name.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+)_(ASAP7_75t_\w+)$} $master_name -> flop library]} continue
    if {![dict exists $scan_flop_map $flop]} {
        lappend unscanned "[$inst getName] $master_name"
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $flop]_$library]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
global_connect
check_supplies

set report [open $build/reports/scan.txt w]
puts $report "scan flops $swapped"
puts $report "unscanned flops [llength $unscanned]"
foreach line [lsort $unscanned] {
    puts $report "  $line"
}
close $report
puts "Scan: $swapped flops swapped, [llength $unscanned] left unscanned"
if {[llength $unscanned] != $unscanned_flops} {
    utl::error FLW 20 "[llength $unscanned] unscanned flops, $unscanned_flops expected"
}

save_stage scan
