# Input of the order check: a copy of a model with one pin's timing groups in reverse order
# Usage: tclsh flow/scripts/views_swap_timing.tcl MODEL PIN COPY

lassign $argv model pin copy
set handle [open $model]
fconfigure $handle -translation lf -encoding iso8859-1
set lines [split [read $handle] \n]
close $handle

# The pin's lines, and the first and last line of each of its timing groups
set first -1
set last -1
set groups {}
set index 0
foreach line $lines {
    if {$first < 0 && [string trimleft $line] eq "pin(\"$pin\") \{"} {
        set first $index
        regexp {^\s*} $line indent
    } elseif {$first >= 0 && $last < 0} {
        if {$line eq "$indent\}"} {
            set last $index
        } elseif {$line eq "$indent  timing() \{"} {
            set start $index
        } elseif {$line eq "$indent  \}" && [info exists start]} {
            lappend groups [list $start $index]
            unset start
        }
    }
    incr index
}
if {[llength $groups] < 2} {
    puts "views_swap_timing: pin $pin of $model has [llength $groups] timing groups, not two or more"
    exit 1
}

# Groups in reverse order, the lines between them kept
set swapped [lrange $lines 0 [expr {[lindex $groups 0 0] - 1}]]
set count [llength $groups]
for {set slot 0} {$slot < $count} {incr slot} {
    lassign [lindex $groups end-$slot] start end
    lappend swapped {*}[lrange $lines $start $end]
    if {$slot < $count - 1} {
        lappend swapped {*}[lrange $lines [expr {[lindex $groups $slot 1] + 1}] [expr {[lindex $groups $slot+1 0] - 1}]]
    }
}
lappend swapped {*}[lrange $lines [expr {[lindex $groups end 1] + 1}] end]

set handle [open $copy w]
fconfigure $handle -translation lf -encoding iso8859-1
puts -nonewline $handle [join $swapped \n]
close $handle
puts "views_swap_timing: $count timing groups of $pin in reverse order in $copy"
