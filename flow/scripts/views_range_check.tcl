# Check that a timing model carries the range of views_range.tcl
# Usage: tclsh flow/scripts/views_range_check.tcl MODEL
#
# Every input pin, the clocks included, must have the range's
# max_transition, and every output pin a max_capacitance above the first
# load point and at most the last. The templates lbist_delay and
# lbist_check must have the range's points, and every clock-to-output,
# output transition, setup and hold table must use one of them. A model
# with no pin fails too.

source [file join [file dirname [info script]] views_range.tcl]

if {[llength $argv] != 1} {
    puts "FAIL: usage: tclsh views_range_check.tcl MODEL"
    exit 1
}
set model [lindex $argv 0]
if {[catch {open $model} handle]} {
    puts "FAIL: $model cannot be read"
    exit 1
}
set lines [split [read $handle] \n]
close $handle

set failures 0
proc failure {message} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "FAIL: $message"
    }
}

# Pins: name, direction, max_transition, max_capacitance
set pins {}
set pin ""
set template ""
set timing_type ""
set number 0
set transitions [join $views_transition_index {, }]
set loads [join $views_load_index {, }]
foreach line $lines {
    incr number
    if {[regexp {^  lu_table_template\((\w+)\) \{$} $line -> template]} {
        continue
    }
    if {$template ne "" && [regexp {^    (index_\d)\("([^"]*)"\);$} $line -> index values]} {
        set template_index($template,$index) $values
        continue
    }
    if {[regexp {^  \}$} $line]} {
        set template ""
        continue
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        lappend pins $pin
        set direction($pin) ""
        continue
    }
    if {[regexp {^    bus\("[^"]+"\) \{$} $line]} {
        # A bus's own attributes stand before its pins.
        set pin ""
        continue
    }
    if {$pin eq ""} {
        continue
    }
    if {[regexp {^      direction : (\w+);$} $line -> value]} {
        set direction($pin) $value
    } elseif {[regexp {^      max_transition : (\S+);$} $line -> value]} {
        set max_transition($pin) $value
    } elseif {[regexp {^      max_capacitance : (\S+);$} $line -> value]} {
        set max_capacitance($pin) $value
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> timing_type]} {
    } elseif {[regexp {^        (cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\) \{$} \
                   $line -> table used]} {
        set wanted [expr {[string match *_constraint $table] ? "lbist_check" : "lbist_delay"}]
        if {$timing_type ni {max_clock_tree_path min_clock_tree_path} && $used ne $wanted} {
            failure "$model line $number: $pin $table uses $used, not $wanted"
        }
    }
}

foreach {template index values} [list lbist_delay index_1 $transitions lbist_delay index_2 $loads \
                                      lbist_check index_1 $transitions lbist_check index_2 $transitions] {
    if {![info exists template_index($template,$index)]} {
        failure "$model has no $index in template $template"
    } elseif {[lmap value [split $template_index($template,$index) ,] {expr {double($value)}}]
              ne [lmap value [split $values ,] {expr {double($value)}}]} {
        failure "$model template $template $index is '$template_index($template,$index)', the range's is '$values'"
    }
}

if {[llength $pins] == 0} {
    failure "$model has no pin"
}
set inputs 0
set outputs 0
foreach pin $pins {
    switch -- $direction($pin) {
        input {
            incr inputs
            if {![info exists max_transition($pin)]} {
                failure "$model: input $pin has no max_transition"
            } elseif {![string is double -strict $max_transition($pin)] || $max_transition($pin) != $views_max_transition} {
                failure "$model: input $pin has max_transition $max_transition($pin), the range's is $views_max_transition"
            }
        }
        output {
            incr outputs
            if {![info exists max_capacitance($pin)]} {
                failure "$model: output $pin has no max_capacitance"
            } elseif {![string is double -strict $max_capacitance($pin)]
                      || $max_capacitance($pin) <= [lindex $views_load_index 0]
                      || $max_capacitance($pin) > [lindex $views_load_index end]} {
                failure "$model: output $pin has max_capacitance $max_capacitance($pin), outside the load points"
            }
        }
        default {
            failure "$model: pin $pin has direction '$direction($pin)'"
        }
    }
}
if {$failures > 0} {
    puts "views_range_check: $failures failures in $model"
    exit 1
}
puts "views_range_check: PASS, $model: $inputs inputs with max_transition $views_max_transition ps,\
    $outputs outputs with max_capacitance, every table on the range's points"
