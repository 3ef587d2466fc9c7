# ============================================================================
# 6_stitch.tcl
# Scan chains stitched by clock gate and placed location
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

open_stage 5_place
read_timing_setup

set block [ord::get_db_block]
set scan_masters {}
foreach {plain twin} $SCAN_TWINS {
    lappend scan_masters $twin
}

# ============================================================================
# Scan flops of the chain clock
# ============================================================================

# Every scan flop must be clocked by the chain clock, so no chain crosses
# a domain and none needs a lock-up latch.
foreach inst [all_registers -clock $SCAN_CLOCK -cells] {
    set clocked([[sta::sta_to_db_inst $inst] getName]) 1
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^([^_]+)_ASAP7_75t_} [[$inst getMaster] getName] -> base]} {
        continue
    }
    if {$base ni $scan_masters} {
        continue
    }
    if {![info exists clocked([$inst getName])]} {
        error "scan flop [$inst getName] is not clocked by $SCAN_CLOCK"
    }
    set box [$inst getBBox]
    lappend flops [list [$inst getName] \
        [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[[$inst findITerm $SCAN_CLOCK_PIN] getNet] getName]]
}
set count [llength $flops]

# ============================================================================
# Chain order by clock gate and location
# ============================================================================

# Columns of the given width, taken from west to east or the reverse, each
# run up or down in turn
proc serpentine {flops westward column_width} {
    set columns {}
    foreach flop $flops {
        set column [expr {int(floor([lindex $flop 1] / $column_width))}]
        dict lappend columns $column $flop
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
# Every clock gate drives a subtree of its own, and the candidate queue's
# entries are placed interleaved bit by bit. Chains by location alone
# changed clock net at two hops in three and met the skew between subtrees
# there (24 ps at FF on one such hop), which hold repair paid for with about
# 2,800 buffers. So the flops of one clock net follow each other in a
# serpentine of their own, and the nets follow each other by their mean
# position across the band. The last net ends on the side given by westward.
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
    set ordered {}
    set toward [expr {[llength $places] % 2 ? $westward : !$westward}]
    foreach place $places {
        lappend ordered {*}[serpentine [dict get $groups [lindex $place 0]] $toward $column_width]
        set toward [expr {!$toward}]
    }
    return $ordered
}

# The flops are cut into bands of equal count from south to north, one a
# chain. Each chain leaves the spine edge through the south half of its
# band and comes back through the north half, so both ends lie near the
# scan pins. The south half is threaded toward the spine and then reversed.
set by_height [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set first [expr {$chain * $count / $SCAN_CHAINS}]
    set last [expr {($chain + 1) * $count / $SCAN_CHAINS - 1}]
    set band [lrange $by_height $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lreverse [serpentine_by_clock [lrange $band 0 [expr {$half - 1}]] 0 $SCAN_COLUMN_WIDTH]]
    set inward [serpentine_by_clock [lrange $band $half end] 0 $SCAN_COLUMN_WIDTH]
    lappend chains [concat $outward $inward]
}

# Hops between two clock nets
set clock_changes 0
foreach order $chains {
    set previous ""
    foreach flop $order {
        if {$previous ne "" && [lindex $flop 3] ne $previous} {
            incr clock_changes
        }
        set previous [lindex $flop 3]
    }
}

# ============================================================================
# Stitching
# ============================================================================

# SDFH has only QN, so each flop shifts the complement of its neighbour's
# state: the chain inverts once per flop, and the scan shift test expects
# that.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

# A net that feeds nothing any more goes, with the cells that drove only
# it, back to the tie cell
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

set lengths {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set scan_in [port_net $block "$SCAN_IN_PORT\[$chain\]"]
    set driver [$scan_in getNet]
    if {$driver eq "NULL"} {
        set driver [odb::dbNet_create $block "$SCAN_IN_PORT\[$chain\]"]
        $scan_in connect $driver
    }
    foreach flop [lindex $chains $chain] {
        set inst [$block findInst [lindex $flop 0]]
        set input [$inst findITerm $SCAN_INPUT_PIN]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $driver
        set output [$inst findITerm $SCAN_OUTPUT_PIN]
        set driver [$output getNet]
        if {$driver eq "NULL"} {
            set driver [odb::dbNet_create $block "[$inst getName]_$SCAN_OUTPUT_PIN"]
            $output connect $driver
        }
    }

    # The scan output was tied low in the RTL: free it from its constant
    set scan_out [port_net $block "$SCAN_OUT_PORT\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out connect $driver
    if {$old ne "NULL"} {
        remove_dangling $old
    }
    lappend lengths [llength [lindex $chains $chain]]
}

global_connect

# ============================================================================
# Report
# ============================================================================

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
set report [open $::env(LAYOUT_BUILD)/6_stitch.rpt w]
puts $report [format "%-22s %d" "scan flops" $count]
puts $report [format "%-22s %s" "chain lengths" $lengths]
puts $report [format "%-22s %.1f %%" "length spread" [expr {100 * $spread}]]
puts $report [format "%-22s %d" "clock net changes" $clock_changes]
puts $report "chains invert once per flop (QN to SI)"
close $report
puts [exec cat $::env(LAYOUT_BUILD)/6_stitch.rpt]
if {$spread > $SCAN_BALANCE} {
    error "scan chains differ by more than [expr {100 * $SCAN_BALANCE}] %"
}

save_stage 6_stitch
