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

set scan_masters {}
foreach {plain twin} $SCAN_TWINS {
    lappend scan_masters $twin
}

foreach clock [list $SCAN_CORE_CLOCK $SCAN_APB_CLOCK] {
    foreach inst [all_registers -clock $clock -cells] {
        set domain([[sta::sta_to_db_inst $inst] getName]) $clock
    }
}

# Synchronizer second stages are set apart, to be threaded right behind
# their first stages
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
    set box [$inst getBBox]
    set flop [list $name \
        [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[[$inst findITerm $SCAN_CLOCK_PIN] getNet] getName]]
    if {[string match *$SCAN_SYNC_SECOND* $name]} {
        dict set seconds $name $flop
    } elseif {$domain($name) eq $SCAN_CORE_CLOCK} {
        lappend core_flops $flop
    } else {
        lappend apb_flops $flop
    }
}

# ============================================================================
# Chain order by location
# ============================================================================

# Columns of the given width, taken from west to east or the reverse, each
# run up or down in turn
proc serpentine {flops westward column_width} {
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

# Each first stage of a synchronizer takes its second stage behind it
proc pair_synchronizers {flops} {
    global seconds
    set ordered {}
    foreach flop $flops {
        lappend ordered $flop
        set name [lindex $flop 0]
        if {[string match *$::SCAN_SYNC_FIRST* $name]} {
            set second [string map [list $::SCAN_SYNC_FIRST $::SCAN_SYNC_SECOND] $name]
            if {![dict exists $seconds $second] || $::domain($second) ne $::domain($name)} {
                error "no second stage of the same clock follows $name"
            }
            lappend ordered [dict get $seconds $second]
            dict unset seconds $second
        }
    }
    return $ordered
}

# Top segments
# The clk flops are cut into bands of equal count from south to north and
# each band into a west and an east half. Band k feeds chain k on the west
# side and chain k + 4 on the east side, and each segment ends at the
# column nearest the partition pin that it feeds.
set bands [expr {$SCAN_CORE_CHAINS / 2}]
set count [llength $core_flops]
set by_height [lsort -real -index 2 $core_flops]
set segments {}
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set by_width [lsort -real -index 1 [lrange $by_height $first $last]]
    set half [expr {[llength $by_width] / 2}]
    dict set segments $band [serpentine_by_clock [lrange $by_width 0 [expr {$half - 1}]] 1 $SCAN_COLUMN_WIDTH]
    dict set segments [expr {$band + $bands}] [serpentine_by_clock [lrange $by_width $half end] 0 $SCAN_COLUMN_WIDTH]
}
set apb_chain [serpentine_by_clock $apb_flops 1 $SCAN_COLUMN_WIDTH]

dict for {chain segment} $segments {
    dict set segments $chain [pair_synchronizers $segment]
}
set apb_chain [pair_synchronizers $apb_chain]
if {[dict size $seconds]} {
    error "second stages without a first: [dict keys $seconds]"
}

# ============================================================================
# Stitching
# ============================================================================

# SDFH has only QN, so each flop shifts the complement of its neighbour's
# state, and the scan shift test reads each chain's polarity.

# A net that feeds nothing any more goes, with the cells that drove only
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

# Threads the flops from a net onwards and returns the net of the last QN
proc thread {block driver flops} {
    foreach flop $flops {
        set inst [$block findInst [lindex $flop 0]]
        set input [$inst findITerm $::SCAN_INPUT_PIN]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $driver
        set output [$inst findITerm $::SCAN_OUTPUT_PIN]
        set driver [$output getNet]
        if {$driver eq "NULL"} {
            set driver [odb::dbNet_create $block "[$inst getName]_$::SCAN_OUTPUT_PIN"]
            $output connect $driver
        }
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
# The RTL feeds each entry partition straight from scan_in, through the
# buffers that repair put on that wire. The partition pin leaves that net
# for the segment's last flop, and the exit partition's scan_out, which
# ended unread, drives the tile's port.
set lengths {}
set table {}
for {set chain 0} {$chain < $SCAN_CORE_CHAINS} {incr chain} {
    if {$chain < $SCAN_PARTITION_CHAINS} {
        set entry $SCAN_WEST_ENTRY
        set exit $SCAN_WEST_EXIT
        set inner $chain
    } else {
        set entry $SCAN_EAST_ENTRY
        set exit $SCAN_EAST_EXIT
        set inner [expr {$chain - $SCAN_PARTITION_CHAINS}]
    }
    set entry_pin [[$block findInst $entry] findITerm "$SCAN_IN_PORT\[$inner\]"]
    set old [$entry_pin getNet]
    $entry_pin disconnect
    if {$old ne "NULL"} {
        remove_dangling $old
    }

    set segment [dict get $segments $chain]
    set last [thread $block [port_net $block "$SCAN_IN_PORT\[$chain\]"] $segment]
    $entry_pin connect $last

    set exit_net [[[$block findInst $exit] findITerm "$SCAN_OUT_PORT\[$inner\]"] getNet]
    drive_port $block "$SCAN_OUT_PORT\[$chain\]" $exit_net
    lappend lengths [llength $segment]
    lappend table [list $chain $SCAN_CORE_CLOCK [llength $segment] "$entry $SCAN_IN_PORT\[$inner\]" \
        "$exit $SCAN_OUT_PORT\[$inner\]"]
}

# Pclk chain
set last [thread $block [port_net $block "$SCAN_IN_PORT\[$SCAN_APB_CHAIN\]"] $apb_chain]
drive_port $block "$SCAN_OUT_PORT\[$SCAN_APB_CHAIN\]" $last
lappend table [list $SCAN_APB_CHAIN $SCAN_APB_CLOCK [llength $apb_chain] - -]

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

# Every scan flop now hangs on the scan enable port, so repair builds its
# tree along with the buffers of the long chain wires. The twins are wider
# than their flops and are legalized last.
estimate_parasitics -placement
repair_design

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
    set next {}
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
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level_nets $next
}

estimate_parasitics -placement
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]

set report $::env(LAYOUT_BUILD)/7_scan.rpt
set handle [open $report w]
puts $handle [format "%-34s %8d" "flops swapped" $swapped]
puts $handle [format "%-34s %8d" "clk flops in top segments" [llength $core_flops]]
puts $handle [format "%-34s %8d" "pclk flops" [llength $apb_flops]]
puts $handle [format "%-34s %8.1f %%" "top segment spread" [expr {100 * $spread}]]
puts $handle [format "%-34s %8d, %d levels of nets, widest %d loads" "scan enable tree buffers" \
    $tree_buffers $levels $widest]
puts $handle [format "%-34s %8.1f ps" "worst setup slack" [worst_slack -max]]
puts $handle [format "%-34s %8.1f ps" "worst hold slack" [worst_slack -min]]
puts $handle ""
puts $handle [format "%-6s %-6s %8s  %-20s %s" chain clock "top" "enters" "leaves through"]
foreach row $table {
    puts $handle [format "%-6s %-6s %8d  %-20s %s" {*}$row]
}
puts $handle "chains invert once per flop (QN to SI)"
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

if {$spread > $SCAN_BALANCE} {
    error "top segments differ by more than [expr {100 * $SCAN_BALANCE}] %"
}

save_stage 7_scan
