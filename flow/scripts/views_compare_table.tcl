# Model-against-block table from the figures of views_compare.tcl, failing on a difference over the tolerance
# Usage: tclsh flow/scripts/views_compare_table.tcl TOLERANCE_PS TABLE FIGURES...
# Each FIGURES file is named block_CORNER.txt or model_CORNER.txt.

set tolerance [lindex $argv 0]
set table [lindex $argv 1]
set corners {}
foreach path [lrange $argv 2 end] {
    if {![regexp {^(block|model)_(\w+)\.txt$} [file tail $path] -> side corner]} {
        puts "FAIL: $path is not named block_CORNER.txt or model_CORNER.txt"
        exit 1
    }
    if {![file readable $path]} {
        puts "FAIL: $path cannot be read"
        exit 1
    }
    if {$corner ni $corners} {
        lappend corners $corner
    }
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 4} {
            puts "FAIL: $path: unread line '$line'"
            exit 1
        }
        lassign $line port figure label value
        set value_of($corner,$side,$port,$figure,$label) $value
        if {$side eq "block"} {
            lappend rows($corner) [list $port $figure]
        }
    }
    close $handle
}

# The model holds one clock-to-output value, the late one, so the early
# figure is listed beside it and not held to the tolerance.
set names {late "clock to output, late" early "clock to output, early" setup setup hold hold}
set checked {late setup hold}

proc cell {value} {
    return [expr {$value eq "none" ? "none" : [format %.1f $value]}]
}

set failures 0
set output {}
foreach corner $corners {
    lappend output "$corner corner" "" \
        [format "%-20s %-24s %8s %8s %10s %10s %10s" Port Figure Block Model Difference "Block OCV" "Model OCV"] \
        [format "%-20s %-24s %8s %8s %10s %10s %10s" [string repeat = 20] [string repeat = 24] [string repeat = 8] \
             [string repeat = 8] [string repeat = 10] [string repeat = 10] [string repeat = 10]]
    set ordered {}
    foreach row $rows($corner) {
        lassign $row port figure
        dict lappend ordered $port $figure
    }
    dict for {port figures} $ordered {
        foreach figure [lsort -command {apply {{a b} {
            expr {[lsearch {late early setup hold} $a] - [lsearch {late early setup hold} $b]}
        }}} [lsort -unique $figures]] {
            set values {}
            foreach side {block model} {
                foreach label {bare ocv} {
                    set key $corner,$side,$port,$figure,$label
                    lappend values [expr {[info exists value_of($key)] ? $value_of($key) : "missing"}]
                }
            }
            lassign $values block block_ocv model model_ocv
            set difference ""
            if {"missing" in $values} {
                puts "FAIL: $corner $port [dict get $names $figure]: a figure is missing"
                incr failures
            } elseif {$block eq "none" && $model eq "none"} {
                set difference "no path"
            } elseif {$block eq "none" || $model eq "none"} {
                puts "FAIL: $corner $port [dict get $names $figure]: block [cell $block], model [cell $model]"
                incr failures
                set difference "one side"
            } else {
                set difference [format %+.1f [expr {$model - $block}]]
                if {$figure in $checked && abs($model - $block) > $tolerance} {
                    puts "FAIL: $corner $port [dict get $names $figure]: model [cell $model] ps, block [cell $block] ps, [format %.1f [expr {abs($model - $block)}]] ps apart, over $tolerance ps"
                    incr failures
                }
            }
            lappend output [format "%-20s %-24s %8s %8s %10s %10s %10s" $port [dict get $names $figure] \
                [cell $block] [cell $model] $difference [cell $block_ocv] [cell $model_ocv]]
        }
    }
    lappend output [format "%-20s %-24s %8s %8s %10s %10s %10s" [string repeat = 20] [string repeat = 24] [string repeat = 8] \
        [string repeat = 8] [string repeat = 10] [string repeat = 10] [string repeat = 10]] ""
}

set handle [open $table w]
puts $handle [join $output \n]
close $handle
puts [join $output \n]
if {$failures > 0} {
    puts "views_compare_table: $failures figures over $tolerance ps or missing"
    exit 1
}
puts "views_compare_table: PASS, every late clock-to-output, setup and hold figure within $tolerance ps"
