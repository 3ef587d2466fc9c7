# ============================================================================
# 1_patch.tcl
# Drop-count patch on the routed tile
# ============================================================================

source flow/eco/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

read_libraries $TIMING_CORNERS
read_lef $::env(LAYOUT_PART_LEF)
foreach {corner view} $::env(LAYOUT_PART_CORNER_LIBS) {
    read_liberty -corner $corner $view
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_timing_setup

set db [ord::get_db]
set block [ord::get_db_block]
set build $::env(LAYOUT_BUILD)

# The plan sets ECO_NETS, ECO_CELLS, ECO_REGISTERS, ECO_CHANGES and
# ECO_REMOVED
source $::env(ECO_PLAN)

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

# Pins of each signal net, with the master, place and orientation of
# their cells
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set connections {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend connections [list [$iterm getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $connections]
    }
    return $pins
}

# Start cells and their places
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}

# ============================================================================
# Incremental session
# ============================================================================

remove_fillers
set pins_before [net_pins $block]
global_route -start_incremental


# ============================================================================
# Logic
# ============================================================================

# New nets and gates
foreach name $ECO_NETS {
    odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $ECO_CELLS {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [find_master $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $net]
    }
    lappend new_insts $inst
}

# New registers take the scan twin of their master, as every flop of the
# start does. Clock, scan input and scan enable follow below.
array set twin_of $SCAN_TWINS
set new_registers {}
foreach register $ECO_REGISTERS {
    lassign $register name master pins source
    if {![regexp {^([^_]+)(_ASAP7_75t_\w+)$} $master -> base suffix] || ![info exists twin_of($base)]} {
        error "eco: register $name has no scan twin for $master"
    }
    set inst [odb::dbInst_create $block [find_master $twin_of($base)$suffix] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $net]
    }
    lappend new_insts $inst
    lappend new_registers [list $inst $source]
}

# Changed registers' inputs
foreach change $ECO_CHANGES {
    lassign $change name pin net
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net $net]
}

# Cells left without loads, and the nets that only they used
set removed_masters {}
foreach name $ECO_REMOVED {
    set inst [find_inst $name]
    dict incr removed_masters [[$inst getMaster] getName]
    set nets [signal_nets $inst]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Every net that the plan drives must have a driver and a load
foreach name $ECO_NETS {
    set net [find_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads + [llength [$net getBTerms]] == 0} {
        error "eco: net $name has $drivers drivers and $loads loads"
    }
}

# ============================================================================
# Placement
# ============================================================================

# Registers start at the centre of their anchors
proc anchor_pattern {name} {
    foreach pair $::ECO_ANCHORS {
        if {[string match [lindex $pair 0] $name]} {
            return [lindex $pair 1]
        }
    }
    error "eco: register $name has no anchor"
}

proc register_pattern {name} {
    foreach pair $::ECO_ANCHORS {
        if {[string match [lindex $pair 0] $name]} {
            return [lindex $pair 0]
        }
    }
    error "eco: register $name has no anchor"
}

proc anchor_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_places [$inst getName]] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "eco: no start register matches $pattern"
    }
    return $found
}

