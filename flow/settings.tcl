# Flow settings by stage, read by the Yosys and OpenROAD scripts

# Run
set design whistler_lss
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/whistler_lss"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/whistler_lss_flow.sdc"}]

# Kit views
# The first threshold voltage gives the flops, ties and clock cells.
set vts {L R SL}
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Liberty by corner (SS slow, FF fast, TT typical)
proc cell_libs {corner} {
    global lib_dir vts kit_dir
    set files {}
    foreach vt $vts {
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    if {$kit_dir ne ""} {
        return [lmap file $files {string cat $kit_dir/lib/ [file tail [regsub {\.gz$} $file {}]]}]
    }
    return $files
}

# Kit update
# FLOW_KIT names the kit that scripts/kit_update.py derives from the installed one for the late kit
# release. Its Liberty, layer RC and extraction rules then stand in for the platform's, which only
# the ECO does.
set kit_dir [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : ""}]
set rc_script [expr {$kit_dir eq "" ? "$platform/setRC.tcl" : "$kit_dir/setRC.tcl"}]
set rcx_rules [expr {$kit_dir eq "" ? "$platform/rcx_patterns.rules" : "$kit_dir/rcx_patterns.rules"}]

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the clock gates are placed by hand in the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_except {ICGx4_ASAP7_75t_L}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}

# Synthesis
set clock_period_ps 1250
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
# ABC does no buffering. It cannot see the wires, and in run r27 the timing-driven placement took
# out over 4,000 of its 6,164 buffers and buffered those nets again.
set abc_script {
    &get -n ; &st ; &dch ; &nf ; &st ; &syn2 ; &if -g -K 6 ; &synch2 ; &nf ;
    &st ; &syn2 ; &if -g -K 6 ; &synch2 ; &nf ; &st ; &syn2 ; &if -g -K 6 ; &synch2 ; &nf ;
    &put ; topo ; stime -c ; upsize -c ; dnsize -c
}
set slvt_cell_limit 0.35

# Floorplan
set utilisation 0.54
set aspect 1.5
# Rows of the released outline, 206.55 by 137.70 um
set core_rows 502
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin_y 1.08
set core_margin_x [expr {$core_margin_y * $aspect}]
set macro_halo 2.0
set macro_channel 10.8
# Macro plan: master, index among its kind by name, core edges it is flush with, orientation.
# Pins are on each macro's west edge, so MY turns them east and R0 leaves them west.
set macro_plan {
    fakeram7_64x256    0 {south west} MY
    fakeregfile_64x64  0 {west}       MY
    fakeram_256x128    0 {south}      R0
    fakeram_256x128    1 {south}      R0
    fakeram_256x64     0 {south}      R0
    fakeregfile_128x64 0 {south}      R0
    fakeregfile_128x64 1 {south east} R0
}
# Pairs that stand side by side with a channel between them
set macro_pairs {fakeram_256x128 fakeregfile_128x64}
set tag_gap [expr {2 * $macro_halo}]
# West edge of the ray pair, as a fraction of the core width
set ray_pair_x 0.40
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_margin 2.0
set north_pin_span 0.30

# Power grid
# Straps are width, spacing between VDD and VSS, pitch and offset, in um.
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set macro_m5_strap {0.12 0.072 2.16 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.2 10.8 2.0}
set m8_strap {1.6 0.8 10.8 3.0}
set m9_strap {1.6 0.8 10.8 3.0}
# pdngen's default via arrays break the cut spacing above M6.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# The platform's RC table leaves M8 and M9 without resistance, which stops the grid analysis.
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_tie_net scan_si_tie
# Registers with an asynchronous clear have no scan twin: the reset synchronisers and the divider's toggle.
set unscanned_flops 5

# Placement
set place_density 0.62
set clock_wire_layer M5
# Timing-driven placement takes about 15 minutes at this size, so CI places without it.
set timing_driven [expr {[info exists ::env(FLOW_TIMING_DRIVEN)] ? $::env(FLOW_TIMING_DRIVEN) : 1}]
set routability_driven 0

# Clock tree
# SLVT buffers, since an LVT tree of the same shape reached 370 ps (late, at SS) at its farthest
# registers against 350 ps. The unit gates stay LVT ICGx4.
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Clusters of 20 sinks within 40 um reached 96 ps of slew at the typical corner against 60.
set cts_cluster_size 12
set cts_cluster_diameter 24
set unit_balance_tolerance 10.0
set macro_clock_pins {clk rclk wclk}
set divider_instance u_clock_divider.u_clock_gate.u_icg
# The AXI unit gate sits behind the divider, so it is balanced with the divider and not here.
set axi_gate_instance u_axi_clock_gate.u_icg
# A macro's clock pin is 25 fF.
set macro_clock_buffer BUFx12_ASAP7_75t_SL
# Hold is repaired to 5 ps on the estimates after the tree and at global route, and the route
# repair then mends, to the same margin, what the extraction still shows. At 15 ps, run r27 put
# 5,783 hold buffers in before routing. Before that repair 1,356 scan inputs had less than 15 ps
# but only 188 less than 10 ps, and its sign-off read nothing under 11 ps on a scan input.
set hold_margin 5
# The kit-update ECO repairs hold on its global route only, not on an extraction, so it keeps a
# larger margin.
set eco_hold_margin 15
set setup_margin 5
set hold_buffer BUFx2_ASAP7_75t_R

# Routing
# M1 carries cell pins only, and M8 and M9 belong to the power mesh.
set route_bottom_layer M1
set route_top_layer M7
set route_adjustment 0.25
# Setup met at global route lost up to 48 ps in detailed routing, on long operand wires.
set route_setup_margin 40
set route_slew_margin 10
set route_cap_margin 10
set route_threads $threads
set detailed_route_iterations 64

# Route repair
# ROUTE_REPAIR_DB takes another routed database, such as one after a kit update. Hold buffers go in
# between routed wires here, so few are allowed, with a small margin.
set route_repair_db [expr {[info exists ::env(ROUTE_REPAIR_DB)] ? $::env(ROUTE_REPAIR_DB) : "$build/routed.odb"}]
set route_repair_hold_margin 5
set route_repair_buffer_percent 5

# Finishing
# Rows take the implant of their cells, so every threshold voltage needs its own fillers. Decaps
# are left out, since their metal can break spacing to wires that are already routed.
set filler_cells {}
foreach vt $vts {
    foreach cell {FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
# The kit draws no layout for its fake memories, so they stay empty cells in the GDS.
set gds_allow_empty {fake.*}

