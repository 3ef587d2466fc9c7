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
set stage 6_detail
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_def $::env(LAYOUT_BUILD)/$stage.def

# Cells and partitions under the M7 straps and pins; the other layers are
# hidden so that the spine stays readable.
set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Layers/* false} \
    -display_option {Layers/M7 true} \
    $::env(LAYOUT_BUILD)/[expr {$stage eq "6_detail" ? "placed" : $stage}].png
