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
        if {$figure eq "clock"} {
            set port_clock($corner,$side,$port) $value
            continue
        }
        if {$figure ni {late early setup hold} && ![string match bound_* $figure]} {
            puts "FAIL: $path: unknown figure '$figure'"
            exit 1
        }
        set value_of($corner,$side,$port,$figure,$label) $value
        if {$side eq "block" && $label eq "bare"} {
            lappend rows($corner) [list $port $figure]
        }
    }
    close $handle
}
foreach corner $corners {
    if {![info exists rows($corner)]} {
        puts "FAIL: no block figures at $corner"
        exit 1
    }
}

# The model holds one clock-to-output value, the late one, so the early
# figure is listed beside it and not held to the tolerance. Nor is the bound
# of a reset input: the block's bound leaves out the clock latency, and the
# model's check cannot.
proc figure_name {figure} {
    if {[regexp {^bound_(.*)$} $figure -> clock]} {
        return "bound at $clock"
    }
    return [dict get {late "clock to output, late" early "clock to output, early" setup setup hold hold} $figure]
}
set checked {late setup hold}

proc cell {value} {
    return [expr {$value eq "none" ? "none" : [format %.1f $value]}]
}

proc rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] " "]
}

# Port group of a port: its name without the index, and its clock
proc group_of {port} {
    regsub {\[\d+\]$} $port {} base
    return $base
}

set failures 0
set output {}
set details {}
foreach corner $corners {
    set widths {20 24 8 8 10 10 10}
    set format "%-20s %-24s %8s %8s %10s %10s %10s"
    lappend details "$corner corner, every port" "" \
        [format $format Port Figure Block Model Difference "Block OCV" "Model OCV"] [rule $widths]

    # Tile figures: how much better the model, read with the derates, times
    # a path through each port than the block's own derated check. Setup
    # takes the late clock-to-output, setup and bound figures, hold the
    # early clock-to-output and hold figures.
    set groups {}
    foreach row $rows($corner) {
        lassign $row port figure
        set values {}
        foreach side {block model} {
            foreach label {bare ocv} {
                set key $corner,$side,$port,$figure,$label
                lappend values [expr {[info exists value_of($key)] ? $value_of($key) : "missing"}]
            }
        }
        lassign $values block block_ocv model model_ocv
        set difference ""
        if {"missing" in $values || ![info exists port_clock($corner,block,$port)]} {
            puts "FAIL: $corner $port [figure_name $figure]: a figure is missing"
            incr failures
            continue
        } elseif {$block eq "none" && $model eq "none"} {
            set difference "no path"
        } elseif {$block eq "none" || $model eq "none"} {
            puts "FAIL: $corner $port [figure_name $figure]: block [cell $block], model [cell $model]"
            incr failures
            set difference "one side"
        } else {
            set difference [format %+.1f [expr {$model - $block}]]
            if {$figure in $checked && abs($model - $block) > $tolerance} {
                puts "FAIL: $corner $port [figure_name $figure]: model [cell $model] ps, block [cell $block] ps, [format %.1f [expr {abs($model - $block)}]] ps apart, over $tolerance ps"
                incr failures
            }
        }
        lappend details [format $format $port [figure_name $figure] [cell $block] [cell $model] $difference \
            [cell $block_ocv] [cell $model_ocv]]

        set clock $port_clock($corner,block,$port)
        if {[regexp {^bound_(.*)$} $figure -> clock]} {
            set clock "$clock, bound"
        }
        set group [list [group_of $port] $clock]
        if {![dict exists $groups $group]} {
            dict set groups $group [dict create ports {} setup {} hold {}]
        }
        if {$port ni [dict get $groups $group ports]} {
            dict with groups $group {lappend ports $port}
        }
        if {$block_ocv eq "none" || $model_ocv eq "none"} {
            continue
        }
        set check [expr {$figure in {early hold} ? "hold" : "setup"}]
        set optimism [expr {$figure eq "early" ? $model_ocv - $block_ocv : $block_ocv - $model_ocv}]
        set worst [dict get $groups $group $check]
        if {$worst eq "" || $optimism > [lindex $worst 0]} {
            dict set groups $group $check [list $optimism $port]
        }
    }
    lappend details [rule $widths] ""

    set widths {20 20 6 10 20 10 20}
    set format "%-20s %-20s %6s %10s %-20s %10s %-20s"
    lappend output "$corner corner: what the tile must add to paths through each port group" "" \
        [format $format Group Clock Ports "Setup (ps)" "Set by" "Hold (ps)" "Set by"] [rule $widths]
    dict for {group entry} $groups {
        lassign $group base clock
        set cells {}
        foreach check {setup hold} {
            set worst [dict get $entry $check]
            if {$worst eq ""} {
                lappend cells "no check" "-"
            } elseif {[lindex $worst 0] <= 0} {
                lappend cells 0.0 "-"
            } else {
                lappend cells [format %.1f [lindex $worst 0]] [lindex $worst 1]
            }
        }
        if {[lindex $cells 0] eq "no check" && [lindex $cells 2] eq "no check"} {
            continue
        }
        lappend output [format $format $base $clock [llength [dict get $entry ports]] {*}$cells]
    }
    lappend output [rule $widths] ""
}

set output [lmap line $output {string trimright $line}]
set details [lmap line $details {string trimright $line}]
set handle [open $table w]
puts $handle [join [concat $output $details] \n]
close $handle
puts [join $output \n]
puts "views_compare_table: every port's figures in $table"
if {$failures > 0} {
    puts "views_compare_table: $failures figures over $tolerance ps or missing"
    exit 1
}
puts "views_compare_table: PASS, every late clock-to-output, setup and hold figure within $tolerance ps"
