# ============================================================================
# picture.tcl
# Picture of the placed tile from its DEF
# ============================================================================

source flow/tile/settings.tcl

read_lef $PLATFORM_DIR/lef/$TECH_LEF
foreach flavour $VT_FLAVOURS {
    read_lef $PLATFORM_DIR/lef/[format $CELL_LEF_PATTERN $flavour]
}
read_lef $::env(LAYOUT_PART_LEF)
read_def $::env(LAYOUT_BUILD)/6_detail.def

# Cells and partitions under the M7 straps and pins; the other layers are
# hidden so that the spine stays readable.
save_image -resolution 0.15 \
    -display_option {Layers/* false} \
    -display_option {Layers/M7 true} \
    $::env(LAYOUT_BUILD)/placed.png
