# Port timing of the routed block or of its timing models at one corner, point by point
# Usage: sta -no_init -no_splash -exit flow/scripts/views_compare.tcl, with COMPARE_SIDE, COMPARE_CORNER,
# COMPARE_POINTS, COMPARE_DIR, VIEWS_DIR, PLATFORM_DIR, and on the tile side COMPARE_LATE and COMPARE_EARLY
#
# COMPARE_SIDE is one of
#   block  the routed block (netlist, SPEF, the written func SDC with its derates)
#   tile   the late and early models of the corner (COMPARE_LATE, COMPARE_EARLY),
#          the late model with read_liberty -max, the early one with -min, as
#          the integration notes tell the tile to read them
# On the tile side the SDC's derates stand for the tile's own on every cell
# and net, and the block's instance gets a derate of 1.0, as the integration
# notes tell the tile.
#
# COMPARE_POINTS is "table" (the points at which the models are made, with
# the points of the margins), "margin" (those two alone) or "compare" (the
# points of make views-compare), as views_range.tcl lists them. At each point every data and reset input gets the point's
# transition or driving cell, both clock pins theirs, and every output the
# point's load; the figures of every port and edge go to
# COMPARE_DIR/block_CORNER_POINT.txt (side block) or model_CORNER_POINT.txt
# (side tile). COMPARE_PART, K/N, takes only the points whose load is the
# K-th of every N distinct loads (counting from 0), so that N sessions can
# share the points.
source flow/scripts/views_libraries.tcl
source flow/scripts/views_range.tcl
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set netlist $views/lbist_ctrl.v
set sdc $views/lbist_ctrl_func.sdc
set folder $::env(COMPARE_DIR)
switch -- $::env(COMPARE_POINTS) {
    table {set points [views_table_points]}
    compare {set points [views_compare_points]}
    margin {set points [views_margin_points]}
    default {
        puts "FAIL: COMPARE_POINTS is $::env(COMPARE_POINTS), not table, compare or margin"
        exit 1
    }
}
set part [expr {[info exists ::env(COMPARE_PART)] ? $::env(COMPARE_PART) : "0/1"}]
if {![regexp {^(\d+)/(\d+)$} $part -> part_index part_count] || $part_index >= $part_count} {
    puts "FAIL: COMPARE_PART is $part, not K/N with K under N"
    exit 1
}
set loads [lsort -real -unique [lmap point $points {lindex $point 3}]]
set points [lmap point $points {
    expr {[lsearch -exact -real $loads [lindex $point 3]] % $part_count == $part_index ? $point : [continue]}
}]
set work $folder/work/${side}_${corner}_$part_index
file mkdir $folder $work

foreach path [list $netlist $sdc] {
    if {![file readable $path]} {
        puts "FAIL: $path cannot be read"
        exit 1
    }
}

# Port declarations of the final netlist
set handle [open $netlist]
set declarations {}
set inside 0
while {[gets $handle line] >= 0} {
    if {[regexp {^module lbist_ctrl\M} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {$inside && [regexp {^endmodule} $line]} {
        break
    }
}
close $handle

# Written constraints, one command a line
set handle [open $sdc]
set commands {}
set pending ""
foreach line [split [read $handle] \n] {
    if {[string index $line end] eq "\\"} {
        append pending [string range $line 0 end-1] " "
        continue
    }
    append pending $line
    if {[string trim $pending] ne "" && [string index [string trim $pending] 0] ne "#"} {
        lappend commands [string trim $pending]
    }
    set pending ""
}
close $handle

# Every port is compared at the clock of its budget in the written SDC, but
# for the clock ports and the ports held by case analysis.
set exempt {}
set clock_ports {}
foreach command $commands {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $command -> - clock port]} {
        set port_clock($port) $clock
    } elseif {[regexp {^(create_clock|set_case_analysis) .*\[get_ports \{(\S+)\}\]$} $command -> kind port]} {
        lappend exempt $port
        if {$kind eq "create_clock"} {
            lappend clock_ports $port
        }
    }
}
set compared {}
foreach declaration $declarations {
    lassign $declaration direction range name
    set bits $name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        set bits {}
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend bits $name\[$bit\]
        }
    }
    foreach port $bits {
        if {[info exists port_clock($port)]} {
            lappend compared $port
        } elseif {$port ni $exempt} {
            puts "FAIL: $sdc gives $port no clock"
            exit 1
        }
    }
}

# Inputs bounded by a maximum delay without clock latency (the resets) are
# held to that bound at every clock, as the tile must time them.
foreach command $commands {
    if {[regexp {^set_max_delay .*-ignore_clock_latency} $command] && ![regexp {get_pins|get_cells|-to|-through} $command]} {
        regexp {(\S+)$} $command -> bound
        foreach {- port} [regexp -all -inline {get_ports \{(\S+)\}} $command] {
            set port_bound($port) $bound
        }
    }
}

