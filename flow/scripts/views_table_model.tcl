# Late and early timing models of one corner, with the block's derated figures at every table point
# Usage: tclsh flow/scripts/views_table_model.tcl CORNER MODEL POINTS LATE EARLY [MARGIN_FIGURES]
#
# MODEL is the model that write_timing_model wrote. POINTS is the folder of
# the routed block's derated figures at the table points of views_range.tcl
# (views_compare.tcl, side block, points "table"): block_CORNER_dI_cJ.txt,
# with transition I on every data and reset input and load I on every
# output, and transition J on both clock pins. The step keeps MODEL's pins,
# groups and capacitances, and writes each table of a clock-to-output,
# setup or hold group anew from those figures, indexed by the clock pin's
# transition and the output's load or the input's transition:
#   rising_edge   cell_rise, cell_fall        late figure in LATE, early figure in EARLY
#                 rise_transition, fall_transition
#                                             late transition in LATE, early in EARLY
#   setup_rising  rise_constraint, fall_constraint
#                                             setup at the port's clock, or for a
#                                             bounded input (a reset) its figure
#                                             against the bound at the group's clock
#   hold_rising   rise_constraint, fall_constraint
#                                             hold
# Every input pin, the clocks included, gets the range's max_transition,
# every output a capacitance of 0, since the tile's load is the table's
# index and the block's figures hold its own wire to the pin, and a
# max_capacitance: the load at which the block's late
# output transition reaches that limit at any clock transition, at most the
# last load point. The clock-tree groups of the clock pins stay as written.
#
# MARGIN_FIGURES, where given, is the folder of the figures of models made
# by this step without it, timed as the tile reads them at the points of
# views_margin_points (model_CORNER_NAME.txt): the SDC's own point
# (BUFx2_ASAP7_75t_R on every input, the clocks included, and 4 fF), and
# the same with INVx1_ASAP7_75t_R on every data and reset input; the
# block's figures at those points are POINTS/block_CORNER_NAME.txt. The
# models' pins are lumped capacitances, so the tile's driver is slower into
# them than into the block's wire, and the models come out later at their
# pins than the block. Where a figure at either point is better in the
# model than in the block, every table of that port, figure and edge gets
# the larger difference as a margin: a late clock-to-output, setup, hold or
# bound table is raised by it, an early clock-to-output table lowered.
# Transition tables get none.
#
# Any other timing group, a missing or unread figure, and a figure of the
# block that no table takes fail the step, and nothing is written.

source [file join [file dirname [info script]] views_range.tcl]

if {[llength $argv] ni {5 6}} {
    puts "FAIL: usage: tclsh views_table_model.tcl CORNER MODEL POINTS LATE EARLY \[MARGIN_FIGURES\]"
    exit 1
}
lassign $argv corner source folder late_path early_path sdc_figures

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc read_lines {path} {
    if {[catch {open $path} handle]} {
        fail "$path cannot be read"
    }
    fconfigure $handle -translation lf -encoding iso8859-1
    set text [read $handle]
    close $handle
    return [split $text \n]
}

# Figures of a file: PORT clock sdc CLOCK, or PORT FIGURE EDGE VALUE; calls
# BODY with port, figure, edge and value set for each figure
proc read_figures {path body} {
    set figures 0
    foreach line [read_lines $path] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 4} {
            fail "$path: unread line '$line'"
        }
        lassign $line port figure edge value
        if {$figure eq "clock"} {
            continue
        }
        if {$edge ni {rise fall} || ($value ne "none" && ![string is double -strict $value])} {
            fail "$path: unread line '$line'"
        }
        uplevel 1 [list lassign [list $port $figure $edge $value] port figure edge value]
        uplevel 1 $body
        incr figures
    }
    if {$figures == 0} {
        fail "$path holds no figures"
    }
}

# Block figures at every table point
set count [llength $views_transition_index]
set load_count [llength $views_load_index]
set margin_names [lmap point [views_margin_points] {lindex $point 0}]
foreach point [views_table_points] {
    lassign $point name
    if {$name in $margin_names} {
        continue
    }
    if {![regexp {^d(\d+)_c(\d+)$} $name -> i j]} {
        fail "table point $name is not named dI_cJ"
    }
    set path $folder/block_${corner}_$name.txt
    read_figures $path {
        if {$value ne "none"} {
            set value_of($port,$figure,$edge,$i,$j) $value
            set used($port,$figure,$edge) 0
        }
    }
}

