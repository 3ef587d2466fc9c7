# ============================================================================
# settings.tcl
# Partition layout settings by stage
# ============================================================================

# ============================================================================
# Design and views
# ============================================================================

set DESIGN                plb_part
set PLATFORM_DIR          $::env(FLOW_HOME)/platforms/asap7
set TECH_LEF              asap7_tech_1x_201209.lef
set CELL_LEF_PATTERN      asap7sc7p5t_28_%s_1x_220121a.lef
set VT_FLAVOURS           {R L SL}
set LIBERTY_CORNER        SS
set LIBERTY_FAMILIES      {AO INVBUF OA SEQ SIMPLE}
set MACRO_MASTERS         {fakeram_256x64 fakeram7_256x32}
set DONT_USE              {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
# The kit's hold cells fall under the *xp* bar too. Hold repair alone lifts
# it for them, because HB4xp67 gives about 2.4 times the delay of a BUFx2
# at FF in 1.4 times its area.
set HOLD_CELLS            {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# ============================================================================
# 1 Floorplan
# ============================================================================

# Outline
# The target holds for the finished layout, so the outline is sized for the
# scan netlist with taps plus the growth that the tree and repair will add.
set UTILIZATION_TARGET    56
set UTILIZATION_TOLERANCE 2
# The routed partition of release 1.1 grew 7.0% over the scan netlist with
# taps, so the outline is sized for that growth at the target's centre.
set GROWTH_RESERVE        0.070
set ASPECT_RATIO          1.7
set DIE_WIDTH_STEP        0.432
set CORE_MARGIN_X         0.216
set CORE_MARGIN_Y         0.270
set SITE                  asap7sc7p5t

# Frozen outline
# The outline is fixed from the RTL freeze on, and the sizing above is only
# reported beside it.
set FROZEN_DIE            {76.464 129.870}

# Macro block
set MACRO_EDGE            west
set MACRO_OUTER_MASTER    fakeram_256x64
set MACRO_INNER_MASTER    fakeram7_256x32
set MACRO_CHANNEL         14.0
set MACRO_HALO_X          1.08
set MACRO_HALO_Y          1.08
set MACRO_Y_STEP          2.16

# Gap between stacked macros
# The upper macro's lowest M4 pin needs 72 nm to the obstruction of the one
# below, and lies 48 nm above its own edge. Five M4 tracks keep the upper
# macro's pins on the tracks and make each stack a whole number of rows.
set MACRO_STACK_GAP       0.24

# Taps
set TAP_MASTER            TAPCELL_ASAP7_75t_R
set TAP_DISTANCE          30

# ============================================================================
# 2 Pins
# ============================================================================

# Groups from south to north along the spine-facing edge
set PIN_EDGE              east
set PIN_LAYERS            {M4 M6}
set PIN_CORNER_SPACE      1.08
set PIN_LOWER_GROUPS      {{cand_valid cand_kind cand_last cand_data} {cand_done slot_free}}
set PIN_MIDDLE_GROUPS     {{clk rst_n cfg_* stat_*} {scan_*}}
set PIN_UPPER_GROUPS      {{rpl_valid rpl_ready rpl_lanes rpl_data}}
set PIN_MIDDLE_PITCH      0.384

# ============================================================================
# 3 Power grid
# ============================================================================

set POWER_NET             VDD
set GROUND_NET            VSS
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
set PDN_MACRO_HALO        1.08

# ============================================================================
# 4 Scan swap and 6 stitching
# ============================================================================

# Plain flop to scan twin, by drive strength
set SCAN_TWINS            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_DATA_PIN         D
set SCAN_CLOCK_PIN        CLK
set SCAN_OUTPUT_PIN       QN
set SCAN_ENABLE_PIN       SE
set SCAN_INPUT_PIN        SI
set SCAN_ENABLE_PORT      scan_en
set SCAN_IN_PORT          scan_in
set SCAN_OUT_PORT         scan_out
set SCAN_CLOCK            clk
set SCAN_CHAINS           4
set SCAN_BALANCE          0.10
set SCAN_COLUMN_WIDTH     4.32

# ============================================================================
# 5 Global placement and 7 detailed placement
# ============================================================================

set PLACE_DENSITY         0.62
set ROUTING_LAYER_MIN     M2
set ROUTING_LAYER_MAX     M6
set CLOCK_LAYER_MIN       M4

# ============================================================================
# 8 to 12 Clock tree, routing and repair
# ============================================================================

# Setup is timed at SS and hold at FF
set TIMING_CORNERS        {ss SS ff FF}

# Clock tree bounds
# The bound on skew holds the builder to the specification's 30 ps, with
# 5 ps left for routing detours. Sign-off holds clock pin slew to 60 ps at
# the typical corner, which is about 80 ps at SS.
set CTS_MAX_SKEW          25
set CTS_CLUSTER_DIAMETER  30
set CTS_MAX_SLEW          75

# Hold margin of every repair
# It covers about what flat timing of the tile reads worse than the
# partition alone. While the chains were stitched by location alone, most
# near misses were scan shift paths, one in each flop, and the repairs added
# about 2,800 buffers at 5 ps, 4,400 at 8 ps and 5,100 at 10 ps.
set HOLD_MARGIN           8

# A detailed route that does not converge stops here with its violations
set DROUTE_TIME_LIMIT     1200
