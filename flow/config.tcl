# ============================================================================
# config.tcl  Flow settings of the ctb block, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design, kit and folders
# ----------------------------------------------------------------------------

set design_name  ctb
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set build_dir    $::env(CTB_BUILD)
set report_dir   $build_dir/reports
set log_dir      $build_dir/logs
file mkdir $report_dir $log_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the primary flavour (flops, clock buffers, synthesis mapping). SLVT
# is loaded from placement on so that repair can swap critical cells to it.
set vt_primary L
set vt_fast    SL

proc stdcell_libs {corner flavours} {
  global lib_dir
  set names {}
  foreach flavour $flavours {
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    lappend names \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $names
}

# The macros ship one typical view, which serves every corner
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set stdcell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Wire capacitance of the placement and global-route estimates, scaled to
# what extraction finds. On the closure layout the extracted wires had
# 0.218 fF/um against the platform's 0.173, so repair saw about 250 ps less
# than the routed layout on the worst path (runs/timer.rst).
set estimate_capacitance_scale 1.26

proc source_estimate_rc {} {
  global platform_dir estimate_capacitance_scale
  set file [open $platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^(\s*set_(?:layer|wire)_rc\s.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
      set line "$head[format %.6E [expr {$value * $estimate_capacitance_scale}]]$tail"
    }
    eval $line
  }
}

# Corner name -> Liberty files
set corner_names {SS TT FF}
set corner_libs [dict create]
foreach corner $corner_names {
  dict set corner_libs $corner [concat [stdcell_libs $corner "$vt_primary $vt_fast"] $macro_libs]
}

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------

set synth_period_ps 1000
set synth_libs      [stdcell_libs SS $vt_primary]

# Flops map to DFFHQN only, whose scan twin is SDFH. DFFHQx4, the
# falling-edge flops, the asynchronous set-reset flop and the latches have
# no twin that the scan swap can use. Scan flops and clock gates come only
# from the scan stage and the RTL. HB cells are hold buffers, too slow for
# logic. The xp33 drives stay usable.
set synth_dont_use {DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* HB*}

# ----------------------------------------------------------------------------
# 2 Floorplan
# ----------------------------------------------------------------------------

# The specification's 52% sets the outline, which stays fixed: die 270.270
# x 207.900 um, core 2.16 um inside each edge.
set target_utilization 0.52
set aspect_ratio       1.3
set core_margin        2.16
set die_size           {270.270 207.900}
set site_width         0.054
set row_height         0.270

# Cells grow after synthesis in placement repair, the tree and hold repair
# (planned 15%) and again in the kit-update ECO (7.7% measured). The region
# table gives each region's fill at all three sizes, and no region may be
# planned more than this many points above the average of the regions
# outside the pin channels. The floorplan check holds each placed region's
# synthesized cells to the limit.
set growth_repair   0.15
set growth_eco      0.077
set region_spread   0.05
set region_limit    0.70

# Share of the open M4 to M7 tracks that the nets across a cut of the
# replay block may take (specification, Floorplan)
set cut_limit 0.70

# Scan swap estimate: every DFFHQNxN becomes the SDFHxN of its drive
set scan_swap_pairs {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Macros by instance-name pattern and the count each pattern must find
set macro_groups {
  replay  {*u_replay*u_bank*u_low*  *u_replay*u_bank*u_high*}  8
  frame   {*u_rx_writer*u_bank_*u_low* *u_rx_writer*u_bank_*u_high*} 4
  tracker {*u_rx_restore*u_tracker*u_macro*} 4
}

# Macro grid: rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um,
# sites (0.054 um) and M5 tracks every 0.432 um. Every site below is on it.
set macro_pitch_x 0.432
set macro_pitch_y 2.16
set macro_halo    1.08

# Arrangement in use (specification, Floorplan)
set arrangement staggered

# Arrangements: macro sites (lower left in core coordinates, um, and
# orientation), cell regions (core coordinates), the units and name rules
# that plan cells into them, and pin segments (die coordinates along the
# edge). A replay macro keeps its bank and half in its key. Face-to-face
# pairs (MY with its pins east, R0 with its pins west) share a channel of at
# least 12 um, and back-to-back neighbours stand flush.
#
# staggered: the low halves as a row along the north edge from the west,
# the high halves along the south edge from the east. The south-west corner
# takes the CXL pins, the trackers and the transmit and receive ends there,
# the north-east corner the MAC pins, the frame buffer and the framer, and
# the 54.0 um overlap of the rows the scheduler. Channel 1 is 16.4 um wide.
# At 12.1 um, the channel and the two macros beside it held 18,036 of the
# 44,954 tracks over capacity in the placed global route, and at 16.4 um
# 7,595 of 31,970. The frame buffer stands 4.32 um further east to make the
# room (runs/route_zero.rst).
#
# aligned: both rows over one span from 43.2 um, with the 34.8 um corridor
# between them and the frame buffer as one column east of them. The west
# band takes the CXL side, the east band the MAC side, and the corridor the
# replay control and the pass-through stages.

# Each macro row's issue entries hold 256 bits a bank (bit 256 x bank + i),
# so a channel takes the entries of the two banks whose macros face it.
set issue_first {^u_replay\.issue_HALF_data\\?\[([0-9]|[1-9][0-9]|[1-4][0-9][0-9]|50[0-9]|51[01])\\?\]}
set issue_first_gates {^u_replay\.(g_issue\\?\[[01]\\?\]\.u_issue_HALF|u_issue_HALF_write\.g_bit\\?\[[01]\\?\])}
set issue_rest {^u_replay\.(issue_HALF|g_issue\\?\[[0-9]\\?\]\.u_issue_HALF|u_issue_HALF_write)}
# The read stage holds a word a bank pair, flattened to 1,024 bits (pair 0
# banks 0 and 1 in bits 0 to 511), its low half at the pair's north channel
# and its high half at the south one.
set read_range {
  1 {([0-9]|[1-9][0-9]|1[0-9][0-9]|2[0-4][0-9]|25[0-5])}
  3 {(25[6-9]|2[6-9][0-9]|[34][0-9][0-9]|50[0-9]|51[01])}
  2 {(51[2-9]|5[2-9][0-9]|6[0-9][0-9]|7[0-5][0-9]|76[0-7])}
  4 {(76[89]|7[7-9][0-9]|[89][0-9][0-9]|10[01][0-9]|102[0-3])}
}
proc read_stage_rule {channel} {
  return "^u_replay\\.read_stage_pair\\\\?\\\[[dict get $::read_range $channel]\\\\?\\\]"
}
set channel_rules [list \
  channel_1 [list {^u_replay\.u_bank[01]\.u_low} [string map {HALF low} $issue_first] \
              [string map {HALF low} $issue_first_gates] [read_stage_rule 1]] \
  channel_2 [list {^u_replay\.u_bank[23]\.u_low} [string map {HALF low} $issue_rest] \
              [read_stage_rule 2]] \
  channel_3 [list {^u_replay\.u_bank[01]\.u_high} [string map {HALF high} $issue_first] \
              [string map {HALF high} $issue_first_gates] [read_stage_rule 3]] \
  channel_4 [list {^u_replay\.u_bank[23]\.u_high} [string map {HALF high} $issue_rest] \
              [read_stage_rule 4]]]

set arrangements [dict create \
  staggered [dict create \
    sites {
      replay0_low  {0.000   118.80 MY}  replay1_low  {49.680  118.80 R0}
      replay2_low  {82.944  118.80 MY}  replay3_low  {128.736 118.80 R0}
      replay0_high {108.000 0.00   MY}  replay1_high {153.360 0.00   R0}
      replay2_high {186.624 0.00   MY}  replay3_high {232.416 0.00   R0}
      frame_even_low  {162.000 155.52 MY}  frame_even_high {162.000 108.00 MY}
      frame_odd_low   {211.248 155.52 R0}  frame_odd_high  {211.248 108.00 R0}
      tracker0 {34.560 0.00 MY}  tracker1 {53.136 0.00 R0}
      tracker2 {61.776 0.00 MY}  tracker3 {80.352 0.00 R0}
    } \
    regions {
      south_west {0.000 0.00 108.000 118.80}
      overlap    {108.000 84.00 162.000 118.80}
      north_east {162.000 84.00 265.950 203.58}
      channel_1  {33.250 118.80 49.680 203.58}
      channel_2  {116.194 118.80 128.736 203.58}
      channel_3  {141.250 0.00 153.360 84.00}
      channel_4  {219.874 0.00 232.416 84.00}
    } \
    rules [list {*}$channel_rules \
      overlap    {{^u_scheduler} {^u_reset_scheduler}} \
      north_east {{^u_rx_writer} {^u_tx_framer} {^u_rx_unpacker} {^u_reset_(writer|framer|unpacker)}} \
      south_west {{^u_tx_remap} {^u_rx_restore} {^u_tx_packer} {^u_replay} {^u_csr} {^u_ring_node} {^u_passthrough}}] \
    units {} \
    default south_west \
    pins {
      {cxl_m2s_*}                  left   61.56 120.96
      {cxl_s2m_*}                  left    2.16  61.56
      {mac_tx_*}                   right 146.00 205.74
      {mac_rx_*}                   right  86.16 146.00
      {pt_in[0:287]}               top     4.00  34.00
      {pt_in[288:575]}             top    35.50  63.50
      {pt_out*}                    bottom  4.00  90.00
      {ring_* clk rst_n scan_*}    bottom 92.00 108.00
    }] \
  aligned [dict create \
    sites {
      replay0_low  {43.200  118.80 MY}  replay1_low  {88.560  118.80 R0}
      replay2_low  {121.824 118.80 MY}  replay3_low  {167.616 118.80 R0}
      replay0_high {43.200  0.00   MY}  replay1_high {88.560  0.00   R0}
      replay2_high {121.824 0.00   MY}  replay3_high {167.616 0.00   R0}
      frame_even_low  {200.880 149.04 MY}  frame_even_high {200.880 101.52 MY}
      frame_odd_low   {200.880 54.00  MY}  frame_odd_high  {200.880 6.48   MY}
      tracker0 {34.560 155.52 R0}  tracker1 {34.560 120.96 R0}
      tracker2 {34.560 47.52  R0}  tracker3 {34.560 12.96  R0}
    } \
    regions {
      west       {0.000 0.00 43.200 203.58}
      corridor   {43.200 84.00 200.880 118.80}
      east       {200.880 0.00 265.950 203.58}
      channel_1  {76.450 118.80 88.560 203.58}
      channel_2  {155.074 118.80 167.616 203.58}
      channel_3  {76.450 0.00 88.560 84.00}
      channel_4  {155.074 0.00 167.616 84.00}
    } \
    rules $channel_rules \
    units {
      east     {u_rx_writer u_tx_framer u_rx_unpacker}
      corridor {u_replay u_passthrough u_scheduler}
      west     {u_tx_remap u_rx_restore u_tx_packer u_csr u_ring_node
                ctb u_reset_sync u_ring_reset_sync}
    } \
    default west \
    pins {
      {cxl_m2s_*}                  left  104.00 205.74
      {cxl_s2m_*}                  left    2.16 104.00
      {mac_tx_*}                   right 104.00 205.74
      {mac_rx_*}                   right   2.16 104.00
      {pt_in*}                     top    46.00 202.00
      {pt_out*}                    bottom 46.00 202.00
      {ring_* clk rst_n scan_*}    bottom  2.16  36.00
    }]]

set region_rules   [dict get $arrangements $arrangement rules]
set region_units   [dict get $arrangements $arrangement units]
set region_default [dict get $arrangements $arrangement default]

# Pins by edge, as glob patterns
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pins_west  {cxl_*}
set pins_east  {mac_*}
set pins_north {pt_in*}
set pins_south {pt_out* ring_* clk rst_n scan_*}

set tap_master  TAPCELL_ASAP7_75t_L
set tap_spacing 25

# ----------------------------------------------------------------------------
# 4 Power grid
# ----------------------------------------------------------------------------

# Straps as layer, width, spacing between the VDD and VSS strap, pitch and
# offset (um), as the specification derives them (Floorplan, Routing layers
# and power grid). M3 and M6 carry the rails up, M7 joins M6 to the M8 and
# M9 mesh, which carries power only and forms the block's supply pins. M5
# straps the macros' M4 supply pins. The M6 straps keep the second pass's
# count, because M6 is the only horizontal signal layer over the replay
# columns.
set pdn_rail_width 0.018
set pdn_straps {
  M3 0.090 0.108 2.7  1.0
  M6 0.288 0.448 10.8 2.0
  M7 0.544 0.544 10.8 2.0
  M8 1.6   1.6   10.8 4.0
  M9 1.6   1.6   10.8 4.0
}
set pdn_macro_strap {M5 0.12 0.24 2.16 0.6}

# M6 pairs over the replay and frame buffer macros as width, spacing, pitch
# and offset from the macro's edge (um). Each pair carries only its macro's
# current to the M7 straps above. The core pairs there block 7.6% to 8.1%
# of the M6 tracks over the macros and these pairs 2.4%. Regridded so, run
# F6's database after the tree routes 8,663 tracks over capacity instead of
# 10,838 (trial R1).
set pdn_open_macros    {fakeram7_256x256 fakeram7_64x256}
set pdn_tracker_macros {fakeregfile_128x64}
set pdn_open_macro_m6  {0.160 0.160 21.6 9.4}
set pdn_pin_layers {M9}

# The core straps stop this far from each macro (um). At the placement halo
# (1.08) the M3 straps stopped at the foot of the last row beside a macro,
# so the rail on top of that row had no via and its cells drew current along
# it, 24.6 mV at a clock buffer under replay bank 1 (power grid run record).
set pdn_macro_halo 0.54

# Via arrays at the default cut pitch break the spacing rules of V6 and V7
# (45 nm wanted, 34 nm drawn) and the metal checks at V8.
set pdn_cut_pitch {M6 M7 0.078 M7 M8 0.078 M8 M9 0.114}

# The kit's M8 and M9 have no resistance; extraction rule values
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Static drop estimate before routing: the supply at TT (V) and the sheet
# and cut resistances that the sign-off's analysis applies (ohm per square,
# ohm per cut)
set ir_supply 0.7
set ir_resistance {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.380  V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
  M9 0.401
}

# ----------------------------------------------------------------------------
# 5 Global placement
# ----------------------------------------------------------------------------

# Timing of every placement stage
set signal_layers    M2-M7
set clock_layers     M4-M7
set timing_corner    SS
set clock_wire_layer M5

# Regions of the floorplan's table whose cells global placement fences in.
# Only cells that a region rule places are fenced. None are: fencing the
# staggered arrangement's corners and channels packed the corners past the
# placement density, global placement ended with 9.9% of its tiles over
# capacity against 2.6% free, and legalization after repair had not ended
# after 20 minutes (runs/arrangement.rst).
set fenced_regions {}

# Unpacker registers given a start place and held during global placement.
# The capture stages stand in columns in the frame buffer's pin channel,
# starting at die x 198.8 um beside the even bank's read pins, and the merge
# register in the overlap, so the receive data cross the die once, through
# the gap between the rows (runs/capture_placement.rst).
set capture_channel_x 198.8
set capture_columns   {c2_data 0 c_data 4}
set capture_boxes     {merge_data {112 88 160 117}}

set place_density    0.62
set place_padding    0
set place_timing_driven    0
set place_timing_overflows {64 29}

# ----------------------------------------------------------------------------
# 7 Electrical repair
# ----------------------------------------------------------------------------

# The xp33 drives stay usable. The HB delay cells are left to hold repair
# after the clock tree.
set place_dont_use   {HB* DFFHQx4_* DFFLQx4_*}
set port_buffer      BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
set slew_margin      20
set cap_margin       20
set buffer_gain      4.0

# Early sizing in repair_design sizes each driver until its load is within
# this many times its input capacitance. At the tool's default it took
# 8,743 scan flops from x1 to x4 (runs/growth.rst). At 8 the rows placed
# 951 um2 smaller, which halved the placed route's overflow and left setup
# repair to the paths that need it (runs/route_rows.rst).
set early_sizing_ratio 8

# Legalization may move a cell this far (sites, rows). At the stock 500 and
# 100 it left 15 cells unplaced in crowded spots beside the macros.
set legalize_displacement {2000 400}

# Every clock gate is cloned into one gate for each group of at most the
# size's registers within the diameter (um), before the first legalization.
set gate_group_size     16
set gate_group_diameter 20

# ----------------------------------------------------------------------------
# 7 Setup repair
# ----------------------------------------------------------------------------

set setup_margin     0.0
set repair_tns_percent     20
set repair_max_passes      10
set repair_max_iterations  3000

# Buffer removal in setup repair aborts in odb's journal (commitEco, an
# empty journal stack) in the first pass on the staggered rows' placed
# design, the same way at every run at one thread, so every setup repair
# skips it. With it skipped the same repair ends normally.
set repair_setup_options {-skip_buffer_removal}

# ----------------------------------------------------------------------------
# 8 Clock tree
# ----------------------------------------------------------------------------

set repair_corners {SS FF}

# Register tree. Leaf clusters of at most 16 registers within 20 um keep
# each leaf net inside one corner or pin channel. Clusters of 24 within
# 40 um gave leaf nets of up to 160 um in the long strips of the column
# arrangement (runs/cts.rst).
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer  BUFx16f_ASAP7_75t_L
set cts_cluster_size 16
set cts_cluster_diameter 20

# The tree builder treats the 404 clock gates as macro sinks and by default
# clusters them four at a time over 168 um. Clusters of eight within 40 um
# cut the mean register arrival at SS from 507 to 461 ps and the spread
# between the 5th and 95th percentiles from 80 to 61 ps (runs/cts.rst).
set cts_gate_cluster_size 8
set cts_gate_cluster_diameter 40

# The root stands in the gap between the macro rows, and branches reach
# the pin channels of both rows. They may cross a row on M5 to M7, and the
# buffers that land on a macro are legalized beside it. A tree that routed
# around the replay columns clocked the registers beyond them 30 to 60 ps
# late (runs/cts.rst).
set cts_obstruction_option -no_obstruction_aware

# Without double-spacing rules on the tree's nets, global routing does not
# stop to drop them one net at a time when it finds overflow.
set cts_ndr none

# Each gate drives its group of registers through one leaf buffer. The
# builder's own trees below the gates made a gate lead the mean by up to
# 227 ps and set the insertion at 465 ps (runs/cts_rows.rst).
set gate_leaf_buffer    BUFx8_ASAP7_75t_L

# A gate farther than the reach (um) from its leaf buffer after
# legalization takes the stronger cell.
set gate_leaf_reach 10

# Masters of the registers that the clock stage keeps in place until the
# tree is built
set register_master_pattern {^(SDF|DFF|DHL|DLL)}
set gate_far_master ICGx4_ASAP7_75t_L

# The builder put the root of ring_clk in a replay channel about 90 um from
# its pin, and the pin's driver saw that wire at 162 ps of slew. A head
# buffer beside the pin drives it.
set ring_clock_head_buffer BUFx12f_ASAP7_75t_L

# Macro branch: the macros' clock pins arrive at least this far ahead of
# the mean arrival at the registers (ps) at every repair corner, which
# covers the macros' 50 ps hold time. The branch is a repeater chain for
# each macro group (each replay row, the frame buffer, the trackers), a
# group buffer and a leaf buffer at each macro clock pin. With one buffer
# for a group and one trunk buffer, wires set most of its delay, and a lead
# of 53.8 ps at SS became a delay of 61 ps after a writing register at FF
# (runs/cts.rst). The leaf buffers of the low row's west pair are legalized
# about 50 um below the full channel top, where a BUFx4 left 155 ps of slew
# at the macro clock pins, so the leaves are BUFx8.
set macro_clock_lead     50
set macro_clock_buffer   BUFx12f_ASAP7_75t_L
set macro_clock_repeater BUFx8_ASAP7_75t_L
set macro_clock_leaf_buffer BUFx8_ASAP7_75t_L
set macro_clock_repeater_spacing 60
set macro_delay_buffer   BUFx4_ASAP7_75t_L
set macro_clock_groups {
  replay_a {*u_replay.u_bank?.u_low*}
  replay_b {*u_replay.u_bank?.u_high*}
  frame    {*u_rx_writer.u_bank_*}
  tracker  {*u_rx_restore.g_tracker*}
}

# Tree balance. In each round, every chain of the builder's delay buffers
# whose registers are later than the mean by more than the trim band (ps)
# at both repair corners loses one buffer. Then every leaf that is earlier
# than the mean by more than the leaf band at both corners gets a delay
# buffer, in up to three rounds.
set trunk_trim_band     10
set trunk_delay_pattern delaybuf_*
set trunk_trim_rounds   6
set leaf_balance_band   20
set leaf_delay_buffer   BUFx4_ASAP7_75t_L
set leaf_delay_rounds   3

# Hold repair margin (ps) and the cells it may use. The constraints carry
# 8 ps of hold uncertainty besides. The delay cells are barred elsewhere
# and freed for hold repair only. While they stayed barred, the second
# pass's hold repair strung 20,166 BUFx2 cells, and legalizing them broke
# setup and overflowed global routing (runs/cts.rst).
set hold_margin      5
set hold_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 30

# Delay cells tried in turn on the input port buffers ahead of hold repair,
# and the setup slack (ps) that an input register must keep for a swap
set input_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set input_hold_setup_floor 150

# A port buffer whose net spans more than this (um, half perimeter) keeps
# its drive. The delay cells' limit is 23 fF, and in run AD1 the HB1xp67
# cells on nets of 50 to 136 um drove 53 to 56 fF with over 1 ns of slew
# after routing, the worst setup paths of the input ports.
set input_hold_reach 40

# Bounds (um, x and y) tried in turn for the legalization after hold
# repair. Unbounded, it moved cells by up to 41.5 um and 92,854 um in
# total and took setup from +0.5 to -184.6 ps. Within 10 um and 2 rows it
# left 560 cells unplaced.
set hold_displacements {{10 2} {20 4} {30 6}}

# ----------------------------------------------------------------------------
# 9 Global route
# ----------------------------------------------------------------------------

# Routing capacity kept back on each layer for the detailed router: the
# platform's 0.25 on every layer. The second pass kept back only 0.15 of M4
# and M5 and 0.10 of M6 and M7, which cut the reported overflow, but the
# detailed router then did not converge (178,954 violations after three
# passes): the demand was hidden, not reduced (runs/route.rst). The
# floorplan's cut budget now keeps the crossing demand within the tracks.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set congestion_iterations 5

# Repair on global-route parasitics, then an incremental route. In trial
# AI1 the electrical repair took 16 minutes and took setup at SS from
# -435.4 to -223.5 ps, where weak cells drove nets that the route detoured,
# and the setup repair took it on to -77.5 ps.
set route_repair 1

# ----------------------------------------------------------------------------
# 10 Detailed route
# ----------------------------------------------------------------------------

# The router's passes count from 0, and it stops after the pass numbered
# here. The stage fails unless the route ends with no violation, so the
# router keeps its own limit of 64 passes. Global routing must end without
# overflow before it starts: with overflow left, passes 0 to 2 on the frozen
# RTL ended at 232,825, 194,437 and 203,513 violations (runs/route.rst).
set route_end_iteration 64

# With the route gate off the frozen layout's router and its post-route
# repair stop after six passes. On an overflowed global route the later
# passes gain little: run L1's six left 114,510, 64,722, 63,799, 36,850,
# 30,864 and 27,847 violations at 13 to 25 minutes each.
set route_open_end_iteration 5

# ----------------------------------------------------------------------------
# 10 Post-route repair
# ----------------------------------------------------------------------------

# Setup repair on extracted parasitics is bounded like the placement stage's.
# Hold repair may add buffers for at most this share of the instances:
# every added cell is legalized among locked neighbours and routed again.
set post_route_tns_percent        20
set post_route_max_passes         5
set post_route_max_iterations     1000
set post_route_hold_buffer_percent 2

# Legalization limit (um, x and y) for new and resized cells. The other
# cells are locked, and a limit of the whole die let a failing cell search
# every site; 20 by 5 um left 10 of 245 upsized cells unplaced on the second
# pass's layout (runs/post_route.rst).
set post_route_displacement {100 25}

# A legalized cell that moved farther than this (um) is counted in the
# stage's report, since its repair was judged at the old place.
set post_route_far_move 10

# ----------------------------------------------------------------------------
# 11 Fill and final views
# ----------------------------------------------------------------------------

# The SLVT cells sit on their own implant, so each flavour needs its own
# fillers (DPL-0050 without them).
set filler_cells {}
foreach flavour {L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${master}_ASAP7_75t_$flavour
  }
}

# ----------------------------------------------------------------------------
# 12 Kit update
# ----------------------------------------------------------------------------

# The update bans every cell of the weakest drive and every AOI and OAI cell
# with this many Liberty input pins or more, in each Vt flavour, and scales
# wire capacitance per layer. Resistance and the other layers stay.
set kit_flavours        {LVT RVT SLVT SRAM}
set kit_banned_drive    xp33
set kit_banned_families {AOI OAI}
set kit_banned_inputs   5
set kit_cap_scale       {M2 1.15 M3 1.15 M4 1.15 M5 1.15 M6 1.10 M7 1.10}

# The layer RC file also gives one signal and one clock wire RC for all
# layers, used before routing. It takes the larger factor.
set kit_average_cap_scale 1.15

# ----------------------------------------------------------------------------
# 12 ECO
# ----------------------------------------------------------------------------

# With the route gate off the ECO's router routes every signal net again
# along a new global route, so each pass costs as much as the frozen
# layout's first. It stops after one pass, which keeps the ECO chain within
# its lane's two hours. With the gate on it takes route_end_iteration.
set eco_reroute_end_iteration 0

# Banned cell (without its flavour suffix) and the allowed cell of the same
# function and pins that replaces it in place
set eco_resize {
  INVxp33     INVxp67
  NAND2xp33   NAND2xp5
  NOR2xp33    NOR2xp67
  NAND3xp33   NAND3x1
  NOR3xp33    NOR3x1
  AOI21xp33   AOI21xp5
  OAI21xp33   OAI21xp5
  AOI22xp33   AOI22xp5
  OAI22xp33   OAI22xp5
  AOI31xp33   AOI31xp67
  OAI31xp33   OAI31xp67
  O2A1O1Ixp33 O2A1O1Ixp5
}

# Banned cell with no allowed drive of its function: the allowed cell of
# the complementary function, followed by an inverter that drives the old
# output. Each entry gives that cell and its pins, each with the old pin
# that feeds it. A pin that repeats an old pin ties two inputs together.
set eco_complement {
  OAI221xp5   {OA221x2 {A1 A1 A2 A2 B1 B1 B2 B2 C C}}
  AOI221xp5   {AO221x1 {A1 A1 A2 A2 B1 B1 B2 B2 C C}}
  AOI221x1    {AO221x2 {A1 A1 A2 A2 B1 B1 B2 B2 C C}}
  A2O1A1Ixp33 {AO32x1  {A1 A1 A2 A2 A3 C B1 B B2 C}}
  AOI311xp33  {AO331x1 {A1 A1 A2 A2 A3 A3 B1 B B2 B B3 B C C}}
  OAI311xp33  {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B1 B3 B1 C1 C1}}
  AOI32xp33   {AO32x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}}
  OAI32xp33   {OA33x2  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2}}
}
set eco_inverter INVx1

# Hold margin of the ECO's repair (ps), as in the clock stage
set eco_hold_margin 5

# Legalization of the ECO's cells may move one this far (um, x and y).
# The legalizer takes microns, so the placement stages' setting searches
# the whole die for a cell that finds no room nearby. The closure layout's
# north margin is 95 to 110% full once the replacements and repairs grow
# their cells, so those must leave it for the channels below. At 100 by 25
# um 471 cells found no site, at 100 by 60 um 144 and at 150 by 80 um 8.
# At 200 by 120 um all 23,310 were placed, 6,199 of them over 10 um from
# where the ECO put them and the farthest 146 um (runs/eco.rst).
set eco_legalize_displacement {200 120}
