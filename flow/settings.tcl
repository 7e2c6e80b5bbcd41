set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {L R SL} { string cat $platform/lef/asap7sc7p5t_28_ $flavor _1x_220121a.lef }]
set macro_cells {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64}
set macro_lefs [lmap macro $macro_cells { string cat $platform/lef/ $macro .lef }]
set corner_libs(ss) {}
set corner_libs(ff) {}
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    lappend corner_libs($corner) \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  foreach macro $macro_cells {
    lappend corner_libs($corner) $platform/lib/NLDM/$macro.lib
  }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}
set constraints constraints/uopc_func.sdc

# floorplan
# The outline is fixed at RTL freeze: a 1.6:1 die whose core, 2.16 um inside it, holds the frozen netlist's
# cells with scan flops and taps, and its macros, at 62%. The floorplan check measures the utilization.
set die_width 364.608
set die_height 227.88
set core_margin 2.16
set core_utilization 0.62
set macro_halo 1.0
set macro_gap 0.216
set data_channel 18.36
set channel_density 25
set tag_channel 7.2
set length_channel 6.0
set length_stack_gap 2.0
set cluster_gap 4.0
set band_center_gap 12.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set band_strap_width 0.12
set band_strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 5.4
set top_mesh_pitch 10.8
set macro_strap_width 0.216
set macro_strap_pitch 2.16
set macro_strap_offset 0.54

# scan
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24
set scan_column_width 20

# placement
set port_buffer BUFx4_ASAP7_75t_R
set place_modes {func mbist}
set place_density 0.62
set mouth_depth 16.0
set mouth_margin 6.0
set mouth_density 15
set setup_margin 10
set area_per_period 20

# clock tree
set tree_modes {func mbist shift}
set clock_wire_layer M5
set macro_clock_buffer BUFx4_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 45
set clock_cluster_size 24
set hold_margin 15

# routing
set route_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
# A few tracks over the adjusted capacity are left, one on each gcell edge, at the mouths of the upper north
# row's inner channels, beside the west length macros and in the band. Four layouts aimed at them reached 3
# to 8 tracks and each routed with no marker; the gated layouts of release 1.1 with the frozen pins left 6.
# Release 1.2's logic leaves 9, single tracks scattered over the band, and a layout of it with 9 such
# tracks routed with no marker.
set route_overflow_limit 12
set route_setup_margin 5
# Hold at FF lost about 14 ps from the repaired global routes to the extracted detailed routes.
set route_hold_margin 25
set route_time_limit 4800
set fill_cells {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

# eco
# Every threshold swap is taken back where a path through it falls under 45 ps in the flow's timing. With the
# constraints read again on the extracted wires, the flow reads the input paths up to 6 ps better than sign-off,
# so 45 ps keeps release 1.0.1's +36.1 ps at SS (run record 18).
set eco_setup_margin 45
set vt_swap_slack 80
# SLVT cells with less slack go to LVT instead, which leaks about a sixth as much as SLVT at SS.
set vt_swap_low_slack 50
set vt_swap_keep_slack 45
# Swaps keep a tenth of the libraries' 320 ps slew limit in hand, since sign-off extracts the wires again.
set vt_swap_max_slew 288
# The incremental route counts the overflow of the whole layout again.
set eco_overflow_limit $route_overflow_limit