# Design
suppress_msg 1212
set libraries [views_corner_libraries $platform $corner $work/liberty]
if {$side eq "block"} {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $netlist
    link_design lbist_ctrl
} elseif {$side eq "tile"} {
    # The standard cells give the driving cells.
    foreach library $libraries {
        read_liberty $library
    }
    read_liberty -max $::env(COMPARE_LATE)
    read_liberty -min $::env(COMPARE_EARLY)
    set wrapper $work/tile.v
    set handle [open $wrapper w]
    puts $handle "module lbist_ctrl_tile ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $handle "  $direction $range $name;"
    }
    puts $handle "  lbist_ctrl u_block ([join [lmap declaration $declarations {
        set name [lindex $declaration 2]
        string cat .$name ($name)
    }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design lbist_ctrl_tile
} else {
    puts "FAIL: COMPARE_SIDE is $side, not block or tile"
    exit 1
}

# Constraints
# Each side reads the written SDC without its port delays, driving cells and
# loads, which each point sets. The models take the commands that name only
# ports, clocks and the whole design, the derates and the resets' bounds
# among them.
set kept $work/func.sdc
set handle [open $kept w]
foreach command $commands {
    set name [lindex [split $command] 0]
    if {$name in {current_design set_input_delay set_output_delay set_driving_cell set_load set_input_transition}} {
        continue
    }
    if {$side ne "block" && ([regexp {get_pins|get_cells|get_lib_cells|get_nets} $command] ||
                             $name in {set_max_transition set_max_fanout})} {
        continue
    }
    puts $handle $command
}
close $handle
read_sdc $kept
if {$side eq "tile"} {
    foreach type {-cell_delay -cell_check} {
        foreach edge {-early -late} {
            set_timing_derate $type $edge 1.0 [get_cells u_block]
        }
    }
}

# Port delays of 0 at the clock's edge, and no uncertainty, so that each
# figure is the port's own: the time after the clock edge at core_clk or
# fabric_clk for an output, and the setup or hold time for an input.
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
set data_inputs {}
set outputs {}
foreach port $compared {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $port_clock($port) [get_ports $port]
        lappend data_inputs $port
    } else {
        set_output_delay 0 -clock $port_clock($port) [get_ports $port]
        lappend outputs $port
    }
}
if {[llength $data_inputs] == 0 || [llength $outputs] == 0 || [llength $clock_ports] != 2} {
    puts "FAIL: [llength $data_inputs] inputs, [llength $outputs] outputs and [llength $clock_ports] clock pins found"
    exit 1
}

# A path found is read at once: the next search frees it.
proc worst_slack {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
    return [expr {$path eq "" ? "none" : [get_property $path slack]}]
}

# A slack of a port, or none where no path is timed
proc port_slack {port property} {
    set slack [get_property [get_ports $port] $property]
    if {![string is double -strict $slack]} {
        puts "FAIL: $port $property is '$slack'"
        exit 1
    }
    return [expr {abs($slack) > 1e20 ? "none" : $slack}]
}

# Every figure is taken for a rising and a falling edge at the port: the
# data edge at an input, the output's edge at an output. An input's setup
# and hold times come from its worst slacks, an output's late and early
# clock-to-output from its slacks against a required time at the clock's
# next edge and at its own edge, and its late and early transition from its
# slews. A bounded input's figure at a clock is the bound less its worst
# slack to that clock: the time before the bound ends at which the port
# must be stable.
proc measure {} {
    global compared port_clock port_bound
    set figures {}
    foreach port $compared {
        set clock [get_clocks $port_clock($port)]
        set period [get_property $clock period]
        foreach edge {rise fall} {
            if {[get_property [get_ports $port] direction] eq "input"} {
                if {[info exists port_bound($port)]} {
                    foreach target [all_clocks] {
                        set late [worst_slack -${edge}_from [get_ports $port] -to $target -path_delay max]
                        lappend figures $port bound_[get_name $target] $edge \
                            [expr {$late eq "none" ? "none" : $port_bound($port) - $late}]
                    }
                } else {
                    set late [port_slack $port slack_max_$edge]
                    lappend figures $port setup $edge [expr {$late eq "none" ? "none" : $period - $late}]
                }
                set early [port_slack $port slack_min_$edge]
                lappend figures $port hold $edge [expr {$early eq "none" ? "none" : -$early}]
            } else {
                set late [port_slack $port slack_max_$edge]
                lappend figures $port late $edge [expr {$late eq "none" ? "none" : $period - $late}]
                lappend figures $port early $edge [port_slack $port slack_min_$edge]
                lappend figures $port tran_late $edge [get_property [get_ports $port] slew_max_$edge]
                lappend figures $port tran_early $edge [get_property [get_ports $port] slew_min_$edge]
            }
        }
    }
    return $figures
}

