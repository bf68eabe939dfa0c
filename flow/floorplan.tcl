# Floorplan: outline, macros, taps and pins
source flow/common.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints $flow_sdc
check_constraints

# Outline
# The chip holds the released block's outline, so the core keeps its row count. The row count
# that the synthesised cells and macros give at the starting utilisation, three wide to two high,
# is reported beside it. An even row count keeps the width on the site grid.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set derived_rows [expr {2 * round(sqrt($core_area / $aspect) / $row_height / 2)}]
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {$core_height * $aspect}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows, %d at %.0f%%), utilisation %.2f%%" \
    $cell_area $macro_area $core_width $core_height $rows $derived_rows [expr {100 * $utilisation}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Macros
# Every macro is flush with a core edge, since the short rows beside a macro would get no taps.
proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
proc place_flush {master index x y} {
    global macro_plan
    foreach {planned planned_index edges orientation} $macro_plan {
        if {$planned eq $master && $planned_index == $index} {
            set inst [macro_of $master $index]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            $inst setPlacementStatus FIRM
            return
        }
    }
    utl::error FLW 11 "$master $index is not in the macro plan"
}

set prim_data [macro_of fakeram7_64x256 0]
set prim_tag [macro_of fakeregfile_64x64 0]
set ray0 [macro_of fakeram_256x128 0]
set ray1 [macro_of fakeram_256x128 1]
set hit_record [macro_of fakeram_256x64 0]
set anyhit0 [macro_of fakeregfile_128x64 0]
set anyhit1 [macro_of fakeregfile_128x64 1]

# Primitive FIFO in the south-west corner, tags above the data, both facing east
lassign [macro_size $prim_data] width height
place_flush fakeram7_64x256 0 $core_x0 $core_y0
set tag_y [expr {$core_y0 + $height + $tag_gap}]
place_flush fakeregfile_64x64 0 $core_x0 $tag_y

# Ray pair on the south edge facing west toward the lanes, with a channel for the second one's registers
lassign [macro_size $ray0] width height
set ray_x [expr {$core_x0 + round($ray_pair_x * $core_width / $site_width) * $site_width}]
place_flush fakeram_256x128 0 $ray_x $core_y0
place_flush fakeram_256x128 1 [expr {$ray_x + $width + $macro_channel}] $core_y0

# Any-hit pair in the south-east corner facing west
lassign [macro_size $anyhit1] width height
set anyhit_x [expr {$core_x1 - 2 * $width - $macro_channel}]
place_flush fakeregfile_128x64 1 [expr {$core_x1 - $width}] $core_y0
place_flush fakeregfile_128x64 0 $anyhit_x $core_y0

# Hit record on the south edge facing west toward root selection, midway between the pairs
lassign [macro_size $ray1] width height
set ray_east [expr {$ray_x + 2 * $width + $macro_channel}]
lassign [macro_size $hit_record] width height
set hit_x [expr {$ray_east + round(($anyhit_x - $ray_east - $width) / 2 / $site_width) * $site_width}]
place_flush fakeram_256x64 0 $hit_x $core_y0

# Halos, kept in the database for the placer and the floorplan check
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [list $prim_data $prim_tag $ray0 $ray1 $hit_record $anyhit0 $anyhit1] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
constrain_pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance_in_tracks -min_distance 2

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

check_macros
report_design_area
save_stage floorplan
