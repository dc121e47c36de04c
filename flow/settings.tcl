# ----------------------------------------------------------------------------
# settings.tcl    layout settings of jb2_chip by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design             jb2_chip
set build_dir          [setting_from_env FLOW_BUILD   build/flow]
set netlist            [setting_from_env FLOW_NETLIST build/synth/jb2_chip.v]
set sdc_files          [setting_from_env FLOW_SDC     constraints/func.sdc]
set thread_count       [setting_from_env THREADS      8]
set report_dir         $build_dir/reports

set kit_dir            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir       $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters       {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corner_name        slow_1p08V_125C

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die side = core side + 2 x (core margin + I/O cell + bond pad + seal ring)
set core_utilization   0.52
set core_margin        15.0
set io_cell_depth      180.0
set bond_pad_depth     70.0
set seal_ring_width    70.0
set site_name          CoreSite

# Outline frozen with the six-lane netlist (specification, section 12). It
# is derived from that netlist's areas below, which stay the reference when
# synthesis changes. The floorplan stops when the netlist that it reads
# would need more than one row or site beyond them.
set frozen_cell_area   669910.95
set frozen_scan_area   126935.42
set frozen_macro_area  1467605.93
set frozen_core_rows   553
set frozen_core_sites  4355
set frozen_core_width  2090.40
set frozen_core_height 2090.34
set frozen_die_side    2761.0

# Routing grid of Metal1 to Metal5, in step with the cell pins
set track_x_pitch      0.48
set track_y_pitch      0.42

# Pads in order along each edge: west to east on north and south, south to
# north on east and west. Signal pads are named by port, supply pads by
# instance. Valid and ready sit mid-edge, nearest to every data register of
# their port, and comp_clk and code_clk meet at the northeast corner.
set pads_north {
  comp_data[0:7]
  u_pad_iovss_north comp_valid comp_ready u_pad_vdd_north u_pad_vss_north u_pad_iovdd_north
  comp_data[8:15] comp_clk
}
set pads_east {
  code_data[0:7]
  u_pad_iovss_east code_valid code_ready u_pad_vdd_east u_pad_vss_east u_pad_iovdd_east
  code_data[8:15] code_clk
}
set pads_south {
  core_clk rst_n test_mode scan_en
  u_pad_vdd_south0 u_pad_vss_south0 u_pad_iovdd_south u_pad_iovss_south
  spi_sclk spi_cs_n spi_mosi spi_miso irq jtag_tck
  u_pad_vdd_south1 u_pad_vss_south1
  jtag_tms jtag_tdi jtag_trst_n jtag_tdo
}
set pads_west {
  u_pad_vdd_west0 u_pad_vss_west0 u_pad_iovdd_west u_pad_iovss_west
  u_pad_vdd_west1 u_pad_vss_west1
}

set pad_corner         sg13g2_Corner
set pad_fillers        {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad           bondpad_70x70
set bond_pad_offset    {5.0 -70.0}

# Macro keep-out, whose y halo also sets the gap between back-to-back strips
set macro_halo_x       10.0
set macro_halo_y       8.0

# Crossing along the east edge beside banks 3 and 5 and u_outq, for the
# code_data wires between the output port and its pads beside strip 2 and
# channel A
set strip_east_channel 40.0

# Space between the pins of strip 2 and u_inq. Every wire between channel A
# and the channels below passes under u_inq, since strip 2 reaches it.
set macro_pin_channel  120.0

# Shares of the free core height for channels B and C, A takes the rest
set channel_share_b    0.35
set channel_share_c    0.25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set ring_width         5.0
set ring_spacing       2.0
set ring_offset        1.5
set pad_feed_width     10.0
set rail_width         0.44
set mesh_width         5.0
set mesh_pitch         50.0
set mesh_offset        25.0
set sram_strap_width   6.0
set sram_strap_pitch   24.0
set sram_strap_gap     6.0
set sram_strap_offset  8.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set timing_driven      1

# Units held to their planned places by the names of their cells: a channel
# (C), the east end of channel A beside u_inq, the east part of strip 3
# beside bank 4, or for each lane the channel that its bank faces
set unit_guides {
  coder   {^u_core\.u_coding\.u_(coder|mq|gate)\.}              channel_c
  emitter {^u_core\.u_coding\.u_emit\.}                          strip3_east
  parser  {^u_core\.u_search\.u_parser\.}                        channel_a_east
  sizes   {^u_core\.u_search\.g_lane\[\d+\]\.u_lane\.g_entry\[}  bank_channel
}
set guided_units       [setting_from_env PLACE_GUIDES {}]
set dont_use_cells     {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

# Synchronizer stages are told by name: registers stage1, stage2 and so on
# of a module named u_sync* or *_sync. Each bit's stages are placed side by
# side and held FIRM from global placement on, at most sync_distance from
# one stage's Q pin to the next stage's D pin.
set sync_pattern       {^(.*\.(u_sync\w*|\w+_sync))\.stage(\d+)(\[\d+\])?\$}
set sync_distance      20.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups by unit, marked by the unit's register names, with more in the
# units that a fix is most likely to reach (specification, section 13)
set spare_units {
  parser   {^u_core\.u_search\.u_parser\.}                         3
  coder    {^u_core\.u_coding\.u_(coder|mq|gate)\.}                6
  regs     {^u_core\.u_(regs|resets)\.}                            3
  emitter  {^u_core\.u_coding\.u_emit\.}                           3
  ports    {^u_core\.u_(in_queue|out_queue|port_rx|port_tx)\.}     3
  lanes    {^u_core\.u_search\.g_lane\[\d+\]\.}                    6
  cands    {^u_core\.u_search\.u_candidate\.}                      3
  context  {^u_core\.u_coding\.u_context\.}                        2
  window   {^u_core\.u_coding\.u_reference\.}                      1
  reduce   {^u_core\.u_search\.u_reduce\.}                         1
  spi      {^u_core\.u_spi\.}                                      1
  tap      {^u_core\.u_(tap|mbist)\.}                              1
}

# Cells of every group, then one more flip-flop of each kind in turn and a
# clock gate in every other group
set spare_group_cells {
  sg13g2_inv_1      2
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_and2_1     2
  sg13g2_or2_1      1
  sg13g2_xor2_1     1
  sg13g2_xnor2_1    1
  sg13g2_nand2b_1   1
  sg13g2_nor2b_1    1
  sg13g2_mux2_1     2
  sg13g2_a21oi_1    1
  sg13g2_a21o_1     1
  sg13g2_o21ai_1    1
  sg13g2_a22oi_1    1
  sg13g2_nand3_1    1
  sg13g2_buf_4      1
  sg13g2_dlygate4sd3_1 1
  sg13g2_sdfrbpq_1  1
  sg13g2_antennanp  2
}
set spare_second_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2}
set spare_clock_gate   sg13g2_slgcp_1
set spare_gate_every   2
set spare_clock_port   core_clk
set spare_tie_low      sg13g2_tielo
set spare_tie_high     sg13g2_tiehi
set spare_tie_fanout   8
set spare_group_width  48.0
set spare_max_distance 150.0
set spare_name_pattern {^spare_}

# Groups stay out of the middle crossing of strips 2 and 3, between the
# banks of these lanes. The lane control logic and the reference window
# stand there, and release 2.1's two lane groups in it cost the lane
# control paths 0.5 ns of setup (runs/signoff-11.rst).
set spare_crossing_west {2 4}
set spare_crossing_east {3 5}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by clock port, with scan input k on comp_data[k] and scan output k
# on code_data[k]
set scan_chains        {core_clk 12 comp_clk 1 spi_sclk 1}
set scan_in_port       comp_data
set scan_out_port      code_data
set scan_enable_port   scan_en
set scan_test_port     test_mode
set scan_in_gate       sg13g2_and2_1
set scan_exclude       {^u_core[./]u_tap[./]}
set scan_sync_first    {sync[^./]*[./](.*[./])?stage1}
set scan_flops       {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_band          40.0
set scan_buffer        sg13g2_buf_4
set scan_leaf_buffer   sg13g2_buf_1
set scan_fanout        8
set scan_link_buffer   sg13g2_buf_1
set scan_link_length   150.0

# ----------------------------------------------------------------------------
# Timing corners after the tree
# ----------------------------------------------------------------------------

# Each corner with the names of its pad and SRAM views
set timing_corners {
  slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C
  typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C
  fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set trunk_buffer       sg13g2_buf_16
set trunk_layers       Metal5-TopMetal1
set trunk_corridor     20.0
set port_clock_buffer  sg13g2_buf_8
set tree_cluster_size  8
set tree_cluster_span  100.0
set tree_max_skew      0.2

# Tree nets are cut into lengths of at most 400 um by repeaters of the two
# strongest sizes. Unbuffered tree nets of over 3 mm came out up to 0.3 ns
# slower once routed than the tree's estimate, which spread the routed
# arrivals to 0.78 ns at the slow corner.
set tree_buffers       {sg13g2_buf_8 sg13g2_buf_16}
set tree_buffer_distance 400.0

# The taps' trees carry every path to a gate and then its nested gates, so
# they are built of the strongest size alone to keep the insertion delay of
# the gated netlist within its limit
set tap_buffers        {sg13g2_buf_16}

# Leaves drive at most 8 sinks within 100 um, a load that sg13g2_buf_2 or
# _4 carries. They are sized after each pass to the smallest cell that keeps
# the slow-corner slew at the sinks within leaf_slew and adds at most the
# allowance to the leaf's delay. Gated leaves are sized before the taps are
# balanced against them, tap leaves after it.
set leaf_buffer        sg13g2_buf_4
set leaf_sizes         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_slew          0.15
set gated_leaf_allowance 0.06
set tap_leaf_allowance 0.03

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

set setup_margin       0.0

# Before routing, hold is repaired only where the estimate misses it. The
# placement and global-route estimates put routed hold slack anywhere from
# 0.15 ns below to 0.1 ns above them, so a margin taken on them buffered
# paths that met once routed (runs/hold_buffers.rst). The margin is kept on
# the extracted routes instead, in the ECO stage.
set hold_margin        0.0

# Share of each slew and load limit, in percent, that repair keeps in hand:
# sign-off extracts the slow corner about 11% above the nominal rules that
# the estimates follow, and detailed routes round the strips run up to a
# further 15% longer than their global routes
set slew_margin        30
set cap_margin         30

# Modes timed from the tree on, each at every corner. The first is the
# flow's own constraints, and the test modes beside it give repair the shift
# hold and the reset paths through the test-mode bypass.
set timing_modes [list \
  func  $sdc_files \
  shift constraints/shift.sdc \
  mbist constraints/mbist.sdc]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# TopMetal1 is left to the core clock trunk, which gets it by net
set signal_layers      Metal2-Metal5
set clock_layers       Metal2-Metal5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router. Metal2 and Metal3 carry most pin access, so they keep the most.
set layer_adjustments {
  Metal2 0.5
  Metal3 0.35
  Metal4 0.1
  Metal5 0.1
}
set route_repair_rounds 2

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set antenna_cell       sg13g2_antennanp
set antenna_margin     10
set antenna_rounds     3

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------

# Share of each slew and load limit, in percent, that repair on the
# extracted routes keeps in hand: sign-off's slow corner extracts about 11%
# above the nominal rules
set eco_slew_margin    20
set eco_cap_margin     20

# Setup slack that repair on the extracted routes keeps in hand. Repair
# before routing sizes on estimates, and at 8.0 ns a reduction path of
# small gates driving long routes fell from +0.36 ns at global route to
# +0.02 ns once extracted; sign-off's slow extraction has come out up to
# 0.02 ns below this one.
set eco_setup_margin   0.1

# Hold slack that repair on the extracted routes keeps in hand. The ECO
# extraction takes the nominal rules at every corner, where sign-off's fast
# corner takes 0.88 times them. Its worst hold slack has come out within
# 0.01 ns of sign-off's, above and below (runs/hold_buffers.rst).
set eco_hold_margin    0.03

# Most rounds of repair and routing on the extracted routes; the last one
# must find nothing to change
set eco_rounds         4

# Passes that take out the hold buffers that no mode needs, each followed by
# the rounds above, and the most hold paths searched through one buffer in
# one scene. A buffer with more endpoints than that is kept.
set hold_trim_passes   2
set hold_path_limit    20000

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Plain fillers only: the kit's decap cells break rule M1.b
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set metal_fill_rules   $platform_dir/fill.json

# Signal ports stand on this layer of their bond pads
set signal_pin_layer   TopMetal1