# Points with transitions first: once a port has a driving cell, OpenSTA
# keeps it over a later transition. Within each kind the points go by load,
# and on the block side the SPEF is read again after each new load, since
# a load set after the SPEF leaves the output's net without its parasitics
# until the SPEF is read again.
set ordered {}
foreach kind {transition cell} {
    foreach point [lsort -real -index 3 $points] {
        lassign $point name data clock load
        if {([string is double -strict $data] && [string is double -strict $clock]) == ($kind eq "transition")} {
            lappend ordered $point
        }
    }
}
if {[llength $ordered] != [llength $points]} {
    puts "FAIL: a point with a transition on one kind of pin and a driving cell on the other"
    exit 1
}

# Every delay is found again after each new load (and SPEF), before any
# figure is read. read_spef leaves OpenSTA's delay calculation to start
# afresh, but the first query only updates the levels up to its own pin and
# turns the calculation incremental; from there it follows a changed delay
# only, so an output buffer above that level kept the delays of the earlier
# load (48 chain_drive outputs at SS on the layout of the clock leaf ECO).
# COMPARE_FIND_DELAYS=0 leaves this out, for views-load-bad.
set find_delays [expr {[info exists ::env(COMPARE_FIND_DELAYS)] ? $::env(COMPARE_FIND_DELAYS) : 1}]
set started [clock seconds]
set last_load ""
set load_checks 0
foreach point $ordered {
    lassign $point name data clock load
    if {$load ne $last_load} {
        set_load -pin_load $load [get_ports $outputs]
        if {$side eq "block"} {
            read_spef $views/lbist_ctrl_$corner.spef
        }
        if {$find_delays} {
            sta::find_delays
        }
        set last_load $load
    }
    foreach ports [list $data_inputs $clock_ports] value [list $data $clock] {
        if {[string is double -strict $value]} {
            set_input_transition $value [get_ports $ports]
        } else {
            set_driving_cell -lib_cell $value -pin Y [get_ports $ports]
        }
    }
    # A transition must reach the pins as set.
    foreach port [list [lindex $data_inputs 0] {*}$clock_ports] value [list $data $clock $clock] {
        if {[string is double -strict $value]} {
            foreach edge {rise fall} {
                set slew [get_property [get_ports $port] slew_max_$edge]
                if {abs($slew - $value) > 0.01} {
                    puts "FAIL: point $name: $port has a $edge transition of $slew ps, not $value ps"
                    exit 1
                }
            }
        }
    }
    set figures {}
    foreach {port figure edge value} [measure] {
        if {$value ne "none"} {
            set value [format %.2f $value]
        }
        lappend figures $port $figure $edge $value
    }

    # Load check
    # At each clock pin transition or driving cell, every output's late
    # clock-to-output and late transition must be higher than at the last
    # smaller load of this session, as written. Within such a group the data
    # inputs' transition never falls as the load grows, so it cannot hide a
    # figure that stayed.
    set current [dict create]
    foreach {port figure edge value} $figures {
        if {$figure in {late tran_late}} {
            dict set current "$port $figure $edge" $value
        }
    }
    if {[info exists group_load($clock)] && $load > $group_load($clock)} {
        set failures {}
        set failed_ports {}
        dict for {key value} $current {
            lassign $key port figure edge
            set earlier [dict get $group_figures($clock) $key]
            if {![string is double -strict $value] || ![string is double -strict $earlier] || $value <= $earlier} {
                lappend failures "FAIL: point $name: $port [dict get {late "clock to output, late" tran_late "output\
                    transition, late"} $figure] $edge is $value ps at $load fF, and $earlier ps at $group_load($clock) fF\
                    (point $group_point($clock)), so it does not follow the load"
                lappend failed_ports $port
            }
            incr load_checks
        }
        if {[llength $failures] > 0} {
            puts [join [lrange $failures 0 19] \n]
            set ports [lsort -unique -dictionary $failed_ports]
            puts "FAIL: point $name: [llength $failures] figures of [llength $ports] of [llength $outputs] outputs do not\
                follow the load from $group_load($clock) fF to $load fF, first [lrange $ports 0 9]"
            exit 1
        }
    }
    if {![info exists group_load($clock)] || $load > $group_load($clock)} {
        set group_load($clock) $load
        set group_point($clock) $name
        set group_figures($clock) $current
    }

    set prefix [expr {$side eq "block" ? "block" : "model"}]
    set handle [open $folder/${prefix}_${corner}_$name.txt w]
    puts $handle "# point $name: data and reset inputs $data, clock pins $clock, outputs $load fF"
    foreach port $compared {
        puts $handle "$port clock sdc $port_clock($port)"
    }
    foreach {port figure edge value} $figures {
        puts $handle "$port $figure $edge $value"
    }
    close $handle
}
puts "views_compare: $side at $corner, part $part, [llength $compared] ports at [llength $points] points in\
    [expr {[clock seconds] - $started}] s, in $folder"
puts "views_compare: $load_checks figures of [llength $outputs] outputs rose with the load (loads\
    [join [lsort -unique -real [lmap point $points {lindex $point 3}]] {, }] fF)"
