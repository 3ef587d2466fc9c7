# ============================================================================
# 7_scan.tcl
# Scan chains of the tile's own flops and port buffers
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

open_tile_stage 6_detail
read_timing_setup

set db [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Scan swap
# ============================================================================

# The tile's flops are placed already, so each twin takes over the place,
# orientation, pins and name of its plain flop, and the rows are legalized
# once the chains are stitched. SE goes to the scan enable port, SI stays
# open until the stitching below.
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]

array set twin_of $SCAN_TWINS
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^([^_]+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base suffix]} {
        continue
    }
    if {![info exists twin_of($base)]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $twin_of($base)$suffix] ${name}_scan]
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm $SCAN_ENABLE_PIN] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# ============================================================================
# Scan flops by clock
# ============================================================================

# The timer learns of the new cells from the database
read_timing_setup
estimate_parasitics -placement

set scan_masters {}
foreach {plain twin} $SCAN_TWINS {
    lappend scan_masters $twin
}

foreach clock [list $SCAN_CORE_CLOCK $SCAN_APB_CLOCK] {
    foreach inst [all_registers -clock $clock -cells] {
        set domain([[sta::sta_to_db_inst $inst] getName]) $clock
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A flop is {name x y clock_net}
set flop_of {}
set core_flops {}
set apb_flops {}
set seconds {}
foreach inst [$block getInsts] {
    if {![regexp {^([^_]+)_ASAP7_75t_} [[$inst getMaster] getName] -> base] || $base ni $scan_masters} {
        continue
    }
    set name [$inst getName]
    if {![info exists domain($name)]} {
        error "scan flop $name has no clock"
    }
    set flop [list $name {*}[centre $inst] [[[$inst findITerm $SCAN_CLOCK_PIN] getNet] getName]]
    dict set flop_of $name $flop
    if {[string match *$SCAN_SYNC_SECOND* $name]} {
        dict set seconds $name $flop
    } elseif {$domain($name) eq $SCAN_CORE_CLOCK} {
        lappend core_flops $flop
    } else {
        lappend apb_flops $flop
    }
}

proc distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc flop_distance {first second} {
    return [distance {*}[lrange [dict get $::flop_of $first] 1 2] {*}[lrange [dict get $::flop_of $second] 1 2]]
}

# ============================================================================
# Near-pin groups and port registers
# ============================================================================

# A register's near-pin group is the set of partitions whose pins it drives
# or reads, scan and clock pins aside. The clock tree hangs each group on
# its partition's branch, so a chain link inside one group sees little skew
# between subtrees.
set group_of {}
foreach inst [partition_insts] {
    set partition [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}
                || $pin eq $PARTITION_CLOCK_PIN || [string match scan_* $pin]} {
            continue
        }
        lappend pins [timing_pin $iterm]
    }
    set inputs [get_pins -quiet $pins -filter "direction == input"]
    set outputs [get_pins -quiet $pins -filter "direction == output"]
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                         [get_fanout -from $outputs -endpoints_only -only_cells]] {
        set register [sta::sta_to_db_inst $cell]
        if {$register ne "NULL" && [dict exists $flop_of [$register getName]]} {
            dict set group_of [$register getName] $partition 1
        }
    }
}
dict for {name partitions} $group_of {
    dict set group_of $name [lsort [dict keys $partitions]]
}

proc group {name} {
    if {[dict exists $::group_of $name]} {
        return [dict get $::group_of $name]
    }
    return {}
}

