# ============================================================================
# picture.tcl
# Picture of the partition from the DEF of a stage
# ============================================================================

source flow/part/settings.tcl

read_lef $PLATFORM_DIR/lef/$TECH_LEF
foreach flavour $VT_FLAVOURS {
    read_lef $PLATFORM_DIR/lef/[format $CELL_LEF_PATTERN $flavour]
}
foreach macro $MACRO_MASTERS {
    read_lef $PLATFORM_DIR/lef/$macro.lef
}
set stage 7_detail
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_def $::env(LAYOUT_BUILD)/$stage.def

# Cells, macros and pins, without the supply straps over them
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_BUILD)/[expr {$stage eq "7_detail" ? "placed" : $stage}].png
