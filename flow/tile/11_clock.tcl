# ============================================================================
# 11_clock.tcl
# Clock trim on the routed tile
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

read_libraries $TIMING_CORNERS
read_lef $::env(LAYOUT_PART_LEF)
foreach {corner view} $::env(LAYOUT_PART_CORNER_LIBS) {
    read_liberty -corner $corner $view
}
read_db $::env(LAYOUT_BUILD)/10_droute.odb
set ::clock_tree_built 1
read_timing_setup

set block [ord::get_db_block]
set build $::env(LAYOUT_BUILD)
set insertion [view_tables $::env(LAYOUT_PART_LIB)]

# The skew target is a figure of the tree, read without the OCV derates
unset_timing_derate

proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

# ============================================================================
# Arrivals
# ============================================================================

proc apart {inst} {
    foreach pattern $::CLOCK_APART_REGISTERS {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Late rising arrival at SS of every register of the core clock, by
# database instance, and of each partition's latest register
proc arrivals {} {
    set registers {}
    set partitions {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $::SCAN_CORE_CLOCK]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set arrival [get_property $pin arrival_max_rise]
        if {[[$inst getMaster] isBlock]} {
            set slew [get_property $pin slew_max_rise]
            dict set partitions [$inst getName] \
                [expr {$arrival + [interpolate [dict get $::insertion max] $slew]}]
        } else {
            dict set registers $inst $arrival
        }
    }
    return [list $registers $partitions]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Spread of the registers that the skew figure counts, partitions included
proc spread {registers partitions} {
    set counted [dict values $partitions]
    dict for {inst arrival} $registers {
        if {![apart $inst]} {
            lappend counted $arrival
        }
    }
    return [list [tcl::mathfunc::min {*}$counted] [tcl::mathfunc::max {*}$counted]]
}

# Registers on each leaf net of the tree, by the buffer that drives it
proc leaf_nets {registers} {
    set leaves {}
    dict for {inst arrival} $registers {
        if {[apart $inst]} {
            continue
        }
        set net [[$inst findITerm $::SCAN_CLOCK_PIN] getNet]
        set driver [[$net getFirstOutput] getInst]
        if {[$driver findITerm A] eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        dict lappend leaves $net $inst
    }
    return $leaves
}

read_extraction $build/11_clock.spef
lassign [arrivals] registers partitions
set mean [mean_of [dict values $registers]]
lassign [spread $registers $partitions] earliest latest
set before [list [expr {$earliest - $mean}] [expr {$latest - $mean}]]
puts [format "clock trim: mean %.1f ps, counted registers from %+.1f to %+.1f ps" $mean {*}$before]

# ============================================================================
# Leaf nets outside the band
# ============================================================================

# A leaf net whose earliest register lies more than CLOCK_TRIM_EARLY before
# the mean gets a buffer ahead of its registers; one whose latest lies more
# than CLOCK_TRIM_LATE after it gets a larger driver. Each cell is picked by
# the change that it makes with estimated wires, and the report sets the
# routed arrivals beside it.
set early {}
set late {}
dict for {net insts} [leaf_nets $registers] {
    set values [lmap inst $insts {dict get $registers $inst}]
    set low [expr {[tcl::mathfunc::min {*}$values] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$values] - $mean}]
    if {$low < -$CLOCK_TRIM_EARLY} {
        lappend early [list $net $insts $low $high]
    } elseif {$high > $CLOCK_TRIM_LATE} {
        lappend late [list $net $insts $low $high]
    }
}
puts "clock trim: [llength $early] early and [llength $late] late leaf nets"

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [net_pins $block]

global_route -start_incremental
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

proc leaf_mean {insts} {
    return [mean_of [lmap inst $insts {get_property [timing_pin [$inst findITerm $::SCAN_CLOCK_PIN]] arrival_max_rise}]]
}

# Picks the master of a cell whose change of a measure comes nearest a
# target, each trial with estimated wires
proc pick_trim {cell masters insts base target} {
    set best ""
    foreach master $masters {
        replace_cell $cell $master
        estimate_parasitics -placement
        set change [expr {[leaf_mean $insts] - $base}]
        if {$best eq "" || abs($change - $target) < $best} {
            set best [expr {abs($change - $target)}]
            set chosen $master
            set chosen_change $change
        }
    }
    replace_cell $cell $chosen
    estimate_parasitics -placement
    return [list $chosen $chosen_change]
}

set changes {}
set count 0
foreach entry $early {
    lassign $entry net insts low high
    set driver [[$net getFirstOutput] getInst]
    set base [leaf_mean $insts]
    set wanted [expr {-$CLOCK_TRIM_AIM - $low}]
    set loads [lmap inst $insts {timing_pin [$inst findITerm $::SCAN_CLOCK_PIN]}]
    set box [[$driver findITerm Y] getBBox]
    set name clock_trim_$count
    incr count
    set cell [insert_buffer -buffer_cell [lindex $CLOCK_TRIM_BUFFERS 0] \
        -location [list [to_microns [$box xMin]] [to_microns [$box yMin]]] \
        -load_pins $loads -buffer_name $name -net_name $name]
    lassign [pick_trim $cell $CLOCK_TRIM_BUFFERS $insts $base $wanted] master change
    lappend changes [list added [$cell getName] $master [$net getName] $insts $low $high $wanted $change]
}
foreach entry $late {
    lassign $entry net insts low high
    set driver [[$net getFirstOutput] getInst]
    set old [[$driver getMaster] getName]
    set base [leaf_mean $insts]
    set wanted [expr {$CLOCK_TRIM_AIM - $high}]
    lassign [pick_trim $driver [concat $old $CLOCK_TRIM_DRIVERS] $insts $base $wanted] master change
    if {$master ne $old} {
        lappend changes [list resized [$driver getName] "$old -> $master" [$net getName] $insts \
            $low $high $wanted $change]
    }
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Routing of the changed nets
# ============================================================================

set changed_nets 0
dict for {name connections} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $connections} {
        continue
    }
    incr changed_nets
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set violations 0
if {[llength $changes]} {
    set violations_file $build/11_clock_drc.rpt
    file delete $violations_file
    detailed_route \
        -output_drc $violations_file \
        -bottom_routing_layer $ROUTING_LAYER_MIN \
        -top_routing_layer $ROUTING_LAYER_MAX \
        {*}[route_limit_options $DROUTE_TIME_LIMIT] \
        -verbose 1
    if {[file exists $violations_file]} {
        set handle [open $violations_file]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
}
puts "clock trim: $changed_nets nets changed, $violations router violations left"

save_stage 11_clock

# ============================================================================
# Report
# ============================================================================

read_extraction $build/11_clock.spef
unset_timing_derate
lassign [arrivals] registers partitions
set mean_after [mean_of [dict values $registers]]
lassign [spread $registers $partitions] earliest latest
set after [list [expr {$earliest - $mean_after}] [expr {$latest - $mean_after}]]

set report $build/11_clock.rpt
set handle [open $report w]
puts $handle "Clock trim of the routed tile at SS, rising arrivals without derates (ps)"
puts $handle ""
puts $handle [format "%-36s %10s %10s" "" before after]
puts $handle [format "%-36s %10.1f %10.1f" "mean arrival" $mean $mean_after]
puts $handle [format "%-36s %+10.1f %+10.1f" "earliest counted register" [lindex $before 0] [lindex $after 0]]
puts $handle [format "%-36s %+10.1f %+10.1f" "latest counted register" [lindex $before 1] [lindex $after 1]]
puts $handle [format "%-36s %10.1f %10.1f" "skew, partition pins included" \
    [expr {[lindex $before 1] - [lindex $before 0]}] [expr {[lindex $after 1] - [lindex $after 0]}]]
dict for {inst arrival} $registers {
    if {[apart $inst]} {
        puts $handle [format "%-36s %10s %+10.1f" "[$inst getName]" "" [expr {$arrival - $mean_after}]]
    }
}
puts $handle [format "%-36s %10d" "nets changed" $changed_nets]
puts $handle [format "%-36s %10d" "router violations" $violations]
puts $handle ""
puts $handle "Changes on leaf nets: earliest and latest register from the mean before and after the trim,"
puts $handle "the change wanted and the change estimated with placement wires (ps):"
puts $handle [format "%-8s %-26s %-40s %-44s %5s %7s %7s %7s %7s %7s %7s" \
    change cell master net loads low high after_low after_high wanted estimated]
foreach change $changes {
    lassign $change kind cell master net insts low high wanted estimated
    set values [lmap inst $insts {expr {[dict get $registers $inst] - $mean_after}}]
    puts $handle [format "%-8s %-26s %-40s %-44s %5d %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f" \
        $kind $cell $master $net [llength $insts] $low $high \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $wanted $estimated]
}
close $handle
puts [exec cat $report]