proc mean_place {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set place {}
foreach entry $new_registers {
    set inst [lindex $entry 0]
    dict set place [$inst getName] [mean_place [anchor_insts [anchor_pattern [$inst getName]]]]
}

# Gates go to the registers that they feed, so that a long input wire is
# one net into the group and not a string of gates along it
set feeds {}
foreach entry $new_registers {
    dict set feeds [[lindex $entry 0] getName] 1
}
foreach change $ECO_CHANGES {
    dict set feeds [lindex $change 0] 1
}

proc sink_registers {inst} {
    set found {}
    set seen [dict create $inst 1]
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    if {[dict exists $seen $other] || [$load isOutputSignal]} {
                        continue
                    }
                    dict set seen $other 1
                    if {[dict exists $::feeds [$other getName]]} {
                        lappend found $other
                    } elseif {[dict exists $::new_gates $other]} {
                        lappend next $other
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

set gates {}
set new_gates {}
foreach inst $new_insts {
    if {![dict exists $place [$inst getName]]} {
        lappend gates $inst
        dict set new_gates $inst 1
    }
}
foreach inst $gates {
    set sinks [sink_registers $inst]
    if {![llength $sinks]} {
        error "eco: gate [$inst getName] feeds no new or changed register"
    }
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        if {[dict exists $place [$sink getName]]} {
            lassign [dict get $place [$sink getName]] sx sy
        } else {
            lassign [centre $sink] sx sy
        }
        set x [expr {$x + $sx}]
        set y [expr {$y + $sy}]
    }
    dict set place [$inst getName] [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc set_centre {inst at} {
    set master [$inst getMaster]
    $inst setLocation [expr {int([lindex $at 0] - [$master getWidth] / 2)}] \
        [expr {int([lindex $at 1] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

foreach inst $new_insts {
    set_centre $inst [dict get $place [$inst getName]]
}

# Only new cells move in legalization
proc legalize {movable} {
    set moving {}
    foreach inst $movable {
        dict set moving $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $moving $inst] || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
            continue
        }
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $locked {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
}
legalize $new_insts

# ============================================================================
# Loads on start nets
# ============================================================================

# A start net that the patch loads with several new pins drives them
# through a buffer of their own, placed among them, so that the start
# net's own loads see one more pin and not a new wire across the spine
set new_set {}
foreach inst $new_insts {
    dict set new_set $inst 1
}
set splits {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [string match eco_* [$net getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $new_set [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] >= $ECO_SPLIT_LOADS} {
        lappend splits [list $net $loads]
    }
}
set split_buffers {}
foreach split $splits {
    lassign $split net loads
    for {set first 0} {$first < [llength $loads]} {incr first $ECO_SPLIT_FANOUT} {
        set part [lrange $loads $first [expr {$first + $ECO_SPLIT_FANOUT - 1}]]
        set pins {}
        set x 0.0
        set y 0.0
        foreach iterm $part {
            set inst [$iterm getInst]
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
            lassign [centre $inst] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
        }
        set index [llength $split_buffers]
        set buffer [insert_buffer -buffer_cell $ECO_SPLIT_BUFFER -load_pins $pins \
            -buffer_name eco_split_$index -net_name eco_split_net_$index \
            -location [list [to_microns [expr {$x / [llength $part]}]] [to_microns [expr {$y / [llength $part]}]]]]
        lappend split_buffers [sta::sta_to_db_inst $buffer]
    }
}
legalize $split_buffers
lappend new_insts {*}$split_buffers
puts "eco: [llength $splits] start nets drive their new loads through [llength $split_buffers] buffers"

# ============================================================================
# Clock leaves
# ============================================================================

# Driver of a net, as a cell, a port or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Walks up a clock net through buffers to the gate or port that roots it
proc clock_root {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                return [[lindex $bterms 0] getName]
            }
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {![string match BUF* [[$driver getMaster] getName]] || [llength $inputs] != 1} {
            return [$driver getName]
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# The port behind a clock net, through buffers and clock gates
proc clock_port {net} {
    while 1 {
        set root [clock_root $net]
        set inst [[ord::get_db_block] findInst $root]
        if {$inst eq "NULL"} {
            return $root
        }
        set clock [$inst findITerm $::SCAN_CLOCK_PIN]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            error "eco: clock root $root is neither a port nor a clock gate"
        }
        set net [$clock getNet]
    }
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

set groups {}
foreach entry $new_registers {
    lassign $entry inst source
    dict lappend groups [list $source [register_pattern [$inst getName]]] $inst
}

set leaves {}
set leaf_index 0
dict for {key members} $groups {
    set source [lindex $key 0]
    set anchors {}
    foreach inst [anchor_insts [anchor_pattern [[lindex $members 0] getName]]] {
        if {[[$inst findITerm $SCAN_CLOCK_PIN] getNet] ne "NULL"} {
            lappend anchors $inst
        }
    }

    # Small groups join the leaf of their nearest anchor
    if {[llength $members] < $ECO_LEAF_GROUP} {
        foreach inst $members {
            set best ""
            foreach anchor $anchors {
                set net [[$anchor findITerm $SCAN_CLOCK_PIN] getNet]
                if {[load_count $net] >= $ECO_FANOUT_LIMIT} {
                    continue
                }
                set gap [distance [centre $inst] [centre $anchor]]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $net]
                }
            }
            if {$best eq ""} {
                error "eco: no leaf near [$inst getName] has room"
            }
            set net [lindex $best 1]
            if {[clock_root $net] ne $source} {
                error "eco: the leaf [$net getName] is rooted at [clock_root $net], not $source"
            }
            [$inst findITerm $SCAN_CLOCK_PIN] connect $net
        }
        continue
    }

    # Larger groups get a leaf of their own beside the anchors' leaves
    set parents {}
    foreach anchor $anchors {
        set leaf [net_driver [[$anchor findITerm $SCAN_CLOCK_PIN] getNet]]
        dict incr parents [[[$leaf findITerm A] getNet] getName]
    }
    set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
    set parent_net [find_net $parent]
    if {[clock_root $parent_net] ne $source} {
        error "eco: the clock net $parent is rooted at [clock_root $parent_net], not $source"
    }
    set master [dict get $ECO_LEAF_MASTERS $source]
    set buffer [odb::dbInst_create $block [find_master $master] eco_clkbuf_leaf_$leaf_index]
    set net [odb::dbNet_create $block eco_clknet_leaf_$leaf_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach inst $members {
        [$inst findITerm $SCAN_CLOCK_PIN] connect $net
    }
    set_centre $buffer [mean_place $members]
    lappend leaves $buffer
    incr leaf_index
}
legalize $leaves
lappend new_insts {*}$leaves

# ============================================================================
# Scan
# ============================================================================

# Scan enable from the nearest enable net that has room
set enable_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm $SCAN_ENABLE_PIN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $start_places [$inst getName]]} {
        continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SCAN"} {
        dict set enable_nets [$net getName] [centre $inst]
    }
}
foreach entry $new_registers {
    set inst [lindex $entry 0]
    set best ""
    dict for {name at} $enable_nets {
        set net [find_net $name]
        if {[load_count $net] >= $ECO_SCAN_ENABLE_LOADS} {
            continue
        }
        set gap [distance [centre $inst] $at]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    if {$best eq ""} {
        error "eco: no scan enable net near [$inst getName] has room"
    }
    [$inst findITerm $SCAN_ENABLE_PIN] connect [lindex $best 1]
}

# Chain links
# Each scan input is traced back through buffers to the flop, port or
# partition pin that feeds it.
proc scan_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
        }
        if {[$inst findITerm $::SCAN_INPUT_PIN] ne "NULL"} {
            return [list flop [$inst getName]]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "eco: scan path through [$inst getName] has [llength $inputs] inputs"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Successor of each link: the scan input pin that it feeds
set successor {}
foreach inst [$block getInsts] {
    set si [$inst findITerm $SCAN_INPUT_PIN]
    if {$si ne "NULL" && [$si getNet] ne "NULL" && [dict exists $start_places [$inst getName]]} {
        dict set successor [scan_source [$si getNet]] [list flop [$inst getName]]
    }
}
foreach part [partition_insts] {
    foreach iterm [$part getITerms] {
        if {[string match "$SCAN_IN_PORT\\\[*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set successor [scan_source [$iterm getNet]] \
                [list pin "[$part getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set out_port [$block findBTerm "$SCAN_OUT_PORT\[$SCAN_APB_CHAIN\]"]
dict set successor [scan_source [$out_port getNet]] [list port [$out_port getName]]

# Top segments from each scan input port
set segments {}
for {set chain 0} {$chain <= $SCAN_APB_CHAIN} {incr chain} {
    set link [list port "$SCAN_IN_PORT\[$chain\]"]
    set flops {}
    while {[dict exists $successor $link]} {
        set link [dict get $successor $link]
        if {[lindex $link 0] ne "flop"} {
            break
        }
        lappend flops [lindex $link 1]
    }
    dict set segments $chain $flops
}
set lengths_before {}
dict for {chain flops} $segments {
    lappend lengths_before [llength $flops]
}
puts "eco: top segments before [join $lengths_before { }]"

# Shares of the clk chains: each new register goes to the chain with the
# fewest flops
set core_new {}
set apb_new {}
foreach entry $new_registers {
    set inst [lindex $entry 0]
    if {[clock_port [[$inst findITerm $SCAN_CLOCK_PIN] getNet]] eq $SCAN_APB_CLOCK} {
        lappend apb_new $inst
    } else {
        lappend core_new $inst
    }
}
set counts {}
for {set chain 0} {$chain < $SCAN_CORE_CHAINS} {incr chain} {
    dict set counts $chain [llength [dict get $segments $chain]]
    dict set shares $chain 0
}
foreach inst $core_new {
    set shortest [lindex [lsort -stride 2 -index 1 -integer $counts] 0]
    dict incr counts $shortest
    dict incr shares $shortest
}

# The chains take their shares in the order of their nearest flop's height,
# and the new registers in the order of theirs
set middle [mean_place $core_new]
set entries {}
for {set chain 0} {$chain < $SCAN_CORE_CHAINS} {incr chain} {
    set best ""
    foreach name [dict get $segments $chain] {
        set gap [distance [centre [find_inst $name]] $middle]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $name]
        }
    }
    lappend entries [list $chain [lindex [centre [find_inst [lindex $best 1]]] 1]]
}
set by_height [lsort -real -index 1 $entries]
set ordered [lsort -command {apply {{a b} {
    set ya [lindex [centre $a] 1]
    set yb [lindex [centre $b] 1]
    expr {$ya < $yb ? -1 : $ya > $yb ? 1 : 0}
}}} $core_new]
set plan {}
set next 0
foreach entry $by_height {
    set chain [lindex $entry 0]
    set share [dict get $shares $chain]
    dict set plan $chain [lrange $ordered $next [expr {$next + $share - 1}]]
    incr next $share
}
dict set plan $SCAN_APB_CHAIN $apb_new

# A share is threaded by clock net, each net's registers from the nearest
# onwards, and enters its chain after the chain's flop nearest its centre
proc thread_order {members start} {
    set groups {}
    foreach inst $members {
        dict lappend groups [[[$inst findITerm $::SCAN_CLOCK_PIN] getNet] getName] $inst
    }
    set ordered {}
    set at $start
    foreach net [lsort [dict keys $groups]] {
        set left [dict get $groups $net]
        while {[llength $left]} {
            set best 0
            for {set index 1} {$index < [llength $left]} {incr index} {
                if {[distance [centre [lindex $left $index]] $at] < [distance [centre [lindex $left $best]] $at]} {
                    set best $index
                }
            }
            set inst [lindex $left $best]
            lappend ordered $inst
            set at [centre $inst]
            set left [lreplace $left $best $best]
        }
    }
    return $ordered
}

proc scan_pin {link} {
    lassign $link kind name
    set block [ord::get_db_block]
    switch $kind {
        flop {
            return [[find_inst $name] findITerm $::SCAN_INPUT_PIN]
        }
        pin {
            lassign [split $name /] inst pin
            return [[find_inst $inst] findITerm $pin]
        }
        port {
            return [$block findBTerm $name]
        }
    }
}

# A net that feeds nothing any more goes, with the buffers that drove only
# it, back to its source
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[$inst findITerm $::SCAN_INPUT_PIN] ne "NULL"} {
            continue
        }
        set inputs [signal_nets $inst]
        lappend ::scan_removed [$inst getName]
        dict incr ::removed_masters [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling $input
        }
    }
}

set scan_removed {}
dict for {chain members} $plan {
    if {![llength $members]} {
        continue
    }
    set best ""
    foreach name [dict get $segments $chain] {
        set gap [distance [centre [find_inst $name]] [mean_place $members]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $name]
        }
    }
    set before [find_inst [lindex $best 1]]
    set after [dict get $successor [list flop [$before getName]]]
    set members [thread_order $members [centre $before]]

    # The registers hang on the previous flop's output net, and the old
    # successor moves to the last register's output
    set driver [[$before findITerm $SCAN_OUTPUT_PIN] getNet]
    foreach inst $members {
        [$inst findITerm $SCAN_INPUT_PIN] connect $driver
        set driver [[$inst findITerm $SCAN_OUTPUT_PIN] getNet]
    }
    set pin [scan_pin $after]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $driver
    remove_dangling $old
    puts "eco: chain $chain takes [llength $members] registers after [$before getName]"
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

# Wires of every net whose pins changed since the session began go, and
# the incremental session routes those nets again
proc end_session {pins_before} {
    set block [ord::get_db_block]
    set changed 0
    dict for {name connections} [net_pins $block] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $connections} {
            continue
        }
        incr changed
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    return $changed
}

set changed_nets [end_session $pins_before]
puts "eco: $changed_nets nets changed by the patch"

# ============================================================================
# Setup repair of the new logic
# ============================================================================

# Start cells and the start nets that the patch left as they were are
# held, so that the repairs size, buffer and rebuild only the new logic and
# buffer the nets that it loads. Unheld, the limit repair also buffered
# some 9,700 start nets that pass near the partitions. The new logic is
# repaired here, on global routes, so that the detailed route starts near
# timing. The repair runs in a session of its own, since in the first one
# the new nets have no global routes to estimate from.
set pins_patched [net_pins $block]
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        lappend held [$inst getName]
    }
}
set held_nets {}
dict for {name connections} $pins_patched {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $connections} {
        lappend held_nets $name
    }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -global_routing
set setup_before [worst_slack -max -corner ss]
# The repairs' own legalization shifted a held buffer by one site, so the
# held cells are also locked in place while they run
set held_status {}
foreach name $held {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held_status $inst
        $inst setPlacementStatus LOCKED
    }
}
repair_design
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -few_cells -copy_registers off -skip_cell_moves
foreach inst $held_status {
    $inst setPlacementStatus PLACED
}
unset_dont_touch [get_nets $held_nets]
unset_dont_touch [get_cells $held]

set repair_insts {}
set known {}
foreach inst $new_insts {
    dict set known $inst 1
}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![dict exists $known $inst]} {
        lappend repair_insts $inst
    }
}
legalize [concat $new_insts $repair_insts]
lappend new_insts {*}$repair_insts

set repaired_nets [end_session $pins_patched]
puts "eco: $repaired_nets nets changed by the repair"

save_stage 1_patch

# Cells that the patch removed, and the registers and clock leaves that it
# added, for the sign-off's list of changes to the start
set handle [open $build/1_patch_changes.txt w]
foreach name [lsort [concat $ECO_REMOVED $scan_removed]] {
    puts $handle "removed $name"
}
foreach entry $new_registers {
    puts $handle "register [[lindex $entry 0] getName]"
}
foreach buffer $leaves {
    puts $handle "clock [$buffer getName]"
}
close $handle

# The later repair holds the start cells, which it finds by name
set handle [open $build/1_patch_start.txt w]
foreach name [lsort [dict keys $start_places]] {
    if {[$block findInst $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle

# ============================================================================
# Report
# ============================================================================

set added_masters {}
foreach inst $new_insts {
    dict incr added_masters [[$inst getMaster] getName]
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}

estimate_parasitics -global_routing
set report $build/1_patch.rpt
set handle [open $report w]
puts $handle [format "%-34s %8d" "cells added" [llength $new_insts]]
puts $handle [format "%-34s %8d" "of them by the repairs" [llength $repair_insts]]
puts $handle [format "%-34s %8d" "of them registers" [llength $new_registers]]
puts $handle [format "%-34s %8d" "of them clock leaves" [llength $leaves]]
puts $handle [format "%-34s %8d" "of them buffers of start nets" [llength $split_buffers]]
puts $handle [format "%-34s %8d" "cells removed" [expr {[llength $ECO_REMOVED] + [llength $scan_removed]}]]
puts $handle [format "%-34s %8d" "of them on scan links" [llength $scan_removed]]
puts $handle [format "%-34s %8d" "start cells moved" [llength $moved]]
puts $handle [format "%-34s %8d" "nets changed by the patch" $changed_nets]
puts $handle [format "%-34s %8d" "nets changed by the repair" $repaired_nets]
puts $handle [format "%-34s %8.1f ps" "setup WNS before repair" $setup_before]
puts $handle [format "%-34s %8.1f ps" "setup WNS at SS (global route)" [worst_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at FF (global route)" [worst_slack -min -corner ff]]
puts $handle [format "%-34s %s" "top segments before" [join $lengths_before { }]]
puts $handle ""
puts $handle "added by master"
dict for {master count} [lsort -stride 2 $added_masters] {
    puts $handle [format "  %-32s %6d" $master $count]
}
puts $handle "removed by master"
dict for {master count} [lsort -stride 2 $removed_masters] {
    puts $handle [format "  %-32s %6d" $master $count]
}
puts $handle "clock leaves"
foreach buffer $leaves {
    set net [[$buffer findITerm Y] getNet]
    puts $handle [format "  %-24s %-22s %3d loads, under %s" [$buffer getName] [[$buffer getMaster] getName] \
        [load_count $net] [[[$buffer findITerm A] getNet] getName]]
}
close $handle
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
puts [exec head -17 $report]

if {[llength $moved]} {
    error "eco: start cells moved: [lrange $moved 0 9]"
}