# Margins from the points of the margins
set margins 0
if {$sdc_figures ne ""} {
    foreach name $margin_names {
        array unset sdc_block
        array unset sdc_model
        read_figures $folder/block_${corner}_$name.txt {
            set sdc_block($port,$figure,$edge) $value
        }
        read_figures $sdc_figures/model_${corner}_$name.txt {
            set sdc_model($port,$figure,$edge) $value
        }
        foreach key [array names sdc_block] {
            lassign [split $key ,] port figure edge
            if {![info exists sdc_model($key)]} {
                fail "$sdc_figures/model_${corner}_$name.txt has no $port $figure $edge"
            }
            if {$sdc_block($key) eq "none" || $sdc_model($key) eq "none" || $figure in {tran_late tran_early}} {
                continue
            }
            set difference [expr {$sdc_model($key) - $sdc_block($key)}]
            set better [expr {$figure eq "early" ? $difference : -$difference}]
            if {$better > 0 && (![info exists margin($key)] || $better > $margin($key))} {
                set margin($key) $better
            }
        }
    }
    foreach key [array names margin] {
        lassign [split $key ,] port figure edge
        incr margins
        set group "[regsub {\[\d+\]$} $port {}] $figure"
        if {![info exists group_margin($group)] || $margin($key) > $group_margin($group)} {
            set group_margin($group) $margin($key)
        }
    }
}


# Table of one figure: a row for each clock transition, a column for each
# output load or data transition
proc table_values {pin figure edge columns} {
    global value_of count used margin
    set shift 0.0
    if {[info exists margin($pin,$figure,$edge)]} {
        set shift [expr {$figure eq "early" ? -$margin($pin,$figure,$edge) : $margin($pin,$figure,$edge)}]
    }
    set rows {}
    for {set j 0} {$j < $count} {incr j} {
        set row {}
        for {set i 0} {$i < $columns} {incr i} {
            if {![info exists value_of($pin,$figure,$edge,$i,$j)]} {
                fail "$pin $figure $edge has no block figure at point d${i}_c$j"
            }
            lappend row [format %.5f [expr {$value_of($pin,$figure,$edge,$i,$j) + $shift}]]
        }
        lappend rows "\"[join $row {, }]\""
    }
    set used($pin,$figure,$edge) 1
    return [join $rows {, }]
}

# The figure that a table stands for, or "" for a table that stays
proc table_figure {pin timing_type related table model} {
    global value_of
    switch -- $timing_type {
        rising_edge {
            set edge [dict get {cell_rise rise cell_fall fall rise_transition rise fall_transition fall} $table]
            set kind [expr {[string match cell_* $table] ? "" : "tran_"}]
            return [list delay $kind$model $edge]
        }
        setup_rising - hold_rising {
            set edge [dict get {rise_constraint rise fall_constraint fall} $table]
            if {$timing_type eq "hold_rising"} {
                set figure hold
            } elseif {[info exists value_of($pin,bound_$related,rise,0,0)] || [info exists value_of($pin,bound_$related,fall,0,0)]} {
                set figure bound_$related
            } else {
                set figure setup
            }
            return [list check $figure $edge]
        }
        max_clock_tree_path - min_clock_tree_path {
            return ""
        }
    }
    fail "$pin: timing type $timing_type is not handled"
}

# max_capacitance of an output: the smallest load, at any clock transition,
# at which the larger of its late rise and fall transitions reaches the
# limit, by straight lines between the load points
proc max_capacitance {pin} {
    global value_of count load_count views_load_index views_max_transition
    set limit [lindex $views_load_index end]
    for {set j 0} {$j < $count} {incr j} {
        set previous ""
        for {set i 0} {$i < $load_count} {incr i} {
            foreach edge {rise fall} {
                if {![info exists value_of($pin,tran_late,$edge,$i,$j)]} {
                    fail "$pin tran_late $edge has no block figure at point d${i}_c$j"
                }
            }
            set slew [expr {max($value_of($pin,tran_late,rise,$i,$j), $value_of($pin,tran_late,fall,$i,$j))}]
            set load [lindex $views_load_index $i]
            if {$slew >= $views_max_transition} {
                if {$previous eq ""} {
                    fail "$pin: the block's output transition is $slew ps at the first load point"
                }
                lassign $previous load_before slew_before
                set crossing [expr {$load_before + ($load - $load_before) * ($views_max_transition - $slew_before)
                                    / ($slew - $slew_before)}]
                set limit [expr {min($limit, $crossing)}]
                break
            }
            set previous [list $load $slew]
        }
    }
    return [format %.4f $limit]
}

