# ============================================================================
# settings.tcl
# Partition view settings
# ============================================================================

# Liberty corner of the kit for each view corner
set VIEW_LIBERTY_CORNERS  {ss SS tt TT ff FF}

# Pin layers of the abstract
set VIEW_SIGNAL_LAYERS    {M4 M6}
set VIEW_SUPPLY_LAYER     M6
set VIEW_SUPPLY_NETS      {VDD VSS}

# Every layer that the partition uses is blocked over its whole outline, so
# the top routes over it on M7 only.
set VIEW_ABSTRACT_OPTIONS {-bloat_occupied_layers}
