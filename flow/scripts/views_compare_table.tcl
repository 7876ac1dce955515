# Model-against-block table from the figures of views_compare.tcl, failing on a port outside the bounds
# Usage: tclsh flow/scripts/views_compare_table.tcl BETTER_PS WORSE_PS TABLE FIGURES...
#
# Each FIGURES file is named block_CORNER.txt (the routed block's own derated
# figures) or model_CORNER.txt (the models read as the tile reads them). For
# every port, figure and edge, the model may be better than the block by at
# most BETTER_PS and worse by at most WORSE_PS. Better means a smaller late
# clock-to-output, setup time, hold time or figure against a reset's bound,
# or a larger early clock-to-output. A figure that one side has and the
# other has not, a missing figure and an unread line fail too.

if {[llength $argv] < 4} {
    puts "FAIL: usage: tclsh views_compare_table.tcl BETTER_PS WORSE_PS TABLE FIGURES..."
    exit 1
}
lassign $argv better_bound worse_bound table
foreach bound [list $better_bound $worse_bound] {
    if {![string is double -strict $bound] || $bound < 0} {
        puts "FAIL: bound '$bound' is not a number of picoseconds"
        exit 1
    }
}
set corners {}
foreach path [lrange $argv 3 end] {
    if {![regexp {^(block|model)_(\w+)\.txt$} [file tail $path] -> side corner]} {
        puts "FAIL: $path is not named block_CORNER.txt or model_CORNER.txt"
        exit 1
    }
    if {[catch {open $path} handle]} {
        puts "FAIL: $path cannot be read"
        exit 1
    }
    if {$corner ni $corners} {
        lappend corners $corner
    }
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
        puts "FAIL: $path holds no figures"
        exit 1
    }
    foreach line $lines {
        if {[llength $line] != 4} {
            puts "FAIL: $path: unread line '$line'"
            exit 1
        }
        lassign $line port figure edge value
        if {$figure eq "clock"} {
            set port_clock($corner,$side,$port) $value
            continue
        }
        if {($figure ni {late early setup hold} && ![string match bound_* $figure]) || $edge ni {rise fall}
                || ($value ne "none" && ![string is double -strict $value])} {
            puts "FAIL: $path: unread line '$line'"
            exit 1
        }
        set value_of($corner,$side,$port,$figure,$edge) $value
        if {$side eq "block"} {
            lappend rows($corner) [list $port $figure $edge]
        }
    }
}
foreach corner $corners {
    foreach side {block model} {
        if {![llength [array names port_clock $corner,$side,*]]} {
            puts "FAIL: no $side figures at $corner"
            exit 1
        }
    }
}

proc figure_name {figure} {
    if {[regexp {^bound_(.*)$} $figure -> clock]} {
        return "bound at $clock"
    }
    return [dict get {late "clock to output, late" early "clock to output, early" setup setup hold hold} $figure]
}

proc cell {value} {
    return [expr {$value eq "none" ? "none" : [format %.1f $value]}]
}

proc rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] " "]
}

proc group_of {port} {
    regsub {\[\d+\]$} $port {} base
    return $base
}

# Every figure of the model side must stand against one of the block.
set failures 0
foreach key [array names value_of *,model,*] {
    lassign [split $key ,] corner - port figure edge
    if {![info exists value_of($corner,block,$port,$figure,$edge)]} {
        puts "FAIL: $corner $port [figure_name $figure] $edge: the model has a figure and the block has none"
        incr failures
    }
}

set output {}
set details {}
foreach corner $corners {
    set widths {20 24 4 8 8 10}
    set format "%-20s %-24s %-4s %8s %8s %10s"
    lappend details "$corner corner, every port and edge (model less block, ps)" "" \
        [format $format Port Figure Edge Block Model Difference] [rule $widths]

    # Per port group and check: the most that the model is better, and the
    # most that it is worse, than the block. Setup takes the late
    # clock-to-output, setup and bound figures, hold the early
    # clock-to-output and hold figures.
    set groups {}
    foreach row $rows($corner) {
        lassign $row port figure edge
        set block $value_of($corner,block,$port,$figure,$edge)
        set key $corner,model,$port,$figure,$edge
        set model [expr {[info exists value_of($key)] ? $value_of($key) : "missing"}]
        set name "[figure_name $figure] $edge"
        if {$model eq "missing" || ![info exists port_clock($corner,block,$port)]} {
            puts "FAIL: $corner $port $name: a figure is missing"
            incr failures
            continue
        }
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
        if {$block eq "none" && $model eq "none"} {
            lappend details [format $format $port [figure_name $figure] $edge none none "no path"]
            continue
        }
        if {$block eq "none" || $model eq "none"} {
            puts "FAIL: $corner $port $name: block [cell $block], model [cell $model]"
            incr failures
            lappend details [format $format $port [figure_name $figure] $edge [cell $block] [cell $model] "one side"]
            continue
        }
        set difference [expr {$model - $block}]
        set better [expr {$figure eq "early" ? $difference : -$difference}]
        if {$better > $better_bound} {
            puts "FAIL: $corner $port $name: model [cell $model] ps, block [cell $block] ps,\
                model better by [format %.1f $better] ps, over $better_bound ps"
            incr failures
        } elseif {-$better > $worse_bound} {
            puts "FAIL: $corner $port $name: model [cell $model] ps, block [cell $block] ps,\
                model worse by [format %.1f [expr {-$better}]] ps, over $worse_bound ps"
            incr failures
        }
        lappend details [format $format $port [figure_name $figure] $edge [cell $block] [cell $model] \
            [format %+.2f $difference]]

        set check [expr {$figure in {early hold} ? "hold" : "setup"}]
        set extremes [dict get $groups $group $check]
        if {$extremes eq ""} {
            set extremes [list $better $port $better $port]
        } else {
            lassign $extremes most most_port least least_port
            if {$better > $most} {
                set extremes [list $better $port $least $least_port]
            }
            lassign $extremes most most_port least least_port
            if {$better < $least} {
                set extremes [list $most $most_port $better $port]
            }
        }
        dict set groups $group $check $extremes
    }
    lappend details [rule $widths] ""

    set widths {20 20 6 12 12 12 12}
    set format "%-20s %-20s %6s %12s %12s %12s %12s"
    lappend output "$corner corner: model against block per port group (ps, the most better and the most worse)" "" \
        [format $format Group Clock Ports "Setup better" "Setup worse" "Hold better" "Hold worse"] [rule $widths]
    dict for {group entry} $groups {
        lassign $group base clock
        set cells {}
        foreach check {setup hold} {
            set extremes [dict get $entry $check]
            if {$extremes eq ""} {
                lappend cells "no check" "no check"
            } else {
                lassign $extremes most - least -
                lappend cells [format %.2f [expr {$most > 0 ? $most : 0.0}]] \
                    [format %.2f [expr {$least < 0 ? -$least : 0.0}]]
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
    puts "views_compare_table: $failures figures outside the bounds (better by $better_bound ps, worse by\
        $worse_bound ps) or missing"
    exit 1
}
puts "views_compare_table: PASS, every clock-to-output, setup, hold and bound figure at most $better_bound ps better\
    and $worse_bound ps worse than the block's"