set lines [read_lines $source]
if {![regexp {^/\* .* \*/$} [lindex $lines 0]] || ![string match "library (*" [lindex $lines 1]]} {
    fail "$source does not start with a header line and its library group"
}
set transitions [join $views_transition_index {, }]
set loads [join $views_load_index {, }]
set templates [list \
    "  lu_table_template(lbist_delay) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"$transitions\");" \
    "    index_2(\"$loads\");" \
    "  \}" \
    "  lu_table_template(lbist_check) \{" \
    "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" \
    "    index_1(\"$transitions\");" \
    "    index_2(\"$transitions\");" \
    "  \}"]

foreach model {late early} {
    set output [list "/* Generated by make views (flow/scripts/views.tcl, then views_table_model.tcl) from the routed\
database, $corner corner, $model: every clock-to-output, output transition, setup and hold table holds the block's own\
derated figures at the points of flow/scripts/views_range.tcl */"]
    set pin ""
    set direction ""
    set timing_type ""
    set related ""
    set skipping 0
    set templates_written 0
    set number 1
    set tables 0
    foreach line [lrange $lines 1 end] {
        incr number
        if {$skipping} {
            # The lines of a table that is written anew
            if {[regexp {^        \}$} $line]} {
                set skipping 0
            }
            continue
        }
        if {$number == 2} {
            if {![regsub {^library \((\w+)\) \{$} $line "library (\\1_$model) \{" line]} {
                fail "$source line $number: library group not read"
            }
        } elseif {!$templates_written && [regexp {^  (type|cell) \(} $line]} {
            lappend output {*}$templates
            set templates_written 1
        } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
            set direction ""
            set timing_type ""
            set related ""
        } elseif {[regexp {^    bus\("[^"]+"\) \{$} $line]} {
            # A bus's own attributes stand before its pins.
            set pin ""
        } elseif {$pin ne "" && [regexp {^      direction : (input|output);$} $line -> direction]} {
            lappend output $line
            if {$direction eq "input"} {
                lappend output "      max_transition : $views_max_transition;"
            } else {
                lappend output "      max_capacitance : [max_capacitance $pin];"
            }
            continue
        } elseif {$pin ne "" && $direction eq "output" && [regexp {^      capacitance : [0-9.]+;$} $line]} {
            # OpenSTA adds an output pin's capacitance to the tile's load,
            # and the block's figures already hold its own wire to the pin.
            set line "      capacitance : 0.0000;"
        } elseif {[regexp {^      timing\(\) \{$} $line]} {
            set timing_type ""
            set related ""
        } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
        } elseif {[regexp {^        timing_type : (\w+);$} $line -> timing_type]} {
        } elseif {[regexp {^        (\w+)\((template_\d+|scalar)\) \{$} $line -> table]} {
            if {$pin eq "" || $timing_type eq ""} {
                fail "$source line $number: a table outside a pin's timing group"
            }
            set target [table_figure $pin $timing_type $related $table $model]
            if {$target ne ""} {
                lassign $target kind figure edge
                lappend output "        $table\(lbist_$kind\) \{" \
                    "          index_1(\"$transitions\");" \
                    "          index_2(\"[expr {$kind eq "delay" ? $loads : $transitions}]\");" \
                    "          values([table_values $pin $figure $edge [expr {$kind eq "delay" ? $load_count : $count}]]);" \
                    "        \}"
                set skipping 1
                incr tables
                continue
            }
        } elseif {[regexp {^          (index_\d|values)\(} $line] && $timing_type ni {max_clock_tree_path min_clock_tree_path}} {
            fail "$source line $number: a table line outside a table header"
        }
        lappend output $line
    }
    if {!$templates_written || $skipping} {
        fail "$source: no type or cell group, or a table that does not close"
    }
    set written($model) $output
    set written_tables($model) $tables
}

# Every figure of the block must have gone into a table of one model.
foreach key [array names used] {
    if {!$used($key)} {
        fail "[join [split $key ,] { }]: the block times it, and $source has no table for it"
    }
}

# Both models are written only when both are complete.
foreach model {late early} path [list $late_path $early_path] {
    set handle [open $path w]
    fconfigure $handle -translation lf -encoding iso8859-1
    puts -nonewline $handle [join $written($model) \n]
    close $handle
}
puts "views_table_model: $corner, $written_tables(late) tables of $count clock transitions by $load_count loads or\
    $count data transitions in $late_path,\
    $written_tables(early) in $early_path"
if {$sdc_figures ne ""} {
    puts "views_table_model: $corner, margins from the points [join $margin_names { and }] on $margins figures, the\
        largest per port group and figure (ps):"
    foreach group [lsort [array names group_margin]] {
        puts [format "  %-28s %6.2f" $group $group_margin($group)]
    }
}
