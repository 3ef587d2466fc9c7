# ============================================================================
# picture.tcl
# Picture of the placed partition from its DEF
# ============================================================================

source flow/part/settings.tcl

read_lef $PLATFORM_DIR/lef/$TECH_LEF
foreach flavour $VT_FLAVOURS {
    read_lef $PLATFORM_DIR/lef/[format $CELL_LEF_PATTERN $flavour]
}
foreach macro $MACRO_MASTERS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
read_def $::env(LAYOUT_BUILD)/7_detail.def

# Cells, macros and pins, without the supply straps over them
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_BUILD)/placed.png