proc repeater {inst} {
    foreach prefix $::SCAN_LINK_REPEATERS {
        if {[string match $prefix* [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Partition inputs that a net drives, directly or through repeaters
proc partition_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            if {![string match $::SCAN_IN_PORT* [[$iterm getMTerm] getName]]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        } elseif {[repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[partition_inputs [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Port registers: clk flops whose QN drives a partition input, with the
# setup slack at QN
set port_slack {}
foreach flop $core_flops {
    set name [lindex $flop 0]
    set output [[$block findInst $name] findITerm $SCAN_OUTPUT_PIN]
    if {[$output getNet] eq "NULL" || ![llength [partition_inputs [$output getNet]]]} {
        continue
    }
    dict set port_slack $name [get_property [timing_pin $output] slack_max]
}
foreach flop [concat $apb_flops [dict values $seconds]] {
    set output [[$block findInst [lindex $flop 0]] findITerm $SCAN_OUTPUT_PIN]
    if {[$output getNet] ne "NULL" && [llength [partition_inputs [$output getNet]]]} {
        error "port register [lindex $flop 0] is no clk flop or is a synchronizer's second stage"
    }
}

# ============================================================================
# Fixed links
# ============================================================================

# Links are kept as next and previous flop by name. A run of linked flops
# moves into the chain order as one piece.
set next {}
set previous {}

proc link {from to} {
    dict set ::next $from $to
    dict set ::previous $to $from
}

proc run_head {name} {
    while {[dict exists $::previous $name]} {
        set name [dict get $::previous $name]
    }
    return $name
}

proc run_tail {name} {
    while {[dict exists $::next $name]} {
        set name [dict get $::next $name]
    }
    return $name
}

# Each first stage of a synchronizer takes its second stage behind it
foreach flop [concat $core_flops $apb_flops] {
    set name [lindex $flop 0]
    if {![string match *$SCAN_SYNC_FIRST* $name]} {
        continue
    }
    set second [string map [list $SCAN_SYNC_FIRST $SCAN_SYNC_SECOND] $name]
    if {![dict exists $seconds $second] || $domain($second) ne $domain($name)} {
        error "no second stage of the same clock follows $name"
    }
    link $name $second
    dict unset seconds $second
}
if {[dict size $seconds]} {
    error "second stages without a first: [dict keys $seconds]"
}

# Partition scan pins
# Each chain enters its south partition and leaves its north one through
# pins of the same index.
set scan_pins {}
foreach partition [list $SCAN_WEST_ENTRY $SCAN_EAST_ENTRY $SCAN_WEST_EXIT $SCAN_EAST_EXIT] {
    set inst [$block findInst $partition]
    foreach group [list $SCAN_IN_PORT $SCAN_OUT_PORT] {
        foreach pin [partition_group_pins $inst $group] {
            lassign $pin pin_name x y
            lappend scan_pins [list $partition $pin_name $group $x $y]
        }
    }
}

proc pin_y {partitions} {
    set sum 0.0
    set count 0
    foreach pin $::scan_pins {
        if {[lindex $pin 0] in $partitions} {
            set sum [expr {$sum + [lindex $pin 4]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Pin registers
# Every partition scan pin gets the nearest free clk flop of that
# partition's near-pin group, or failing that any within the bound.
# Synchronizer stages keep their own links. A port register may take a
# scan_out pin but drives no scan_in pin, since its QN net belongs to its
# follower.
set pin_register {}
set pin_of {}
set offers {}
foreach pin $scan_pins {
    lassign $pin partition pin_name group x y
    foreach flop $core_flops {
        lassign $flop name flop_x flop_y
        if {[dict exists $next $name] || [dict exists $previous $name]
                || ($group eq $SCAN_IN_PORT && [dict exists $port_slack $name])} {
            continue
        }
        set length [distance $x $y $flop_x $flop_y]
        if {$length <= $SCAN_PIN_LIMIT} {
            lappend offers [list "$partition $pin_name" $name [expr {$group ne $SCAN_IN_PORT}] \
                [expr {$partition ni [group $name]}] $length]
        }
    }
}
# The scan_in pins choose first, from the fewer flops open to them
foreach offer [lsort -integer -index 2 [lsort -integer -index 3 [lsort -real -index 4 $offers]]] {
    lassign $offer pin name
    if {[dict exists $pin_register $pin] || [dict exists $pin_of $name]} {
        continue
    }
    dict set pin_register $pin $name
    dict set pin_of $name $pin
}
foreach pin $scan_pins {
    if {![dict exists $pin_register "[lindex $pin 0] [lindex $pin 1]"]} {
        error "no free clk flop within $SCAN_PIN_LIMIT um of [lindex $pin 0] [lindex $pin 1]"
    }
}

# A register that takes a scan_out pin starts a part; one that drives a
# scan_in pin ends one
proc takes_scan_out {name} {
    return [expr {[dict exists $::pin_of $name] && [string match "* $::SCAN_OUT_PORT*" [dict get $::pin_of $name]]}]
}

proc drives_scan_in {name} {
    return [expr {[dict exists $::pin_of $name] && [string match "* $::SCAN_IN_PORT*" [dict get $::pin_of $name]]}]
}

# ============================================================================
# Port register followers
# ============================================================================

# The register with the least setup slack at QN chooses first. It takes the
# nearest free flop within the link bound, of its own near-pin group and
# clock net where there is one, since a follower on another branch of the
# tree would meet skew on a net that must take no hold buffer.
set bin_size $SCAN_LINK_LIMIT
set bins {}
foreach flop $core_flops {
    lassign $flop name x y
    if {[takes_scan_out $name]} {
        continue
    }
    dict lappend bins [list [expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]] $name
}

proc free_follower {name to} {
    if {$to eq $name || [dict exists $::previous $to] || [takes_scan_out $to]} {
        return 0
    }
    # No loop, and no run that would both start and end a part
    set head [run_head $name]
    if {$head eq $to || ([takes_scan_out $head] && [drives_scan_in [run_tail $to]])} {
        return 0
    }
    return 1
}

proc choice {name to} {
    lassign [dict get $::flop_of $name] - - - net
    return [list [expr {[group $to] ne [group $name]}] [expr {[lindex [dict get $::flop_of $to] 3] ne $net}] \
        [flop_distance $name $to]]
}

proc better {first second} {
    if {$second eq ""} {
        return 1
    }
    foreach a [lrange $first 1 end] b [lrange $second 1 end] {
        if {$a != $b} {
            return [expr {$a < $b}]
        }
    }
    return 0
}

# Rows and what stands in them, for followers brought to their register
proc row_spans {} {
    set spans {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

# The free site nearest the register that keeps the follower within the
# link bound, as {distance x y orient}
proc free_site {name to} {
    if {![info exists ::spans]} {
        set ::spans [row_spans]
    }
    set dbu [$::block getDbUnitsPerMicron]
    lassign [dict get $::flop_of $name] - x y
    set master [[$::block findInst $to] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set gap [expr {abs($row_y - $y)}]
        if {$gap > $::reach_limit || [$box dy] < $height} {
            continue
        }
        set site [[$row getSite] getWidth]
        set used [expr {[dict exists $::spans [$box yMin]] ? [dict get $::spans [$box yMin]] : {}}]
        set start [expr {[$box xMin] + ((round($x * $dbu) - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site <= ($::reach_limit - $gap) * $dbu} {incr step} {
            foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $used {
                    if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                set length [expr {abs([to_microns [expr {$left + $width / 2}]] - $x) + $gap}]
                if {$free && $length <= $::reach_limit && ($best eq "" || $length < [lindex $best 0])} {
                    set best [list $length $left [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    return $best
}

# A flop brought next to a register keeps its clock net and drives what it
# drove before. It is taken from flops linked to nothing that exchange no
# data with a partition or a tile port, with setup slack to spare on both
# sides, nearest first.
proc touches_port {net direction} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![repeater $inst] || ([$iterm isInputSignal] != ($direction eq "out"))} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && ([$other isOutputSignal] == ($direction eq "out"))
                    && [$other getSigType] eq "SIGNAL" && [touches_port [$other getNet] $direction]} {
                return 1
            }
        }
    }
    return 0
}

proc movable {name} {
    set inst [$::block findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED" || [llength [group $name]]} {
        return 0
    }
    foreach pin [list $::SCAN_DATA_PIN $::SCAN_OUTPUT_PIN] direction {in out} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        if {[touches_port [$iterm getNet] $direction]} {
            return 0
        }
        set slack [get_property [timing_pin $iterm] slack_max]
        if {$slack ne "" && $slack < $::SCAN_PULL_SLACK} {
            return 0
        }
    }
    return 1
}

proc bring_follower {name} {
    lassign [dict get $::flop_of $name] - x y
    set best ""
    foreach flop $::core_flops {
        lassign $flop to to_x to_y
        if {[distance $x $y $to_x $to_y] > $::SCAN_PULL_LIMIT || [dict exists $::next $to]
                || [dict exists $::previous $to] || [dict exists $::pin_of $to] || [dict exists $::port_slack $to]
                || ![movable $to]} {
            continue
        }
        set key [list $to {*}[choice $name $to]]
        if {[better $key $best]} {
            set best $key
        }
    }
    if {$best eq ""} {
        error "no free flop within $::SCAN_PULL_LIMIT um to follow port register $name"
    }
    set to [lindex $best 0]
    set site [free_site $name $to]
    if {$site eq ""} {
        error "no free site within $::reach_limit um of port register $name"
    }
    lassign $site length left bottom orient
    set inst [$::block findInst $to]
    set moved [flop_distance $name $to]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    set box [$inst getBBox]
    dict lappend ::spans $bottom [list [$box xMin] [$box xMax]]
    dict set ::flop_of $to [list $to {*}[centre $inst] [lindex [dict get $::flop_of $to] 3]]
    lappend ::brought [list $name $to $moved]
    return $to
}

# Flops within reach of a register, best first
proc reach {name} {
    lassign [dict get $::flop_of $name] - x y
    set column [expr {int(floor($x / $::bin_size))}]
    set row [expr {int(floor($y / $::bin_size))}]
    set offers {}
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [list [expr {$column + $i}] [expr {$row + $j}]]
            if {![dict exists $::bins $key]} {
                continue
            }
            foreach to [dict get $::bins $key] {
                if {$to ne $name && [flop_distance $name $to] <= $::reach_limit} {
                    lappend offers [list $to {*}[choice $name $to]]
                }
            }
        }
    }
    return [lmap offer [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $offers]]] {
        lindex $offer 0
    }]
}

proc unlink {from to} {
    dict unset ::next $from
    dict unset ::previous $to
}

# A register takes a free flop in reach, or one that another register
# holds, if that register can take another in turn
proc take_follower {name depth} {
    set offers [reach $name]
    foreach to $offers {
        if {[free_follower $name $to]} {
            link $name $to
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach to $offers {
        if {![dict exists $::previous $to] || ![dict exists $::port_slack [dict get $::previous $to]]} {
            continue
        }
        set owner [dict get $::previous $to]
        unlink $owner $to
        if {[free_follower $name $to]} {
            link $name $to
            if {[take_follower $owner [expr {$depth - 1}]]} {
                return 1
            }
            unlink $name $to
        }
        link $owner $to
    }
    return 0
}

# The legalization after repair moves the wider twins a little, so links
# are chosen with a margin inside the bound
set reach_limit [expr {$SCAN_LINK_LIMIT - $SCAN_LEGALIZE_MARGIN}]
set brought {}
foreach name [dict keys [lsort -stride 2 -index 1 -real $port_slack]] {
    if {![dict exists $next $name] && ![take_follower $name $SCAN_LINK_DEPTH]} {
        link $name [bring_follower $name]
    }
}

# ============================================================================
# Chain order by location
# ============================================================================

# Columns of the given width, taken from west to east or the reverse, each
# run up or down in turn. With a finish direction the first column's
# direction is chosen so that the last one runs that way.
proc serpentine {flops westward column_width {finish_upward ""}} {
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {int(floor([lindex $flop 1] / $column_width))}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set upward 1
    if {$finish_upward ne ""} {
        set upward [expr {[llength $keys] % 2 ? $finish_upward : !$finish_upward}]
    }
    foreach key $keys {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend ordered {*}$column
        set upward [expr {!$upward}]
    }
    return $ordered
}

# Chain order by clock net
# Each clock gate gets its own subtree, and a chain that stepped between
# the FIFO entries' gates at almost every flop met up to 30 ps of skew at FF
# on its QN to SI hops, which hold repair paid for with about 3,300 buffers.
# So the flops of one clock net follow each other, in a serpentine of their
# own, and the nets follow each other by their mean position along the
# segment. The columns keep their width, so the longer hops run up and down
# on the vertical layers: columns widened to the nets' thinner spread had
# sent them across the merger, whose horizontal tracks are its tightest.
proc serpentine_by_clock {flops westward column_width} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set places {}
    dict for {net members} $groups {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 1]}]
        }
        lappend places [list $net [expr {$sum / [llength $members]}]]
    }
    set places [lsort -real -index 1 $places]
    if {$westward} {
        set places [lreverse $places]
    }
    # The nets run back and forth, so the last one ends on the segment's side
    set ordered {}
    set toward [expr {[llength $places] % 2 ? $westward : !$westward}]
    foreach place $places {
        lappend ordered {*}[serpentine [dict get $groups [lindex $place 0]] $toward $column_width]
        set toward [expr {!$toward}]
    }
    return $ordered
}

# A part of a chain runs north or south through a slice of the spine. Its
# clock nets follow each other by mean height and run back and forth
# across the slice, starting or ending on the partition side. Each net's
# columns end in the direction of the run.
# A net whose flops leave a gap in height over the limit is taken as two
# groups, which other nets may come between: in a slice a few columns wide
# the ungated clock's flops lie far apart, and one run through them had
# hops of over 130 um.
proc serpentine_vertical {flops northward partition_west start_at_partition column_width} {
    set nets {}
    foreach flop $flops {
        dict lappend nets [lindex $flop 3] $flop
    }
    set groups {}
    dict for {net members} $nets {
        set part 0
        set last ""
        foreach flop [lsort -real -index 2 $members] {
            if {$last ne "" && [lindex $flop 2] - $last > $::SCAN_NET_GAP} {
                incr part
            }
            dict lappend groups [list $net $part] $flop
            set last [lindex $flop 2]
        }
    }
    set places {}
    dict for {group members} $groups {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 2]}]
        }
        lappend places [list $group [expr {$sum / [llength $members]}]]
    }
    set places [lsort -real -index 1 $places]
    if {!$northward} {
        set places [lreverse $places]
    }
    if {$start_at_partition} {
        set toward [expr {!$partition_west}]
    } else {
        set toward [expr {[llength $places] % 2 ? $partition_west : !$partition_west}]
    }
    set ordered {}
    foreach place $places {
        lappend ordered {*}[serpentine [dict get $groups [lindex $place 0]] $toward $column_width $northward]
        set toward [expr {!$toward}]
    }
    return $ordered
}

# Heads and tails leave the scan pins' height and come back to it: a head
# runs south through the half of its slice away from the partition and
# north through the half beside it, and a tail runs north beside the
# partition and south away from it. So the hop from the tile's port and the
# hop back to it each end near the scan pins' height.
proc u_turn {runs partition_west head column_width} {
    set runs [lsort -real -index 1 $runs]
    if {!$partition_west} {
        set runs [lreverse $runs]
    }
    set count 0
    foreach run $runs {
        incr count [size $run]
    }
    set beside {}
    set away {}
    set sum 0
    foreach run $runs {
        if {$sum + [size $run] / 2.0 < $count / 2.0} {
            lappend beside $run
        } else {
            lappend away $run
        }
        incr sum [size $run]
    }
    if {$head} {
        return [concat [serpentine_vertical $away 0 $partition_west 1 $column_width] \
                       [serpentine_vertical $beside 1 $partition_west 0 $column_width]]
    }
    return [concat [serpentine_vertical $beside 1 $partition_west 1 $column_width] \
                   [serpentine_vertical $away 0 $partition_west 0 $column_width]]
}

# Runs of linked flops
# A run stands in the order at the place and clock net of its first flop.
set runs {}
foreach flop [concat $core_flops $apb_flops] {
    set name [lindex $flop 0]
    if {[dict exists $previous $name]} {
        continue
    }
    set members [list $name]
    while {[dict exists $next $name]} {
        set name [dict get $next $name]
        lappend members $name
    }
    dict set runs [lindex $flop 0] $members
}

proc expand {order} {
    set flops {}
    foreach run $order {
        lappend flops {*}[dict get $::runs [lindex $run 0]]
    }
    return $flops
}

proc size {run} {
    return [llength [dict get $::runs [lindex $run 0]]]
}

# Runs that hold a pin register stand at the ends of their parts
set pinned {}
dict for {head members} $runs {
    if {[takes_scan_out $head]} {
        dict set pinned [dict get $pin_of $head] $members
    } elseif {[drives_scan_in [lindex $members end]]} {
        dict set pinned [dict get $pin_of [lindex $members end]] $members
    }
}

# Zones
# Heads take the clk flops south of the south partitions' scan pins,
# middle parts those between the scan pins of both rows and tails those
# north of the north partitions' scan pins, so that each part lies between
# its two ends.
set south_y [pin_y [list $SCAN_WEST_ENTRY $SCAN_EAST_ENTRY]]
set north_y [pin_y [list $SCAN_WEST_EXIT $SCAN_EAST_EXIT]]
set zones {head {} middle {} tail {}}
set total 0
foreach flop $core_flops {
    set name [lindex $flop 0]
    if {![dict exists $runs $name]} {
        continue
    }
    incr total [size $flop]
    if {[dict exists $pin_of $name] || [drives_scan_in [lindex [dict get $runs $name] end]]} {
        continue
    }
    set y [lindex $flop 2]
    set zone [expr {$y < $south_y ? "head" : ($y > $north_y ? "tail" : "middle")}]
    dict lappend zones $zone $flop
}

# Slices
# Each zone is cut from west to east into one slice a chain, each side's
# chains in order of index from its partitions' edge inward. Heads and
# middle parts take equal shares of their zones, and each tail takes what
# brings its chain to an equal share of all clk flops.
set sides $SCAN_PARTITION_CHAINS
set slice_chains {}
for {set inner 0} {$inner < $sides} {incr inner} {
    lappend slice_chains $inner
}
for {set inner [expr {$sides - 1}]} {$inner >= 0} {incr inner -1} {
    lappend slice_chains [expr {$inner + $sides}]
}

proc pinned_size {chain} {
    set count 0
    foreach pin [chain_pins $chain] {
        if {[dict exists $::pinned $pin]} {
            incr count [llength [dict get $::pinned $pin]]
        }
    }
    return $count
}

proc chain_pins {chain} {
    set inner [expr {$chain % $::SCAN_PARTITION_CHAINS}]
    if {$chain < $::SCAN_PARTITION_CHAINS} {
        set entry $::SCAN_WEST_ENTRY
        set exit $::SCAN_WEST_EXIT
    } else {
        set entry $::SCAN_EAST_ENTRY
        set exit $::SCAN_EAST_EXIT
    }
    return [list "$entry $::SCAN_IN_PORT\[$inner\]" "$entry $::SCAN_OUT_PORT\[$inner\]" \
                 "$exit $::SCAN_IN_PORT\[$inner\]" "$exit $::SCAN_OUT_PORT\[$inner\]"]
}

# Cuts a zone's runs at the running counts of the given shares; a run
# goes to the slice that holds its middle. The runs are sorted west to
# east by the middle of their clock net's span, so that a net is cut at
# most once. Slices cut by place alone crossed every net that spans the
# spine: they changed clock net at 495 hops against 159, and the clock
# tree stage put hold cells on 196 chain hops against 89.
proc cut {runs shares} {
    set bounds {}
    set sum 0
    foreach share $shares {
        incr sum $share
        lappend bounds $sum
    }
    set spans {}
    foreach run $runs {
        dict lappend spans [lindex $run 3] [lindex $run 1]
    }
    set keyed {}
    foreach run $runs {
        set xs [dict get $spans [lindex $run 3]]
        lappend keyed [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] $run]
    }
    set slices [lrepeat [llength $shares] {}]
    set count 0
    foreach item [lsort -real -index 0 [lsort -real -index {1 1} $keyed]] {
        set run [lindex $item 1]
        set middle [expr {$count + [size $run] / 2.0}]
        set slice 0
        while {$slice < [llength $bounds] - 1 && $middle >= [lindex $bounds $slice]} {
            incr slice
        }
        lset slices $slice [concat [lindex $slices $slice] [list $run]]
        incr count [size $run]
    }
    return $slices
}

proc even_shares {count parts} {
    set shares {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend shares [expr {($part + 1) * $count / $parts - $part * $count / $parts}]
    }
    return $shares
}

proc zone_size {runs} {
    set count 0
    foreach run $runs {
        incr count [size $run]
    }
    return $count
}

set chains [llength $slice_chains]
set parts {}
foreach zone {head middle} {
    set runs_here [dict get $zones $zone]
    foreach slice [cut $runs_here [even_shares [zone_size $runs_here] $chains]] chain $slice_chains {
        dict set parts $chain $zone $slice
    }
}
set shares {}
set targets [even_shares $total $chains]
foreach chain $slice_chains {
    lappend shares [expr {[lindex $targets $chain] - [pinned_size $chain]
        - [zone_size [dict get $parts $chain head]] - [zone_size [dict get $parts $chain middle]]}]
}
foreach slice [cut [dict get $zones tail] $shares] chain $slice_chains {
    dict set parts $chain tail $slice
}

# Order of each part
# Heads and middle parts end at the partition side of their slice, where
# their pin registers stand; tails start there.
set segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [chain_pins $chain] entry_in entry_out exit_in exit_out
    set west [expr {$chain < $SCAN_PARTITION_CHAINS}]
    set head [concat [expand [u_turn [dict get $parts $chain head] $west 1 $SCAN_COLUMN_WIDTH]] \
        [dict get $pinned $entry_in]]
    set middle [concat [dict get $pinned $entry_out] \
        [expand [serpentine_vertical [dict get $parts $chain middle] 1 $west 0 $SCAN_COLUMN_WIDTH]] \
        [dict get $pinned $exit_in]]
    set tail [concat [dict get $pinned $exit_out] \
        [expand [u_turn [dict get $parts $chain tail] $west 0 $SCAN_COLUMN_WIDTH]]]
    dict set segments $chain [list $head $middle $tail]
}

set apb_runs {}
foreach flop $apb_flops {
    if {[dict exists $runs [lindex $flop 0]]} {
        lappend apb_runs $flop
    }
}
set apb_chain [expand [serpentine_by_clock $apb_runs 1 $SCAN_COLUMN_WIDTH]]

# ============================================================================
# Stitching
# ============================================================================

# SDFH has only QN, so each flop shifts the complement of its neighbour's
# state, and the scan shift test reads each chain's polarity.

# A net that feeds nothing any more goes, with the cells that drove only
# it, back to its source. A partition output stays, unconnected.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling $input
        }
    }
}

proc port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

proc port_net {block name} {
    set bterm [port $block $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Instance pin from "instance pin"
proc partition_pin {block pin} {
    lassign $pin inst name
    return [[$block findInst $inst] findITerm $name]
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc detach {iterm} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        remove_dangling $old
    }
}

# Threads the flops from a net onwards and returns the net of the last QN
proc thread {block driver flops} {
    foreach flop $flops {
        set inst [$block findInst $flop]
        set input [$inst findITerm $::SCAN_INPUT_PIN]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $driver
        set driver [output_net $block [$inst findITerm $::SCAN_OUTPUT_PIN]]
    }
    return $driver
}

# The scan output was tied low in the RTL: it leaves its constant for the
# chain's last net
proc drive_port {block name net} {
    set bterm [port $block $name]
    set old [$bterm getNet]
    $bterm connect $net
    if {$old ne "NULL" && $old ne $net} {
        remove_dangling $old
    }
}

# Clk chains
# The RTL feeds each south partition straight from scan_in and each north
# one from its south neighbour, through the buffers that repair put on
# those wires. Both scan_in pins leave these nets, which go with their
# buffers, and each part is threaded from its own start.
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lmap pin [chain_pins $chain] {partition_pin $block $pin}] entry_in entry_out exit_in exit_out
    detach $entry_in
    detach $exit_in
    lassign [dict get $segments $chain] head middle tail
    $entry_in connect [thread $block [port_net $block "$SCAN_IN_PORT\[$chain\]"] $head]
    $exit_in connect [thread $block [output_net $block $entry_out] $middle]
    drive_port $block "$SCAN_OUT_PORT\[$chain\]" [thread $block [output_net $block $exit_out] $tail]
}

# Pclk chain
drive_port $block "$SCAN_OUT_PORT\[$SCAN_APB_CHAIN\]" \
    [thread $block [port_net $block "$SCAN_IN_PORT\[$SCAN_APB_CHAIN\]"] $apb_chain]

global_connect

# ============================================================================
# Port buffers, scan enable tree and legal places
# ============================================================================

# Sign-off wants a buffer between each switching input and the logic behind
# it. The earlier repairs left 423 inputs, most of the coordinate stream,
# straight into gates, so every input gets one here, ahead of the hold
# buffers that the stream needs after the tree.
read_timing_setup
buffer_ports -inputs

# Link nets
# The QN nets of the port registers and the nets of the partition scan
# pins are held through this repair, so that no buffer comes between a
# register and its chain follower or its partition pin. They are short by
# construction. The hold is lifted afterwards, because the window repairs
# from the tree on pad port paths on these nets.
set link_nets {}
dict for {name -} $port_slack {
    lappend link_nets [[[$block findInst $name] findITerm $SCAN_OUTPUT_PIN] getNet]
}
foreach pin $scan_pins {
    lappend link_nets [[partition_pin $block [lrange $pin 0 1]] getNet]
}
set held [lmap net $link_nets {get_nets -of_objects [timing_pin [lindex [$net getITerms] 0]]}]
set_dont_touch $held

# Every scan flop now hangs on the scan enable port, so repair builds its
# tree along with the buffers of the long chain wires. The twins are wider
# than their flops and are legalized last.
estimate_parasitics -placement
repair_design

# A follower or pin that repair put behind a buffer goes back on the
# register's net
set taken_out 0
proc relink {block iterm net} {
    if {[$iterm getNet] ne $net} {
        detach $iterm
        $iterm connect $net
        incr ::taken_out
    }
}
dict for {name -} $port_slack {
    set net [[[$block findInst $name] findITerm $SCAN_OUTPUT_PIN] getNet]
    relink $block [[$block findInst [dict get $next $name]] findITerm $SCAN_INPUT_PIN] $net
}
dict for {pin name} $pin_register {
    set iterm [partition_pin $block $pin]
    if {[takes_scan_out $name]} {
        relink $block [[$block findInst $name] findITerm $SCAN_INPUT_PIN] [$iterm getNet]
    } else {
        relink $block $iterm [[[$block findInst $name] findITerm $SCAN_OUTPUT_PIN] getNet]
    }
}
unset_dont_touch $held

# Setup repair after the tree takes out buffers on short paths, and took
# those of crd_valid and fw_ready, so each input's own buffer is kept.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"
            || [$bterm getName] in [list $SCAN_CORE_CLOCK $SCAN_APB_CLOCK]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch $port_buffers

detailed_placement
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

# Buffers of the scan enable tree, level by level from the port
set level_nets [list $scan_enable]
set tree_buffers 0
set widest 0
set levels 0
while {[llength $level_nets]} {
    incr levels
    set next_level {}
    foreach net $level_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
                incr tree_buffers
                lappend next_level [[$inst findITerm Y] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level_nets $next_level
}

# Places after legalization
dict for {name flop} $flop_of {
    dict set flop_of $name [list $name {*}[centre [$block findInst $name]] [lindex $flop 3]]
}

proc longest_hop {flops} {
    set longest 0.0
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
        set longest [expr {max($longest, [flop_distance $first $second])}]
    }
    return $longest
}

set lengths {}
set part_rows {}
dict for {chain parts_of_chain} $segments {
    lassign $parts_of_chain head middle tail
    set length [expr {[llength $head] + [llength $middle] + [llength $tail]}]
    lappend lengths $length
    lappend part_rows [format "%-6s %6d %6d %6d %6d %9.1f %9.1f %9.1f" $chain \
        [llength $head] [llength $middle] [llength $tail] $length \
        [longest_hop $head] [longest_hop $middle] [longest_hop $tail]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]

# Pin links, pin centre to cell centre
set pin_rows {}
set pin_worst 0.0
foreach pin $scan_pins {
    lassign $pin partition pin_name group x y
    set name [dict get $pin_register "$partition $pin_name"]
    set length [distance $x $y {*}[lrange [dict get $flop_of $name] 1 2]]
    set pin_worst [expr {max($pin_worst, $length)}]
    lappend pin_rows [format "%-8s %-12s %-52s %6.2f" $partition $pin_name $name $length]
}

# Port register links, cell centre to cell centre
set port_links {}
set same_group 0
set same_net 0
dict for {name -} $port_slack {
    set to [dict get $next $name]
    lappend port_links [list $name $to [flop_distance $name $to]]
    if {[group $name] eq [group $to]} {
        incr same_group
    }
    if {[lindex [dict get $flop_of $name] 3] eq [lindex [dict get $flop_of $to] 3]} {
        incr same_net
    }
}
set port_links [lsort -real -decreasing -index 2 $port_links]
set port_worst [lindex $port_links 0 2]

estimate_parasitics -placement
set report $::env(LAYOUT_BUILD)/7_scan.rpt
set handle [open $report w]
puts $handle [format "%-34s %8d" "flops swapped" $swapped]
puts $handle [format "%-34s %8d" "flops on the clk chains" $total]
puts $handle [format "%-34s %8d" "flops on the pclk chain" [llength $apb_chain]]
puts $handle [format "%-34s %8.1f %%" "clk chain spread" [expr {100 * $spread}]]
puts $handle [format "%-34s %8d, %d levels of nets, widest %d loads" "scan enable tree buffers" \
    $tree_buffers $levels $widest]
puts $handle [format "%-34s %8.1f ps" "worst setup slack" [worst_slack -max]]
puts $handle [format "%-34s %8.1f ps" "worst hold slack" [worst_slack -min]]
puts $handle ""
puts $handle "Top flops by part (the partitions' own chains come between) and longest hop (um):"
puts $handle [format "%-6s %6s %6s %6s %6s %9s %9s %9s" chain head middle tail total "head" "middle" "tail"]
foreach row $part_rows {
    puts $handle $row
}
puts $handle [format "%-6s %6d %6s %6s %6d" $SCAN_APB_CHAIN 0 - - [llength $apb_chain]]
puts $handle "chains invert once per flop (QN to SI)"
puts $handle ""
puts $handle [format "Partition scan pins and their top registers (um, pin to cell centre, limit %.1f):" $SCAN_PIN_LIMIT]
foreach row $pin_rows {
    puts $handle $row
}
puts $handle ""
puts $handle [format "Port register links to their followers (um, cell centre to cell centre, limit %.1f):" \
    $SCAN_LINK_LIMIT]
puts $handle [format "%-34s %8d" "links" [llength $port_links]]
puts $handle [format "%-34s %8.2f" "longest" $port_worst]
puts $handle [format "%-34s %8d" "follower in the same near-pin group" $same_group]
puts $handle [format "%-34s %8d" "follower on the same clock net" $same_net]
puts $handle [format "%-34s %8d" "followers brought to their register" [llength $brought]]
puts $handle [format "%-34s %8d" "nets held through repair" [llength $link_nets]]
puts $handle [format "%-34s %8d" "buffers taken out of links" $taken_out]
foreach link [lrange $port_links 0 4] {
    puts $handle [format "  %-52s -> %-52s %6.2f" {*}$link]
}
foreach move $brought {
    puts $handle [format "  %-52s brought %-44s %6.2f um" {*}$move]
}
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

if {$spread > $SCAN_BALANCE} {
    error "clk chains differ by more than [expr {100 * $SCAN_BALANCE}] %"
}
if {$pin_worst > $SCAN_PIN_LIMIT} {
    error "a partition scan pin lies $pin_worst um from its register"
}
if {$port_worst > $SCAN_LINK_LIMIT} {
    error "a port register lies $port_worst um from its follower"
}

save_stage 7_scan
