# Range over which the timing models hold, and the points at which they are made and checked
# Sourced by views_compare.tcl (sta), views_table_model.tcl and views_range_check.tcl (tclsh).
#
# The reasons for each figure are in the integration notes, section "Range
# of the timing models".
#
# Transition at every input pin, the clocks included (ps). The first point
# lies under the fastest transition that any buffer or inverter of the kit
# gives at the first point of its own tables at FF (3.9 ps, INVx3,
# flow/scripts/views_fastest_transition.py); the last is the slew limit of
# 320 ps that the specification names.
set views_transition_index {2.5 5 10 20 40 60 80 120 160 240 320}
set views_max_transition 320

# Load on every output pin (fF), from the smallest point of the written
# model's tables. Each output's max_capacitance is the load at which the
# block's own output transition reaches the slew limit at that corner, at
# most the last point.
set views_load_index {1.44 2.88 5.76 11.52 17.28 23.04 28.8 34.56 40.32 46.08 51.84 57.6 63.36 69.12 74.88 80.64 86.4 92.16}

# The points of both indexes are denser where the figures bend most. With
# the kit's own doubling steps, a point halfway between 40 and 80 ps of
# input transition, 80 and 160 ps of clock transition or 23.04 and
# 46.08 fF of load was up to 3.0 ps better in the model than in the block,
# and with 11.52 fF steps above 23.04 fF an output near its max_capacitance
# still was up to 6.8 ps at FF (run record "Hand-off views and the model
# against the block", section "Models that hold over a range").

# Table points: point dI_cJ sets transition min(I, last) of the
# transition index on every data and reset input, load min(I, last) of the
# load index on every output, and the J-th transition on both clock pins.
# Each is a list {name data clock load}.
proc views_table_axis {} {
    global views_transition_index views_load_index
    set axis {}
    set count [expr {max([llength $views_transition_index], [llength $views_load_index])}]
    for {set i 0} {$i < $count} {incr i} {
        lappend axis [list $i [lindex $views_transition_index [expr {min($i, [llength $views_transition_index] - 1)}]] \
            [lindex $views_load_index [expr {min($i, [llength $views_load_index] - 1)}]]]
    }
    return $axis
}

# The SDC's own point and the same with INVx1_ASAP7_75t_R on every data and
# reset input, from which the models' margins come; the block is timed at
# both with the table points.
proc views_margin_points {} {
    return [list [list sdc BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R 4] \
                 [list inv_4ff INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R 4]]
}

proc views_table_points {} {
    global views_transition_index
    set points {}
    foreach data [views_table_axis] {
        lassign $data i transition load
        for {set j 0} {$j < [llength $views_transition_index]} {incr j} {
            lappend points [list d${i}_c$j $transition [lindex $views_transition_index $j] $load]
        }
    }
    return [concat $points [views_margin_points]]
}

# Points of the check: every table point, the point halfway between each
# pair of neighbouring points on each axis and in both (dIh is halfway from
# I to I+1), the two points of the margins, and the SDC's own driving cells
# with 16 fF on every output, with and without INVx1_ASAP7_75t_R on every
# data and reset input (the clocks kept on the SDC's BUFx2_ASAP7_75t_R).
proc views_compare_points {} {
    global views_transition_index
    set axis {}
    set table [views_table_axis]
    foreach point $table next [lrange $table 1 end] {
        lappend axis $point
        if {$next ne ""} {
            lassign $point i transition load
            lassign $next - next_transition next_load
            lappend axis [list ${i}h [expr {($transition + $next_transition) / 2.0}] [expr {($load + $next_load) / 2.0}]]
        }
    }
    set clock_axis {}
    set count [llength $views_transition_index]
    for {set j 0} {$j < $count} {incr j} {
        lappend clock_axis [list $j [lindex $views_transition_index $j]]
        if {$j + 1 < $count} {
            lappend clock_axis [list ${j}h [expr {([lindex $views_transition_index $j] + [lindex $views_transition_index $j+1]) / 2.0}]]
        }
    }
    set points {}
    foreach data $axis {
        lassign $data i transition load
        foreach clock $clock_axis {
            lassign $clock j clock_transition
            lappend points [list d${i}_c$j $transition $clock_transition $load]
        }
    }
    set buffer BUFx2_ASAP7_75t_R
    set inverter INVx1_ASAP7_75t_R
    return [concat $points [views_margin_points] [list [list buf_16ff $buffer $buffer 16] [list inv_16ff $inverter $buffer 16]]]
}
