# Slew and hold repair on the routed ECO variant by threshold voltage alone
#
# The driver of each net with a pin over the slew limit, less
# ECO_VT_SLEW_MARGIN percent, at the slow corner on the variant's extracted
# parasitics becomes the LVT cell of the same name and size. The RVT and LVT
# cells of the library share their outline, pins and metal and differ only in
# the threshold layer, so no cell moves and no wire changes; the flow then
# makes the final report and the GDS of the variant again. Hold misses get
# LVT cells on their capture clock paths (below). A net whose driver is
# already LVT, a hold miss that no swap raises, and hold or slew left under
# their margins are logged as warnings, and sign-off judges the result; only
# a setup slack that the swaps made worse stops the stage with an error.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db [ord::get_db]

read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# Worst slack over both corners, in ps
proc worst {kind} {
    expr {[sta::worst_slack_cmd $kind] * 1e12}
}

set setup_before [worst max]
set hold_before [worst min]
utl::info FLW 970 "Before: worst setup slack [format %.1f $setup_before] ps, worst hold slack [format %.1f $hold_before] ps"

set limit [sta::max_slew_check_limit]
if {$limit eq "" || $limit <= 0} {
    error "eco_vt: no slew limit found"
}
set threshold [expr {$limit * (1.0 - $::env(ECO_VT_SLEW_MARGIN) / 100.0)}]
utl::info FLW 971 "Slew limit [format %.1f $limit] ps, nets with a pin over [format %.1f $threshold] ps"

# Nets with a load pin over the threshold
set nets {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
    }
}
utl::info FLW 972 "[dict size $nets] nets over the threshold"

set swapped 0
dict for {name slew} $nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "eco_vt: net $name has [llength $driver] driver pins"
    }
    set inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
        utl::warn FLW 813 "Net $name ([format %.1f $slew] ps) is driven by $master, which has no faster cell of its size"
        continue
    }
    set faster [$db findMaster ${stem}L]
    if {$faster eq "NULL"} {
        error "eco_vt: no master ${stem}L for [$inst getName]"
    }
    $inst swapMaster $faster
    utl::info FLW 973 "Net $name ([format %.1f $slew] ps): [$inst getName] $master to ${stem}L"
    incr swapped
}
utl::info FLW 974 "$swapped drivers swapped to LVT"

set setup_slew [worst max]
set hold_slew [worst min]
utl::info FLW 975 "After the slew swaps: worst setup slack [format %.1f $setup_slew] ps, worst hold slack [format %.1f $hold_slew] ps"

# Hold misses
# While the worst hold slack over both corners is under ECO_VT_HOLD_MARGIN
# (ps), the cells of its endpoint's capture clock path, from the register
# towards the root and eight cells at most, are tried as LVT one at a time. A
# swap is kept if it raises the worst hold slack, leaves setup at zero or
# above (or where it was, if it was under zero), and moves no port register further than 45 ps, or than
# before, from its clock's mean arrival. The faster cell clocks its other
# registers earlier too, which the worst hold slack over the whole block
# takes into account. In the seventh run one endpoint missed hold by 3.0 ps
# at FF (the chain hop from misr_unit[6] into segment[3]); the ECO stage's
# own timer had read it at its 12 ps margin before the whole-block route.
source flow/scripts/scan_common.tcl
source flow/scripts/repair_common.tcl
set registers [port_registers $block]

# Largest distance of a port register from its clock's mean, in ps
proc port_spread {registers} {
    set spread 0.0
    dict for {name entry} [port_register_deviations $registers] {
        set spread [expr {max($spread, abs([lindex $entry 1]) * 1e12)}]
    }
    return $spread
}

# Instances on the capture clock path of a path end, from the register
# towards the root
proc capture_clock_cells {path_end count} {
    set cells {}
    set pins [[$path_end target_clk_path] pins]
    # The path's pins may come root first, from the clock port
    if {[[lindex $pins 0] is_top_level_port]} {
        set pins [lreverse $pins]
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        if {[get_property $pin direction] ne "output"} continue
        lappend cells [sta::sta_to_db_inst [$pin instance]]
        if {[llength $cells] >= $count} break
    }
    return $cells
}

set spread_before [port_spread $registers]
set spread_limit [expr {max($spread_before, 45.0)}]
utl::info FLW 966 "Port registers up to [format %.1f $spread_before] ps from the mean"
set hold_swaps 0
while {[worst min] < $::env(ECO_VT_HOLD_MARGIN)} {
    set hold_now [worst min]
    set tried {}
    set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_full_name [$path_end pin]]
    set kept 0
    foreach inst [capture_clock_cells $path_end 8] {
        set master [[$inst getMaster] getName]
        if {[dict exists $tried [$inst getName]]} continue
        dict set tried [$inst getName] 1
        if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} continue
        set faster [$db findMaster ${stem}L]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        set hold_try [worst min]
        set setup_try [worst max]
        set spread_try [port_spread $registers]
        if {$hold_try > $hold_now && $setup_try >= min($setup_slew, 0) && $spread_try <= $spread_limit} {
            utl::info FLW 967 [format "Hold at %s: %s %s to %sL, worst hold %.1f to %.1f ps, setup %.1f ps, port registers %.1f ps" \
                $endpoint [$inst getName] $master $stem $hold_now $hold_try $setup_try $spread_try]
            incr hold_swaps
            set kept 1
            break
        }
        $inst swapMaster [$db findMaster $master]
    }
    if {!$kept} {
        utl::warn FLW 812 [format "No swap on the capture clock path of %s raises hold (%.1f ps)" $endpoint $hold_now]
        break
    }
}
utl::info FLW 968 "$hold_swaps clock path cells swapped to LVT for hold"

set setup_after [worst max]
set hold_after [worst min]
utl::info FLW 969 "After: worst setup slack [format %.1f $setup_after] ps, worst hold slack [format %.1f $hold_after] ps"
report_port_registers $registers
report_check_types -violators -max_slew -max_capacitance
if {$setup_after < min($setup_before, 0)} {
    error "eco_vt: the swaps leave setup at $setup_after ps, under its $setup_before ps before"
}
if {$hold_after < $::env(ECO_VT_HOLD_MARGIN)} {
    utl::warn FLW 811 "Hold stays at [format %.1f $hold_after] ps, under the margin of $::env(ECO_VT_HOLD_MARGIN) ps"
}
set over [sta::max_slew_violation_count]
if {$over > 0} {
    utl::warn FLW 810 "$over pins stay over the slew limit"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
