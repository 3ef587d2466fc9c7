# ============================================================================
# settings.tcl
# Tile layout settings by stage
# ============================================================================

# ============================================================================
# Design and views
# ============================================================================

set DESIGN                plb_tile
set PLATFORM_DIR          $::env(FLOW_HOME)/platforms/asap7
set TECH_LEF              asap7_tech_1x_201209.lef
set CELL_LEF_PATTERN      asap7sc7p5t_28_%s_1x_220121a.lef
set VT_FLAVOURS           {R L SL}
set LIBERTY_CORNER        SS
set LIBERTY_FAMILIES      {AO INVBUF OA SEQ SIMPLE}
set MACRO_MASTERS         {}
set DONT_USE              {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# The kit's hold cells fall under the *xp* bar too. Hold repair alone lifts
# it for them, because HB4xp67 gives about 2.4 times the delay of a BUFx2
# at FF in 1.4 times its area.
set HOLD_CELLS            {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set PARTITION_MASTER      plb_part

# ============================================================================
# 1 Floorplan
# ============================================================================

# Partitions: instance, row, side
# The west copies are R0 and the east copies MY, so every partition faces
# the spine with its pin edge.
set PARTITION_PLACES      {{u_part0 south west} {u_part1 south east} {u_part2 north west} {u_part3 north east}}
set WEST_ORIENTATION      R0
set EAST_ORIENTATION      MY

# Outline
# The height follows from the partitions and the channel. The width is the
# larger of what the largest height over width allows and what the bump
# plan's seven columns need with their outer pads (section 3 below), so the
# spine is as narrow as both let it be.
set ASPECT_MIN            1.0
set ASPECT_MAX            1.2
set CHANNEL_TARGET        8.0
set CHANNEL_LIMIT         10.0
set DIE_WIDTH_STEP        0.432
set SITE                  asap7sc7p5t

# Frozen outline
# The outline is fixed from the RTL freeze on. It follows from the
# partition's outline, so the floorplan stops if that derivation moves.
set FROZEN_DIE            {232.416 268.110}

# The partition pins lie on M4 and M6 tracks, so a north partition moves in
# steps of both pitches (0.048 and 0.064 um) to keep its pins on the tile's
# tracks.
set PARTITION_Y_STEP      0.192

# Rows and taps
# Rows stay one row clear of the partitions above and below, whose M1
# obstruction the rails would otherwise touch.
set PARTITION_HALO_X      0.216
set PARTITION_HALO_Y      0.27
set TAP_MASTER            TAPCELL_ASAP7_75t_R
set TAP_DISTANCE          30

# ============================================================================
# 2 Pins
# ============================================================================

# South and north edges in the spine, from west to east; the centre group
# sits in the middle of the spine
set PIN_SOUTH_GROUPS      {{crd_valid crd_ready crd_data}}
set PIN_SOUTH_CENTRE      {clk rst_n}
set PIN_NORTH_GROUPS      {{fw_valid fw_ready fw_lanes fw_data}}
set PIN_NORTH_CENTRE      {}

# West edge in the channel between the west partitions, from south to north
set PIN_WEST_GROUPS       {{pclk presetn} {apb_sel apb_enable apb_write apb_addr apb_wdata apb_ready apb_slverr apb_rdata} {scan_en scan_mode scan_in scan_out}}

# The south and north pins keep to M5 alone. A mirror about the vertical
# axis (MY) can keep M5 or M7 pins on the chip's tracks, never both, since
# no origin meets both pitches' offsets. The west channel is too narrow for
# its pins on M4 alone (every other track), so it keeps both layers.
set PIN_VERTICAL_LAYERS   {M5}
set PIN_HORIZONTAL_LAYERS {M4 M6}
set PIN_SPINE_MARGIN      1.0
set PIN_CHANNEL_MARGIN    0.5

# ============================================================================
# 3 Power grid
# ============================================================================

set POWER_NET             VDD
set GROUND_NET            VSS

# Spine rails and straps, as in the partition
# Rails on M1 and M2 joined along their length, as the partition has: M1
# to M5 via stacks under the straps broke V1 corner spacing against cuts
# inside the scan flops.
set PDN_RAIL_LAYERS       {M1 M2}
set PDN_RAIL_WIDTH        0.018
set PDN_M5_WIDTH          0.120
set PDN_M5_SPACING        0.072
set PDN_M5_PITCH          5.400
set PDN_M5_OFFSET         0.300
set PDN_M6_WIDTH          0.288
set PDN_M6_SPACING        0.096
set PDN_M6_PITCH          5.400
set PDN_M6_OFFSET         0.513

# M7 over the whole tile, landing on the partitions' M6 supply pins
set PDN_M7_WIDTH          0.544
set PDN_M7_SPACING        4.856
set PDN_M7_PITCH          10.800
set PDN_M7_OFFSET         2.000

# M8 and M9 mesh
# The chip's bumps stand in seven columns 36 um apart, centred on the tile
# and alternating between the nets from VDD, so that VDD takes both edge
# columns and no cell is more than 36 um across from a column of its net.
# Under each 16 um pad the M9 column is three straps of 1.8 um, which is
# below the layer's 2 um width limit; the grid generator dropped the inner
# straps of a 2.8 um pitch without a message. M8 carries no signals and is covered
# at the wide-metal spacing, because at 0.4 ohm a square the current spreads
# sideways mostly on M8. The first M8 strap stands 1.1 um above the south
# edge, so that the M7 straps that it joins end clear of the M7 input pins.
set BUMP_COLUMNS          7
set BUMP_PITCH_X          36.0
set PDN_M8_WIDTH          1.800
set PDN_M8_SPACING        1.000
set PDN_M8_PITCH          5.600
set PDN_M8_OFFSET         2.000
set PDN_M9_WIDTH          1.800
set PDN_M9_FINGERS        3
set PDN_M9_FINGER_PITCH   5.600

# Via cut pitches
# The kit's stock vias above M6 break its spacing rules: M6 to M7 cuts need
# 78 nm and M8 to M9 cuts 114 nm.
set PDN_M6_M7_CUT_PITCH   0.078
set PDN_M8_M9_CUT_PITCH   0.114

# ============================================================================
# 4 Spine placement
# ============================================================================

# Regions by data flow: name, west and east edge as fractions of the spine
# width, low and high edge as fractions of the tile height, register
# patterns. A register joins the first region that names it, so the
# registers that belong away from their module's region come first: the
# north candidate bank at the north partitions' candidate pins, and the
# south partitions' replay pin registers at their replay pins.
set SPINE_REGIONS {
    {north_bank  0.00 1.00 0.50 0.62 {u_dispatch.north_*}}
    {replay_west 0.00 0.50 0.27 0.41 {u_merger.g_stream?0?.pin_beat_q*}}
    {replay_east 0.50 1.00 0.27 0.41 {u_merger.g_stream?1?.pin_beat_q*}}
    {apb         0.00 0.50 0.41 0.50 {u_apb_regs.* u_cfg_cdc.* u_stat_cdc.* u_core_ctrl.* u_*reset*sync.*}}
    {south       0.00 1.00 0.00 0.22 {u_ingress.* u_prefilter.* u_dispatch.*}}
    {north       0.00 1.00 0.72 1.00 {u_merger.*}}
}

# Near-pin registers
# Each partition's port registers stand at the partition pin that they
# drive or read, and keep their places (FIRM) from here on: placement put
# cand_done_q[3] and the configuration registers up to 200 um from the
# pins, beyond the port budgets. A row gives a register pattern, with %d
# for the partition's index, the partition pin group, and the offset of the
# place from the pin, into the spine and along it toward the tile's middle.
# The reset stage and the enable copy need at least 129 and 101 ps outside
# the partition at FF. Hold cells grow about 2.8 times from FF to SS and
# would carry them past the 374.8 ps maximum, so these two take most of
# their delay from wire and stand back along the spine, where the core
# reset and the core's enable come from.
set NEAR_PIN_REGISTERS {
    {{cand_done_q[%d]*}                      cand_done        2.0  0.0}
    {{slot_free_q[%d]*}                      slot_free        2.0  0.0}
    {{stat_idle_q[%d]*}                      stat_idle        2.0  0.0}
    {{stat_pair_q[%d]*}                      stat_pair        2.0  0.0}
    {{stat_mask_q[%d]*}                      stat_mask        2.0  0.0}
    {{u_merger.g_stream[%d].ready_q*}       rpl_ready        2.0  0.0}
    {{u_merger.g_stream[%d].pin_valid_q*}   rpl_valid        2.0  0.0}
    {{u_copy%d.pair_cutoff_q*}               cfg_pair_cutoff  2.0  0.0}
    {{u_copy%d.u_copy_gate.*}                cfg_pair_cutoff  4.0  0.0}
    {{u_copy%d.enable_q*}                    cfg_enable      30.0 45.0}
    {{u_copy%d.reset_stage_q*}               rst_n           40.0 60.0}
    {{u_copy%d.u_bypass u_copy%d.u_mode_invert} rst_n        40.0 60.0}
}

# The reset stage, its bypass and the enable copy are SLVT cells. Their
# RVT twins grow 2.4 to 3 times from FF to SS (the stage's clock to output
# 43 to 103 ps, the bypass 18 to 53 ps), against about 2 for SLVT.
set NEAR_PIN_SLVT         {u_copy%d.enable_q* u_copy%d.reset_stage_q* u_copy%d.u_bypass}

# How far from its place a near-pin register may be legalized
set NEAR_PIN_SEARCH       12.0

# The regions guide a first placement and are then removed, because the
# buffers that later steps add join no region and would be kept out of
# every region's area.
set SPINE_GUIDE_DENSITY   0.60

# ============================================================================
# 5 Global placement and 6 detailed placement
# ============================================================================

# The merger's FIFO entries fan out to every lane of the output, so their
# wires cross the merger, and the repairs after placement added a quarter
# to its cells: at 0.60 the merger went from 60% to 75-85% of its rows and
# global routing overflowed its horizontal tracks. At 0.45 the merger grows
# down the spine's empty middle instead. In the 1.1 outline one build still
# overflowed by one M2 track in the merger at 0.45, and none at 0.42.
set PLACE_DENSITY         0.42
set ROUTING_LAYER_MIN     M2
set ROUTING_LAYER_MAX     M7
set CLOCK_LAYER_MIN       M4

# Drop estimate
# Feeds on the M9 straps under bumps every 40 um in height, three points
# along each strap under a 16 um pad. Each partition counts with the power
# of its own sign-off run, SRAMs included.
set BUMP_PITCH_Y          40.0
set BUMP_OFFSET_Y         20.0
set BUMP_PAD              16.0
set BUMP_FEEDS            {-6.0 0.0 6.0}
set PARTITION_POWER       0.0275
set SUPPLY_VOLTAGE        0.63

# The platform gives M8 and M9 no resistance. The estimate gives them M7's
# sheet resistance of 0.40 ohm a square, which is the platform's M7 value
# in kilohm per um scaled from M7's 32 nm width to their 40 nm.
set TOP_LAYER_RESISTANCE  1.0025e-2

# ============================================================================
# 7 Scan swap and stitching
# ============================================================================

# Plain flop to scan twin, by drive strength
set SCAN_TWINS            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_CLOCK_PIN        CLK
set SCAN_OUTPUT_PIN       QN
set SCAN_ENABLE_PIN       SE
set SCAN_INPUT_PIN        SI
set SCAN_ENABLE_PORT      scan_en
set SCAN_IN_PORT          scan_in
set SCAN_OUT_PORT         scan_out

# Chains 0 to 3 run through u_part0 and u_part2, chains 4 to 7 through
# u_part1 and u_part3, each in three top parts: a head from the tile's
# scan_in port to the south partition, a middle part between the
# partitions and a tail to the tile's scan_out port. Chain 8 holds the pclk
# flops.
set SCAN_CORE_CLOCK       clk
set SCAN_CORE_CHAINS      8
set SCAN_PARTITION_CHAINS 4
set SCAN_WEST_ENTRY       u_part0
set SCAN_WEST_EXIT        u_part2
set SCAN_EAST_ENTRY       u_part1
set SCAN_EAST_EXIT        u_part3
set SCAN_APB_CLOCK        pclk
set SCAN_APB_CHAIN        8
set SCAN_BALANCE          0.02
set SCAN_COLUMN_WIDTH     4.32
set SCAN_NET_GAP          20.0

# Link bounds (um, Manhattan)
# Pin to cell centre from a partition scan pin to its top register, cell
# centre to cell centre from a port register to its chain follower. Links
# are chosen inside the margin, because legalization moves the wider twins
# afterwards.
set SCAN_PIN_LIMIT        8.0
set SCAN_LINK_LIMIT       5.0
set SCAN_LEGALIZE_MARGIN  0.5
set SCAN_LINK_REPEATERS   {BUF INV HB}
set SCAN_DATA_PIN         D

# Steps by which a port register may take a flop from another that then
# chooses again
set SCAN_LINK_DEPTH       4

# A port register with no flop in reach gets the nearest flop that is
# linked to nothing and has setup slack (ps) to spare, from at most the
# pull distance, moved beside it. A few port registers stand alone, such
# as the enable copies, which stand back along the spine for their minimum
# delay. The cutoff copies of u_part0 stand where the placer may leave
# fewer free flops within 40 um than they need, so the distance is 60 um.
set SCAN_PULL_LIMIT       60.0
set SCAN_PULL_SLACK       100.0

# A synchronizer's second stage follows its first in the chain, so the
# first stage feeds no other flop and never ends a chain.
set SCAN_SYNC_FIRST       first_stage
set SCAN_SYNC_SECOND      second_stage

# ============================================================================
# 8 to 12 Clock trees, routing and repair
# ============================================================================

# Setup is timed at SS and hold at FF
set TIMING_CORNERS        {ss SS ff FF}

set PARTITION_CLOCK_PIN   clk
set CLOCK_GATE_INPUT_PIN  CLK
set CLOCK_WIRE_LAYER      M5

# Branch cells over the partition clock pins, and their offset into the
# spine from the pin; the two root cells beside the clock port
set CLOCK_BRANCH_BUFFER   BUFx12f_ASAP7_75t_L
set CLOCK_BRANCH_OFFSET   2.0
set CLOCK_SPLIT_BUFFER    BUFx16f_ASAP7_75t_L
set CLOCK_SPLIT_OFFSET    3.0

# Registers clocked apart
# The four reset stages keep the early launch that their rst_n windows need,
# within the skew target of the mean, and stay out of the skew figure.
set CLOCK_APART_REGISTERS {u_copy*.reset_stage_q*}

# Placed offsets of the reset stages from the mean, by partition index.
# Release 1.3 placed them 16 to 20 ps before the mean, which left rst_n of
# u_part0 and u_part1 at or under their FF minimums with 15 to 17 ps of SS
# room, and u_part3 with 4 ps of SS room. A later clock gains about half
# its shift at FF, so the first two move later and u_part3 a little earlier.
# At -17 and -13 ps the rebuilt tree left u_part0 8.5 ps of FF room in the
# layout's own timing, 2 ps under release 1.3's, and u_part1 3.9 ps over
# its maximum with 2.8 ps of hold surplus, too little for the trim. One
# buffer steps a stage by 15 to 25 ps, so u_part2's stage, 26 ps early
# without one, lands near -9 ps at a target of -17 ps, where its rst_n came
# 0.2 ps under its FF minimum in flat timing of the tile with the crossing
# flags. Its target of -2 ps picks a slower buffer, about 4 ps later.
set RESET_STAGE_OFFSETS   {0 -14.0 1 -9.0 2 -2.0 3 -17.5}
set RESET_STAGE_TOLERANCE 2.0

# Largest span of a leaf cluster of the tree. Without it the routed tree
# came out about 8 ps more skewed.
set CTS_CLUSTER_DIAMETER  30

# Clock tree bounds
# The bound on skew holds the builder to the specification's 30 ps, with
# 5 ps left for routing detours, as in the partition.
set CTS_MAX_SKEW          25
set CTS_MAX_SLEW          75

# Partition branches
# Each partition branch's own registers are brought to the top's mean, and
# a partition pin whose view's latest register lies more than the tolerance
# before the target is delayed toward it. One buffer adds about 20 ps, and
# routing added about 8 ps to the pins over the placement estimate that the
# cells are picked by, so a pin is delayed only when it is over 16 ps early.
set PARTITION_CLOCK_TARGET    -6.0
set PARTITION_CLOCK_TOLERANCE 10.0
set PARTITION_CLOCK_STAGES    3
set PARTITION_CLOCK_BUFFERS   {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Register subtrees of the partition branches
# Release 1.3 placed the branch registers 6 to 8 ps before the mean, and
# routing took them to 18 to 28 ps before it. As placed they now aim this
# far after the mean, and the clock trim on the routed tile takes out what
# is left.
set REGISTER_BRANCH_TARGET    10.0
set REGISTER_BRANCH_TOLERANCE 4.0

# Clock trim of the routed tile
# A leaf net whose earliest register lies more than CLOCK_TRIM_EARLY before
# the mean gets one of the buffers ahead of its registers, and one whose
# latest lies more than CLOCK_TRIM_LATE after it one of the larger drivers.
# Each is picked to bring that register to CLOCK_TRIM_AIM from the mean.
# The band leaves 4 ps of the 30 ps target for the picks' error.
set CLOCK_TRIM_EARLY      15.0
set CLOCK_TRIM_LATE       11.0
set CLOCK_TRIM_AIM        8.0
set CLOCK_TRIM_BUFFERS    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                           BUFx2_ASAP7_75t_R}
set CLOCK_TRIM_DRIVERS    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Late clock gates
# A gate whose registers lie more than the limit after the mean as placed
# hangs this many levels higher, with its registers brought to the mean.
# In release 1.3 no merger entry gate lay more than 10 ps after the mean
# as placed, and one came out of routing 15 ps after it, so the limit is
# 5 ps.
set LATE_GATE_LIMIT       5.0
set LATE_GATE_LEVELS      2

# Early clock of the ingress registers
# The ports whose registers are clocked early, the tree levels that their
# clock gates rise by, and the target arrival of those registers against
# the mean at SS, as placed. The tree's 30 ps skew target binds first: in
# the 1.1 outline the top's latest register comes 10 to 12 ps after the
# mean, the partitions' latest up to 13 ps, and routing put the earliest
# ingress register about 5 ps ahead of the target, so -10 ps leaves a few ps
# of the skew target. The sign-off's 30 ps window for port registers and
# the input register's hold into the prefilter at FF are not reached.
set INGRESS_PORTS         {crd_data*}
set INGRESS_CLOCK_LEVELS  2
set INGRESS_CLOCK_TARGET  -10.0
set INGRESS_CLOCK_BUFFERS {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
                           BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                           BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                           BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_GATE_ENABLE_PIN ENA
set CLOCK_GATE_OUTPUT_PIN GCLK

# Partition port windows
# From the tree on, every partition pin is timed against its budget window
# as well: at most the maximum at SS and at least the frozen minimum at FF,
# counted from the mean clock arrival at the partition's registers, which
# the view writes beside itself. The budgets come from the partition's own
# constraints. On the first trial, flat timing of the routed tile read the
# setup room of the reset stage's path 4 to 5 ps larger than the layout's
# own figures, and its hold room 6 to 8 ps smaller, on the same parasitics.
# Read with the clock slew at the partition pin, the partition's mean
# latency put the setup rooms within 1 ps of flat timing's; the hold rooms
# stayed about 8 ps apart. So the minimum carries a margin of 12 ps, the
# repairs' own hold margin included, and the maximum none.
set PARTITION_BUDGET_SDC  constraints/plb_part.sdc
set PORT_WINDOW_CLOCK     clk
set PORT_WINDOW_SKIP      {clk scan_en scan_mode}
set PORT_WINDOW_SETUP_MARGIN 0.0
set PORT_WINDOW_HOLD_MARGIN  12.0

# Window padding
# The minimums are held only on the routed tile, with extracted wires. A
# partition pin short of its minimum at FF then gets SLVT hold cells at the
# pin, ahead of the general hold repair, up to the repairs' hold margin.
# Their delay grows about 1.9 times from FF to SS, against 2.2 to 2.5 for
# the RVT buffers that the repair picks, and the reset stage's path has too
# little room at SS for those: it reached 420 ps at SS for 152 ps at FF.
# Padded from the tree stage on, with estimated wires, the same path ended
# about 10 ps over its minimum at FF and 30 ps over its maximum at SS.
set PORT_WINDOW_PADS      {HB4xp67_ASAP7_75t_SL 28.0 HB3xp67_ASAP7_75t_SL 21.0 HB2xp67_ASAP7_75t_SL 15.0
                           HB1xp67_ASAP7_75t_SL 10.0}
set PORT_WINDOW_PAD_LIMIT  8

# Capture-mode hold
# The reset pins' paths in capture mode get hold cells on these pins only:
# each reset multiplexer's bypass input and each synchronizer's first flop.
set SCAN_MODE_PORT        scan_mode
set CAPTURE_RESET_PORTS   {rst_n presetn}
set CAPTURE_PAD_PINS      {{u_*reset*sync/first_stage* D} {u_*reset*sync/u_bypass A2} {u_copy*.u_bypass A2}}
set CAPTURE_PAD_LIMIT     4

# The timing ECO stage reads each hold cell before it is placed and routed,
# and on the reset stage's path four cells came out 12.8 ps slower at FF
# once routed. Each cell on a pin counts this much toward its margin.
set PORT_WINDOW_PAD_ALLOWANCE 3.0

# A window path with less setup room than this at SS is swapped to SLVT.
# The timing ECO stage reads pads before they are routed, and the reset
# stage's path then ended 21 to 34 ps over its maximum at SS with no cell
# swapped, and with a room of 25 ps, 10 to 17 ps over with RVT cells left.
# A pin still short of its minimum counts its missing delay at the growth
# that the hold cells will have.
set PORT_WINDOW_SWAP_ROOM  60.0
set PORT_WINDOW_PAD_GROWTH 2.2
set PORT_WINDOW_PAD_PREFIX window_pad_

# Hold margin of every repair
# Flat timing read hold about 4 ps worse on the tile's own paths than the
# tile's timing with the partitions' views, so the tile keeps a wider margin
# than the partition.
set HOLD_MARGIN           10
set SLVT_SHARE_LIMIT      0.32

# Share of each layer's tracks kept from the global router, as in the
# partition
set GROUTE_M2_ADJUSTMENT    0.50
set GROUTE_M3_ADJUSTMENT    0.30
set GROUTE_UPPER_ADJUSTMENT 0.20

# A detailed route that does not converge stops here with its violations
set DROUTE_TIME_LIMIT     1200
