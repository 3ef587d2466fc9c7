# ============================================================================
# views.tcl
# Abstract and timing view of the partition layout
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl
source flow/views/settings.tcl

# One corner a session
# With two corners loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set LIBERTY_CORNER [dict get $VIEW_LIBERTY_CORNERS $corner]
read_libraries
read_db $::env(VIEW_SOURCE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ============================================================================
# Pins
# ============================================================================

set wrong {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set allowed [expr {$supply ? [list $VIEW_SUPPLY_LAYER] : $VIEW_SIGNAL_LAYERS}]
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
foreach net $VIEW_SUPPLY_NETS {
    if {[$block findBTerm $net] eq "NULL"} {
        lappend wrong "$net (no supply pin)"
    }
}
if {[llength $wrong]} {
    error "pins off their layers: [lrange $wrong 0 9]"
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# A routed partition carries its clock tree, so its constraints time the
# clock through the tree; a placed one keeps ideal clocks.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed

# The make rule sets the constraints' switch that leaves out the port
# drivers; a driver still present would enter every arc of the view.
read_sdc $::env(VIEW_SDC)
set written $::env(VIEW_BUILD)/plb_part_$corner.sdc
write_sdc $written
if {![catch {exec grep -c set_driving_cell $written}]} {
    error "the view constraints still set port drivers"
}
source $PLATFORM_DIR/setRC.tcl

if {$routed} {
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    set parasitics $::env(VIEW_BUILD)/plb_part_$corner.spef
    write_spef $parasitics
    read_spef $parasitics
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${DESIGN}_$corner -cell_name $DESIGN $::env(VIEW_LIBERTY)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef {*}$VIEW_ABSTRACT_OPTIONS $::env(VIEW_LEF)
}

# Mean clock latency of the registers
# The port budgets count from the mean clock arrival at the partition's
# registers, which the view hides inside its arcs. The top's layout needs
# it to time the budgets, so it is written beside the view. Macros and
# clock gates are no sinks of the tree and are left out.
set_input_transition [dict get $VIEW_CLOCK_SLEW $corner] [get_ports clk]
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
        continue
    }
    set total [expr {$total + [sta::time_sta_ui [expr {([$early arrival] + [$late arrival]) / 2.0}]]}]
    incr count
}
if {!$count} {
    error "no register clock arrival to average"
}
set latency [open $::env(VIEW_BUILD)/plb_part_$corner.latency w]
puts $latency [format "%.1f" [expr {$total / $count}]]
close $latency

set report [open $::env(VIEW_BUILD)/plb_part_$corner.rpt w]
puts $report "source    $::env(VIEW_SOURCE)"
puts $report "liberty   $LIBERTY_CORNER"
puts $report "wires     [expr {$routed ? {extracted} : {estimated from placement}}]"
close $report
report_worst_slack -max >> $::env(VIEW_BUILD)/plb_part_$corner.rpt
report_worst_slack -min >> $::env(VIEW_BUILD)/plb_part_$corner.rpt
