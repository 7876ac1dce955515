# Threshold-voltage swaps for the ECO stage, on the extracted parasitics
#
# The RVT and LVT cells of the library share their outline, pins and metal
# and differ only in the threshold layer, so a swap moves no cell and changes
# no wire, and the extracted parasitics stay valid for the timer. A trial of
# these swaps on the route stage's output of the clean rebuild of a09e6fb
# (runs/clean_rebuild.rst) took setup from -30.1 to +31.4 ps at SS and port
# skew from 62.2 to 44.8 ps with 30 cells, and kept hold at +6.6 ps at FF.
# Needs repair_common.tcl and scan_common.tcl.

# Worst slack over the loaded corners, in ps
proc eco_worst {kind} {
    expr {[sta::worst_slack_cmd $kind] * 1e12}
}

# Pins over a slew in ps
proc eco_pins_over {limit} {
    set count 0
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            incr count
        }
    }
    return $count
}

# The LVT master of an RVT cell, or "" when there is none
proc eco_lvt_master {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
        return ""
    }
    set lvt [[ord::get_db] findMaster ${stem}L]
    if {$lvt eq "NULL"} {
        return ""
    }
    return $lvt
}

# Setup: the output cells of the worst path, from its end backwards, become
# LVT one at a time; a swap stays when setup improves and hold stays at
# hold_floor or more, or, where hold starts under hold_floor, at its
# starting figure or more. Returns the number of cells swapped.
#
# The floor follows the starting hold because a fixed floor over a design
# that starts under it refuses every swap: the third clean rebuild
# (runs/clean_rebuild.rst) came out of routing with setup -1.7 ps and hold
# +1.7 ps, and the stage kept no setup or port skew swap at all.
proc eco_swap_setup {target hold_floor} {
    set swapped 0
    set hold_floor [expr {min($hold_floor, [eco_worst min])}]
    for {set round 0} {$round < 40 && [eco_worst max] < $target} {incr round} {
        set now [eco_worst max]
        set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        set kept 0
        foreach pin [lreverse [[$path_end path] pins]] {
            if {[$pin is_top_level_port]} continue
            if {[get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set lvt [eco_lvt_master $inst]
            if {$lvt eq ""} continue
            set master [$inst getMaster]
            $inst swapMaster $lvt
            if {[eco_worst max] > $now && [eco_worst min] >= $hold_floor} {
                utl::info FLW 711 [format "Setup: %s %s to LVT, %.1f to %.1f ps, hold %.1f ps" \
                    [$inst getName] [$master getName] $now [eco_worst max] [eco_worst min]]
                incr swapped
                set kept 1
                break
            }
            $inst swapMaster $master
        }
        if {!$kept} break
    }
    return $swapped
}

# Slew: the driver of each net with a load pin over limit (ps) becomes LVT.
# Returns the number of cells swapped; a driver without an LVT cell is
# logged.
proc eco_swap_slew {limit} {
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set name [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
            dict set nets $name $slew
        }
    }
    set swapped 0
    dict for {name slew} $nets {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
        if {[llength $driver] != 1} {
            utl::warn FLW 712 [format "Slew: net %s at %.1f ps has no single driver cell" $name $slew]
            continue
        }
        set inst [sta::sta_to_db_inst [$driver instance]]
        set lvt [eco_lvt_master $inst]
        if {$lvt eq ""} {
            utl::warn FLW 713 [format "Slew: net %s at %.1f ps, driver %s has no LVT cell" \
                $name $slew [[$inst getMaster] getName]]
            continue
        }
        utl::info FLW 714 [format "Slew: net %s at %.1f ps, %s %s to LVT" \
            $name $slew [$inst getName] [[$inst getMaster] getName]]
        $inst swapMaster $lvt
        incr swapped
    }
    return $swapped
}

# The largest deviation of a port register's clock from its clock's mean
# arrival, in ps
proc eco_port_spread {registers} {
    set spread 0.0
    dict for {name entry} [port_register_deviations $registers] {
        set spread [expr {max($spread, abs([lindex $entry 1]) * 1e12)}]
    }
    return $spread
}

# Port skew: the clock drivers of the register furthest from the mean, the
# leaf driver and up to three cells above it, become LVT one at a time while
# the spread falls and setup and hold stay at their floors (each floor, as
# in eco_swap_setup, no higher than the starting figure). Returns the number
# of cells swapped.
proc eco_swap_port_skew {registers limit setup_floor hold_floor} {
    set swapped 0
    set setup_floor [expr {min($setup_floor, [eco_worst max])}]
    set hold_floor [expr {min($hold_floor, [eco_worst min])}]
    for {set round 0} {$round < 12} {incr round} {
        set deviations [port_register_deviations $registers]
        set order [lsort -real -decreasing -stride 2 -index {1 1} $deviations]
        lassign [lindex $order 1] iterm deviation
        if {$deviation * 1e12 <= $limit} break
        lassign [net_driver [$iterm getNet]] kind inst
        set before [eco_port_spread $registers]
        set done 0
        for {set depth 0} {$depth < 4 && !$done && $kind eq "inst"} {incr depth} {
            set lvt [eco_lvt_master $inst]
            if {$lvt ne ""} {
                set master [$inst getMaster]
                $inst swapMaster $lvt
                set after [eco_port_spread $registers]
                if {$after < $before && [eco_worst min] >= $hold_floor && [eco_worst max] >= $setup_floor} {
                    utl::info FLW 715 [format "Port skew: %s %s to LVT, spread %.1f to %.1f ps" \
                        [$inst getName] [$master getName] $before $after]
                    incr swapped
                    set done 1
                    break
                }
                $inst swapMaster $master
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input eq "NULL"} break
            lassign [net_driver [$input getNet]] kind inst
        }
        if {!$done} {
            utl::warn FLW 716 [format "Port skew: no swap brings in %s (%.1f ps)" \
                [[$iterm getInst] getName] [expr {$deviation * 1e12}]]
            break
        }
    }
    return $swapped
}
