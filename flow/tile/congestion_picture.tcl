# ============================================================================
# congestion_picture.tcl
# Routing congestion picture of the tile's merger
# ============================================================================

source flow/tile/settings.tcl

read_lef $PLATFORM_DIR/lef/$TECH_LEF
foreach flavour $VT_FLAVOURS {
    read_lef $PLATFORM_DIR/lef/[format $CELL_LEF_PATTERN $flavour]
}
read_lef $::env(LAYOUT_PART_LEF)
read_def $::env(LAYOUT_BUILD)/9_groute.def

# The heat map needs a global route of this session, with the flow's
# layers and kept shares
set_global_routing_layer_adjustment M2 $GROUTE_M2_ADJUSTMENT
set_global_routing_layer_adjustment M3 $GROUTE_M3_ADJUSTMENT
set_global_routing_layer_adjustment M4-$ROUTING_LAYER_MAX $GROUTE_UPPER_ADJUSTMENT
set_routing_layers -signal $ROUTING_LAYER_MIN-$ROUTING_LAYER_MAX -clock $CLOCK_LAYER_MIN-$ROUTING_LAYER_MAX
global_route -allow_congestion

# North half of the spine, with the merger
save_image -resolution 0.2 -area {60 140 175 280} \
    -display_option {Layers/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PICTURE_OUT)
