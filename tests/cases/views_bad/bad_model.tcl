# Bad inputs for make views-compare-bad: a copy of a late model with one fault
# Usage: tclsh tests/cases/views_bad/bad_model.tcl point|slope MODEL WRITTEN COPY
#
# MODEL is a late model of make views, WRITTEN the model that
# write_timing_model wrote at the same corner.
#   point  the setup table of chain_return[0], rise, 15 ps lower at point d3_c3
#          only (row 3, column 3): one point of one slew-indexed table made
#          optimistic, by more than the model's margin over the block there
#   slope  every output's cell_rise and cell_fall tables with the written
#          model's slope over the load, through the model's own figure at
#          4 fF in each row, as release 1.2 moved the written tables

if {[llength $argv] != 4 || [lindex $argv 0] ni {point slope}} {
    puts "bad_model: usage: tclsh bad_model.tcl point|slope MODEL WRITTEN COPY"
    exit 1
}
lassign $argv mode model written copy

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

proc numbers {text} {
    return [lmap value [split $text ,] {expr {double([string trim $value])}}]
}

# Straight line through a table's points at X, or beyond its ends
proc interpolate {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set k 0} {$k < $last && $x > [lindex $index $k+1]} {incr k} {}
    lassign [lrange $index $k $k+1] x0 x1
    lassign [lrange $values $k $k+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set lines [read_lines $model]
set changed 0

if {$mode eq "point"} {
    set pin ""
    set type ""
    set table ""
    set index 0
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
        } elseif {[regexp {^        (\w+)\(\w+\) \{$} $line -> table]} {
        } elseif {$pin eq "chain_return\[0\]" && $type eq "setup_rising" && $table eq "rise_constraint"
                  && [regexp {^(\s*values\()(.*)(\);)$} $line -> head rows tail]} {
            set rows [regexp -all -inline {"[^"]*"} $rows]
            set row [numbers [string trim [lindex $rows 3] \"]]
            lset row 3 [expr {[lindex $row 3] - 15.0}]
            lset rows 3 "\"[join [lmap value $row {format %.5f $value}] {, }]\""
            lset lines $index "$head[join $rows {, }]$tail"
            incr changed
            break
        }
        incr index
    }
} else {
    # The written model's clock-to-output tables, by pin and table
    set pin ""
    set table ""
    foreach line [read_lines $written] {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        } elseif {[regexp {^        (cell_rise|cell_fall)\(template_\d+\) \{$} $line -> table]} {
        } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> index]} {
            set written_index($pin,$table) [numbers $index]
        } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"\);$} $line -> values]} {
            set written_values($pin,$table) [numbers $values]
            set table ""
        }
    }
    set pin ""
    set table ""
    set loads {}
    set index 0
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        } elseif {[regexp {^        (\w+)\(scalar\) \{$} $line]} {
            # A clock pin's insertion delay is a scalar, with no load to follow
            set table ""
        } elseif {[regexp {^        (\w+)\(\w+\) \{$} $line -> table]} {
        } elseif {$table in {cell_rise cell_fall} && [regexp {^\s*index_2\("([^"]*)"\);$} $line -> text]} {
            set loads [numbers $text]
        } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*values\()(.*)(\);)$} $line -> head rows tail]} {
            if {![info exists written_values($pin,$table)]} {
                puts "bad_model: $written has no $table table for $pin"
                exit 1
            }
            set new_rows {}
            foreach row [regexp -all -inline {"[^"]*"} $rows] {
                set row [numbers [string trim $row \"]]
                set through [expr {[interpolate $loads $row 4.0]
                                   - [interpolate $written_index($pin,$table) $written_values($pin,$table) 4.0]}]
                set row [lmap load $loads {
                    format %.5f [expr {[interpolate $written_index($pin,$table) $written_values($pin,$table) $load] + $through}]
                }]
                lappend new_rows "\"[join $row {, }]\""
            }
            lset lines $index "$head[join $new_rows {, }]$tail"
            incr changed
        }
        incr index
    }
}

if {$changed == 0} {
    puts "bad_model: nothing to change in $model"
    exit 1
}
set handle [open $copy w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "bad_model: $mode, $changed tables changed in $copy"
