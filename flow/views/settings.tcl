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

# Clock slew at the partition's clock pin in the tile, by view corner
# The mean register latency beside each view is read with the clock port
# driven at this slew, as the tile's branch drives it. With an ideal edge
# it came out about 8 ps short of flat timing's mean at FF, which left the
# reset stage's minimum window 1 ps short in the first trial.
set VIEW_CLOCK_SLEW       {ss 18.0 tt 13.0 ff 10.0}
