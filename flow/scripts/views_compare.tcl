# Port timing of the routed block or of its timing models at one corner, edge by edge
# Usage: sta -no_init -no_splash -exit flow/scripts/views_compare.tcl, with COMPARE_SIDE, COMPARE_CORNER,
# COMPARE_OUT, VIEWS_DIR, PLATFORM_DIR, and COMPARE_MODEL or COMPARE_LATE and COMPARE_EARLY
#
# COMPARE_SIDE is one of
#   block  the routed block (netlist, SPEF, the written func SDC with its derates)
#   model  one timing model (COMPARE_MODEL), read for early and late alike
#   tile   the late and early models of the corner (COMPARE_LATE, COMPARE_EARLY),
#          the late model with read_liberty -max, the early one with -min, as
#          the integration notes tell the tile to read them
# On the model and tile sides the SDC's derates stand for the tile's own on
# every cell and net, and the block's instance gets a derate of 1.0, as the
# integration notes tell the tile.
# Every side has the driving cells and loads of the block's SDC.

source flow/scripts/views_libraries.tcl
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set netlist $views/lbist_ctrl.v
set sdc $views/lbist_ctrl_func.sdc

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
foreach command $commands {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $command -> - clock port]} {
        set port_clock($port) $clock
    } elseif {[regexp {^(create_clock|set_case_analysis) .*\[get_ports \{(\S+)\}\]$} $command -> - port]} {
        lappend exempt $port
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
set libraries [views_corner_libraries $platform $corner [file rootname $::env(COMPARE_OUT)]_liberty]
if {$side eq "block"} {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $netlist
    link_design lbist_ctrl
} elseif {$side in {model tile}} {
    # The standard cells give the SDC's driving cell.
    foreach library $libraries {
        read_liberty $library
    }
    if {$side eq "model"} {
        read_liberty $::env(COMPARE_MODEL)
    } else {
        read_liberty -max $::env(COMPARE_LATE)
        read_liberty -min $::env(COMPARE_EARLY)
    }
    set wrapper [file rootname $::env(COMPARE_OUT)].v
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
    puts "FAIL: COMPARE_SIDE is $side, not block, model or tile"
    exit 1
}

# Constraints
# Each side reads the written SDC without its port delays. The models take
# the commands that name only ports, clocks and the whole design, the
# driving cells, loads, derates and the resets' bounds among them.
set kept $::env(COMPARE_OUT).sdc
set handle [open $kept w]
foreach command $commands {
    set name [lindex [split $command] 0]
    if {$name in {current_design set_input_delay set_output_delay}} {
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
if {$side in {model tile}} {
    foreach type {-cell_delay -cell_check} {
        foreach edge {-early -late} {
            set_timing_derate $type $edge 1.0 [get_cells u_block]
        }
    }
}

# A load set after the SPEF is read is timed wrongly, so the SPEF comes last.
if {$side eq "block"} {
    read_spef $views/lbist_ctrl_$corner.spef
}

# Port delays of 0 at the clock's edge, and no uncertainty, so that each
# figure is the port's own: the time after the clock edge at core_clk or
# fabric_clk for an output, and the setup or hold time for an input.
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach port $compared {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $port_clock($port) [get_ports $port]
    } else {
        set_output_delay 0 -clock $port_clock($port) [get_ports $port]
    }
}

# A path found is read at once: the next search frees it.
proc worst_slack {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
    return [expr {$path eq "" ? "none" : [get_property $path slack]}]
}

proc worst_arrival {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
    return [expr {$path eq "" ? "none" : [get_property [lindex [get_property $path points] end] arrival]}]
}

# Every figure is taken for a rising and a falling edge at the port: the
# data edge at an input, the output's edge at an output. A bounded input's
# figure at a clock is the bound less its slack: the time before the bound
# ends at which the port must be stable.
proc measure {} {
    global compared port_clock port_bound figures
    foreach port $compared {
        set clock [get_clocks $port_clock($port)]
        foreach edge {rise fall} {
            if {[get_property [get_ports $port] direction] eq "input"} {
                set period [get_property $clock period]
                if {[info exists port_bound($port)]} {
                    foreach target [all_clocks] {
                        set late [worst_slack -${edge}_from [get_ports $port] -to $target -path_delay max]
                        lappend figures $port bound_[get_name $target] $edge \
                            [expr {$late eq "none" ? "none" : $port_bound($port) - $late}]
                    }
                } else {
                    set late [worst_slack -${edge}_from [get_ports $port] -to $clock -path_delay max]
                    lappend figures $port setup $edge [expr {$late eq "none" ? "none" : $period - $late}]
                }
                set early [worst_slack -${edge}_from [get_ports $port] -to $clock -path_delay min]
                lappend figures $port hold $edge [expr {$early eq "none" ? "none" : -$early}]
            } else {
                lappend figures $port late $edge \
                    [worst_arrival -from $clock -${edge}_to [get_ports $port] -path_delay max]
                lappend figures $port early $edge \
                    [worst_arrival -from $clock -${edge}_to [get_ports $port] -path_delay min]
            }
        }
    }
}

set figures {}
set started [clock seconds]
measure

# Each port's clock, for the groups of the table
set handle [open $::env(COMPARE_OUT) w]
foreach port $compared {
    puts $handle "$port clock sdc $port_clock($port)"
}
foreach {port figure edge value} $figures {
    if {$value ne "none"} {
        set value [format %.2f $value]
    }
    puts $handle "$port $figure $edge $value"
}
close $handle
puts "views_compare: $side at $corner, [llength $compared] ports, [expr {[llength $figures] / 4}] figures in\
    [expr {[clock seconds] - $started}] s, in $::env(COMPARE_OUT)"
