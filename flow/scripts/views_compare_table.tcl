# Model-against-block table from the figures of views_compare.tcl, failing on a port outside the bounds
# Usage: tclsh flow/scripts/views_compare_table.tcl BETTER_PS WORSE_PS TABLE FIGURES...
#
# Each FIGURES file is named block_CORNER.txt or block_CORNER_POINT.txt (the
# routed block's own derated figures at a point) or model_CORNER.txt or
# model_CORNER_POINT.txt (the models read as the tile reads them at that
# point). For every point, port, figure and edge, the model may be better
# than the block by at most BETTER_PS and worse by at most WORSE_PS. Better
# means a smaller late clock-to-output, setup time, hold time, figure
# against a reset's bound or late output transition, or a larger early
# clock-to-output or early output transition. A figure that one side has
# and the other has not, a point that one side has and the other has not,
# a missing figure and an unread line fail too. An output whose late
# transition in the block reaches the range's limit at a point is beyond
# its max_capacitance there, and its figures at that point are counted but
# not compared. The table gives, per corner and port group, the most that
# the model is better and worse than the block over all points, and where.

source [file join [file dirname [info script]] views_range.tcl]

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

set failures 0
set printed 0
proc failure {message} {
    global failures printed
    incr failures
    if {[incr printed] <= 60} {
        puts "FAIL: $message"
    }
}

# Files by point and side; each point is read when it is compared, so that
# only one point's figures are held at a time.
set corners {}
set points {}
foreach path [lrange $argv 3 end] {
    if {![regexp {^(block|model)_([A-Z]+)(?:_(\w+))?\.txt$} [file tail $path] -> side corner point]} {
        puts "FAIL: $path is not named block_CORNER\[_POINT\].txt or model_CORNER\[_POINT\].txt"
        exit 1
    }
    if {$corner ni $corners} {
        lappend corners $corner
    }
    set label [string trim "$corner $point"]
    if {[list $corner $point] ni $points} {
        lappend points [list $corner $point]
    }
    set file_of($label,$side) $path
}
foreach point $points {
    set label [string trim [join $point " "]]
    foreach side {block model} {
        if {![info exists file_of($label,$side)]} {
            puts "FAIL: no $side figures at $label"
            exit 1
        }
    }
}

