# ============================================================================
# tile_views.tcl
# Abstract and timing view of the routed tile
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/handoff/settings.tcl

# One corner a session
# With two corners loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the chip level.
set corner $::env(TILE_VIEW_CORNER)
set LIBERTY_CORNER [dict get $TILE_VIEW_LIBERTY_CORNERS $corner]
read_libraries
read_lef $::env(TILE_VIEW_PART_LEF)
read_liberty $::env(TILE_VIEW_PART_LIB)
read_db $::env(TILE_VIEW_SOURCE)

set block [ord::get_db_block]
set work $::env(TILE_VIEW_WORK)

# ============================================================================
# Pins
# ============================================================================

set wrong {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set allowed [expr {$supply ? $TILE_VIEW_SUPPLY_LAYERS : $TILE_VIEW_SIGNAL_LAYERS}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "[$bterm getName] (no pin)"
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed} {
                lappend wrong "[$bterm getName] ($layer)"
            }
        }
    }
}

# Each supply net must reach the bumps through its own straps
foreach net $TILE_VIEW_SUPPLY_NETS {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend wrong "$net (no supply pin)"
        continue
    }
    set straps 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $TILE_VIEW_STRAP_LAYER} {
                incr straps
            }
        }
    }
    if {!$straps} {
        lappend wrong "$net (no $TILE_VIEW_STRAP_LAYER strap)"
    }
}
if {[llength $wrong]} {
    error "pins off their layers: [lrange $wrong 0 9]"
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The tile is routed, so its constraints time the clock through the tree
set ::clock_tree_built 1

# The make rule sets the constraints' switch that leaves out the port
# drivers; a driver still present would enter every arc of the view.
read_sdc $::env(TILE_VIEW_SDC)
set written $work/plb_tile_$corner.sdc
write_sdc $written
if {![catch {exec grep -c set_driving_cell $written}]} {
    error "the view constraints still set port drivers"
}
source $PLATFORM_DIR/setRC.tcl

# The final stage extracts this database and writes its parasitics
read_spef $::env(TILE_VIEW_PARASITICS)

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${DESIGN}_$corner -cell_name $DESIGN $::env(TILE_VIEW_LIBERTY)

if {[info exists ::env(TILE_VIEW_LEF)]} {
    write_abstract_lef {*}$TILE_VIEW_ABSTRACT_OPTIONS $::env(TILE_VIEW_LEF)
}

set report [open $work/plb_tile_$corner.rpt w]
puts $report "source     $::env(TILE_VIEW_SOURCE)"
puts $report "partition  $::env(TILE_VIEW_PART_LIB)"
puts $report "liberty    $LIBERTY_CORNER"
puts $report "wires      $::env(TILE_VIEW_PARASITICS)"
close $report
report_worst_slack -max >> $work/plb_tile_$corner.rpt
report_worst_slack -min >> $work/plb_tile_$corner.rpt
