# rpm_slice flow settings, by stage

set platform $::env(PLATFORM_DIR)
set results $::env(SLICE_OUT)

# Libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib
# The macros have one view, which serves every corner.
set corner_libs [dict create SS $slow_libs \
  TT [string map {_SS_ _TT_} $slow_libs] FF [string map {_SS_ _FF_} $slow_libs]]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
# The delay cells are taken back from the platform's ban on *xp* cells for hold repair, where one
# of them stands in for two or three buffers.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set flow_sdc constraints/rpm_slice_func.sdc

# Floorplan
# Macros stand upright along the north edge in three pairs, with their pins facing the channel between
# them: K0 MY, ch0, K1 R0, B0/B1 MY, ch1, B2/B3 R0, K2 MY, ch2, K3 R0.
set key_master fakeram_256x128
set bind_master fakeram_256x64
set macro_halo 2.0
# ch1 holds the pending table and the binding select. ch0 and ch2 hold the way compares and the hold
# buffers of the key macros' pins. Their rows are 7.9 um long and still get taps, because the endcaps
# at both ends of every row are tap cells.
set key_channel 8.0
set bind_channel 18.0
# K1 and B0/B1, and B2/B3 and K2, stand back to back. Their facing sides carry no pins, and the
# macros' M4 supply stripes stop 48 nm short of each edge, so they abut with no gap and no halo.
set macro_back_gap 0.0
set site asap7sc7p5t
set row_height 0.27

# Outline
# The front strip is the one free height. It is sized so that the cells of the final layout, taps
# included and fill left out, cover the utilization target of the area left after macros and halos.
# The final area is the synthesized cell area times the growth measured from synthesis to the routed
# layout: scan flops, taps and placement repair, then clock tree, hold buffers and routing repair.
set utilization_target 0.54
set growth_placement 1.27
set growth_layout 1.05

# Pins
set pin_layer M5
set lookup_pins {lkp_* rsp_*}
set lookup_span 0.25
set left_pins {lrn_key*}
set right_pins {lrn_valid lrn_invalidate lrn_index* lrn_bind* lrn_credit lrn_wait}

# Taps and layers
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M6
set clock_layers M2-M6

# Reserved M6 stripes for the top
# One group of 32 M6 tracks in every three belongs to the top. A reserved group is centred on the
# horizontal mid-line and the pattern repeats from there, so a mirrored instance keeps it in place.
set reserved_layer M6
set reserved_group_tracks 32
set reserved_track_pitch 0.064

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
# At 5.4 um the rows at the east end of ch1 were fed from one side only, over 5.4 um of rail, and the
# static drop there reached 0.63% against the slice's 0.6%.
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288

# Scan
set scan_chains 4
set scan_leaf_column 10.0
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clock core_clk

# Placement
set place_density 0.62
set place_pad 1
set port_buffer BUFx2_ASAP7_75t_L
set buffer_register_inputs 0
set setup_margin 0

# Clock tree
# The tree's wires are estimated on M5, where they will be routed, and not at the platform's
# average clock wire.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 25
set clock_max_sink_slew 60
# Hold inside a block reads a few picoseconds worse when it is timed flat with the top, so repair
# keeps that much in hand.
set hold_margin 6
set recover_power_pct 100
set recover_setup_margin 10

# Routing
# The reserved M6 stripes are routing obstructions from the floorplan on, so both routers keep out.
set route_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M6
set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