# Reads both sides of one point into value_of, port_clock and rows
proc read_point {label} {
    global file_of value_of port_clock rows described
    array unset value_of
    array unset port_clock
    set rows {}
    foreach side {block model} {
        set path $file_of($label,$side)
        if {[catch {open $path} handle]} {
            puts "FAIL: $path cannot be read"
            exit 1
        }
        set lines [split [string trim [read $handle]] \n]
        close $handle
        set count 0
        foreach line $lines {
            if {[string index $line 0] eq "#"} {
                regexp {^# point [^:]+: (.*)$} $line -> described($label)
                continue
            }
            if {[llength $line] != 4} {
                puts "FAIL: $path: unread line '$line'"
                exit 1
            }
            lassign $line port figure edge value
            if {$figure eq "clock"} {
                set port_clock($side,$port) $value
                continue
            }
            if {($figure ni {late early setup hold tran_late tran_early} && ![string match bound_* $figure])
                    || $edge ni {rise fall} || ($value ne "none" && ![string is double -strict $value])} {
                puts "FAIL: $path: unread line '$line'"
                exit 1
            }
            set value_of($side,$port,$figure,$edge) $value
            if {$side eq "block"} {
                lappend rows [list $port $figure $edge]
            }
            incr count
        }
        if {$count == 0} {
            puts "FAIL: $path holds no figures"
            exit 1
        }
    }
}

proc figure_name {figure} {
    if {[regexp {^bound_(.*)$} $figure -> clock]} {
        return "bound at $clock"
    }
    return [dict get {late "clock to output, late" early "clock to output, early" setup setup hold hold
        tran_late "output transition, late" tran_early "output transition, early"} $figure]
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


# The most better and the most worse of a set, each with where it is
proc extremes_add {extremes better where} {
    if {$extremes eq ""} {
        return [list $better $where $better $where]
    }
    lassign $extremes most most_where least least_where
    if {$better > $most} {
        set most $better
        set most_where $where
    }
    if {$better < $least} {
        set least $better
        set least_where $where
    }
    return [list $most $most_where $least $least_where]
}

set output {}
set details {}
foreach corner $corners {
    set groups {}
    set port_extremes {}
    set compared 0
    foreach point $points {
        if {[lindex $point 0] ne $corner} {
            continue
        }
        set name [lindex $point 1]
        set label [string trim "$corner $name"]
        read_point $label

        # Every figure of the model side must stand against one of the block.
        foreach key [array names value_of model,*] {
            lassign [split $key ,] - port figure edge
            if {![info exists value_of(block,$port,$figure,$edge)]} {
                failure "$label $port [figure_name $figure] $edge: the model has a figure and the block has none"
            }
        }

        set beyond {}
        foreach row $rows {
            lassign $row port figure edge
            if {$figure eq "tran_late" && [string is double -strict $value_of(block,$port,$figure,$edge)]
                    && $value_of(block,$port,$figure,$edge) >= $views_max_transition} {
                dict set beyond $port 1
            }
        }
        foreach row $rows {
            lassign $row port figure edge
            if {[dict exists $beyond $port]} {
                incr skipped($corner)
                continue
            }
            set block $value_of(block,$port,$figure,$edge)
            set key model,$port,$figure,$edge
            set model [expr {[info exists value_of($key)] ? $value_of($key) : "missing"}]
            set text "[figure_name $figure] $edge"
            if {$model eq "missing" || ![info exists port_clock(block,$port)]} {
                failure "$label $port $text: a figure is missing"
                continue
            }
            set clock $port_clock(block,$port)
            if {[regexp {^bound_(.*)$} $figure -> clock]} {
                set clock "$clock, bound"
            }
            set group [list [group_of $port] $clock]
            if {![dict exists $groups $group]} {
                dict set groups $group [dict create ports {} setup {} hold {} slew {}]
            }
            if {$port ni [dict get $groups $group ports]} {
                dict with groups $group {lappend ports $port}
            }
            if {$block eq "none" && $model eq "none"} {
                continue
            }
            if {$block eq "none" || $model eq "none"} {
                failure "$label $port $text: block [cell $block], model [cell $model]"
                continue
            }
            incr compared
            set difference [expr {$model - $block}]
            set better [expr {$figure in {early tran_early} ? $difference : -$difference}]
            if {$better > $better_bound} {
                failure "$label $port $text: model [cell $model] ps, block [cell $block] ps,\
                    model better by [format %.1f $better] ps, over $better_bound ps"
            } elseif {-$better > $worse_bound} {
                failure "$label $port $text: model [cell $model] ps, block [cell $block] ps,\
                    model worse by [format %.1f [expr {-$better}]] ps, over $worse_bound ps"
            }
            set where [expr {$name eq "" ? "" : " at point $name"}]
            set check [expr {$figure in {early hold} ? "hold" : ($figure in {tran_late tran_early} ? "slew" : "setup")}]
            dict set groups $group $check [extremes_add [dict get $groups $group $check] $better "$port$where"]
            set port_key [list $port $figure $edge]
            set previous [expr {[dict exists $port_extremes $port_key] ? [dict get $port_extremes $port_key] : ""}]
            dict set port_extremes $port_key [extremes_add $previous $better $where]
        }
    }

    set widths {16 20 5 8 8 8 8 8 8}
    set format "%-16s %-20s %5s %8s %8s %8s %8s %8s %8s"
    if {![info exists skipped($corner)]} {
        set skipped($corner) 0
    }
    lappend output "$corner corner: model against block per port group over [llength [lsearch -all -index 0 $points $corner]]\
        points and $compared figures (ps, the most better and the most worse); $skipped($corner) figures of outputs\
        beyond their range (the block's late output transition at $views_max_transition ps or more) not compared" "" \
        [format $format Group Clock Ports "Setup" "Setup" "Hold" "Hold" "Slew" "Slew"] \
        [format $format "" "" "" better worse better worse better worse] [rule $widths]
    set places {}
    dict for {group entry} $groups {
        lassign $group base clock
        set cells {}
        foreach check {setup hold slew} {
            set extremes [dict get $entry $check]
            if {$extremes eq ""} {
                lappend cells "-" "-"
            } else {
                lassign $extremes most most_where least least_where
                lappend cells [format %.2f [expr {$most > 0 ? $most : 0.0}]] \
                    [format %.2f [expr {$least < 0 ? -$least : 0.0}]]
                if {$check ne "slew"} {
                    lappend places "$base at $clock, $check: most better at $most_where, most worse at $least_where"
                }
            }
        }
        if {[lindex $cells 0] eq "-" && [lindex $cells 2] eq "-"} {
            continue
        }
        lappend output [format $format $base $clock [llength [dict get $entry ports]] {*}$cells]
    }
    lappend output [rule $widths] "" "Where (port and point):" {*}[lmap place $places {string cat "  " $place}] ""

    set widths {20 24 4 8 10 8 10}
    set format "%-20s %-24s %-4s %8s %-10s %8s %-10s"
    lappend details "$corner corner, every port and edge over all points (the most that the model is better and\
        worse than the block, ps, and at which point)" "" [format $format Port Figure Edge Better Point Worse Point] \
        [rule $widths]
    dict for {port_key extremes} $port_extremes {
        lassign $port_key port figure edge
        lassign $extremes most most_where least least_where
        set cells {}
        foreach value [list $most [expr {-$least}]] where [list $most_where $least_where] {
            if {$value > 0} {
                lappend cells [format %.2f $value] [expr {$where eq "" ? "-" : [lindex $where end]}]
            } else {
                lappend cells 0.00 -
            }
        }
        lappend details [format $format $port [figure_name $figure] $edge {*}$cells]
    }
    lappend details [rule $widths] ""
}

set conditions {}
foreach point $points {
    set label [string trim [join $point " "]]
    if {[info exists described($label)]} {
        lappend conditions "  $label: $described($label)"
    }
}
if {[llength $conditions]} {
    lappend details "Points" "" {*}$conditions ""
}

set output [lmap line $output {string trimright $line}]
set details [lmap line $details {string trimright $line}]
set handle [open $table w]
puts $handle [join [concat $output $details] \n]
close $handle
puts [join $output \n]
puts "views_compare_table: every port's figures in $table"
if {$failures > 0} {
    if {$printed > 60} {
        puts "views_compare_table: [expr {$printed - 60}] more failures not shown"
    }
    puts "views_compare_table: $failures figures outside the bounds (better by $better_bound ps, worse by\
        $worse_bound ps) or missing"
    exit 1
}
puts "views_compare_table: PASS, every clock-to-output, output transition, setup, hold and bound figure at most\
    $better_bound ps better and $worse_bound ps worse than the block's"
