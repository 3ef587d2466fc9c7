# ============================================================================
# settings.tcl
# Tile view settings
# ============================================================================

# Liberty corner of the kit for each view corner
set TILE_VIEW_LIBERTY_CORNERS {ss SS tt TT ff FF}

# Pin layers of the abstract
# The supply pins are the M9 straps under the bumps. The M8 straps and the
# M6 straps of the channel also end in short pins where they meet the east
# and west edges.
set TILE_VIEW_SIGNAL_LAYERS   {M4 M5 M6 M7}
set TILE_VIEW_SUPPLY_LAYERS   {M6 M8 M9}
set TILE_VIEW_STRAP_LAYER     M9
set TILE_VIEW_SUPPLY_NETS     {VDD VSS}

# Every layer that the tile uses is blocked over its whole outline, since
# its own grid covers it up to M9.
set TILE_VIEW_ABSTRACT_OPTIONS {-bloat_occupied_layers}
