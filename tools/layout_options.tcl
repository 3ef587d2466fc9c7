# =============================================================================
# layout_options.tcl
# Router options beyond OpenROAD's, as option lists
# =============================================================================

# The layout stages splice these lists into OpenROAD commands. A router
# without such options gets a file of its own whose procedures return what
# serves it, or empty lists.

# Clock tree bounds on skew and on register clock pin slew
proc tree_bound_options {skew slew} {
    return [list -max_skew $skew -max_slew $slew]
}

# Hold repair that pads only the ends under the hold margin
proc hold_repair_options {} {
    return [list -hold_missed_only]
}

# Wall-clock limit of a detailed route
proc route_limit_options {seconds} {
    return [list -droute_time_limit $seconds]
}

# Timing pin of a database instance pin
proc timing_pin {iterm} {
    return [sta::db_to_sta_pin $iterm]
}
