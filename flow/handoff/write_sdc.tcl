# ============================================================================
# write_sdc.tcl
# Stand-alone constraints of one level and mode
# ============================================================================

source $::env(HANDOFF_SETTINGS)
source flow/common/libraries.tcl

# Both sign-off corners are loaded, so the reference pin that the budget
# helper picks for the port delays is right at both.
read_libraries {ss SS ff FF}
if {[info exists ::env(HANDOFF_BLOCK_LEF)]} {
    read_lef $::env(HANDOFF_BLOCK_LEF)
    read_liberty -corner ss $::env(HANDOFF_BLOCK_LIB_SS)
    read_liberty -corner ff $::env(HANDOFF_BLOCK_LIB_FF)
}
read_db $::env(HANDOFF_SOURCE)
read_spef -corner ss $::env(HANDOFF_SPEF)
read_spef -corner ff $::env(HANDOFF_SPEF)

# ============================================================================
# Constraints of the mode
# ============================================================================

# The make rule sets SIGNOFF_MODE, as the sign-off does
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set written $::env(HANDOFF_OUT)
write_sdc -no_timestamp $written.raw

# The driving cell is written with the library of the first corner, whose
# name carries the corner, so the library is dropped to let the cell resolve
# at any corner.
set input [open $written.raw]
set text [read $input]
close $input
file delete $written.raw
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text

# ============================================================================
# Stand-alone check
# ============================================================================

# Object names stand in braces; everything outside them must be plain SDC
# commands and numbers.
set faults {}
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set bare [regsub -all {\{[^\}]*\}} $line {{}}]
    foreach pattern {{\$} {\[expr} {\[info} {::env} {^source\s} {^set\s} {^if\s} {/}} {
        if {[regexp -- $pattern $bare]} {
            lappend faults "line $number: $pattern: [string range $line 0 119]"
        }
    }
    foreach pattern {{\{/} {build/} {var/cache} {/work/} {/opt/} {/home/} {/tmp/}} {
        if {[regexp -- $pattern $line]} {
            lappend faults "line $number: path $pattern: [string range $line 0 119]"
        }
    }
}
if {[llength $faults]} {
    puts "handoff sdc: FAIL: $written is not stand-alone:"
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    exit 1
}

set output [open $written w]
puts -nonewline $output $text
close $output
puts "handoff sdc: wrote $written for mode $::env(SIGNOFF_MODE)"
