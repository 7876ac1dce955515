# Trial: threshold-voltage ECO on the routed database, no wire change (runs/clean_rebuild.rst)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source flow/scripts/scan_common.tcl
source flow/scripts/repair_common.tcl
# The sign-off limit, not the flow's repair target
set_max_transition 320 [current_design]

proc worst {kind} { expr {[sta::worst_slack_cmd $kind] * 1e12} }
proc over {limit} {
    set n 0
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} { incr n }
    }
    return $n
}
set registers [port_registers $block]
utl::info FLW 700 [format "Before: setup %.1f hold %.1f, pins over 304 ps: %d" [worst max] [worst min] [over 304]]
report_port_registers $registers

# Setup by Vt swaps only: cells of the worst path, one at a time
set changed 0
for {set round 0} {$round < 40 && [worst max] < 25} {incr round} {
    set now [worst max]
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set kept 0
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[$pin is_top_level_port]} continue
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} continue
        $inst swapMaster [$db findMaster ${stem}L]
        if {[worst max] > $now && [worst min] >= 5} {
            utl::info FLW 704 [format "setup: %s %s to L, %.1f to %.1f, hold %.1f" [$inst getName] $master $now [worst max] [worst min]]
            incr changed
            set kept 1
            break
        }
        $inst swapMaster [$db findMaster $master]
    }
    if {!$kept} break
}
utl::info FLW 704 [format "After setup swaps (%d cells): setup %.1f hold %.1f" $changed [worst max] [worst min]]

# Slew: drivers of nets with a pin over 95% become LVT
set nets {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 304} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] $slew
}
dict for {name slew} $nets {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
    set inst [sta::sta_to_db_inst [[lindex $driver 0] instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
        $inst swapMaster [$db findMaster ${stem}L]
        utl::info FLW 705 [format "slew %s %.1f: %s to L" $name $slew $master]
    } else {
        utl::warn FLW 706 [format "slew %s %.1f: driver %s has no faster cell" $name $slew $master]
    }
}
utl::info FLW 707 [format "After slew swaps: setup %.1f hold %.1f, pins over 304 ps: %d, over 320: %d" [worst max] [worst min] [over 304] [over 320]]

# Late port registers: their clock drivers become LVT, one at a time while the spread falls
proc spread {registers} {
    set s 0.0
    dict for {name entry} [port_register_deviations $registers] { set s [expr {max($s, abs([lindex $entry 1]) * 1e12)}] }
    return $s
}
for {set round 0} {$round < 12} {incr round} {
    set deviations [port_register_deviations $registers]
    set order [lsort -real -decreasing -stride 2 -index {1 1} $deviations]
    lassign [lindex $order 1] iterm deviation
    if {$deviation * 1e12 <= 45} break
    lassign [net_driver [$iterm getNet]] kind driver
    set before [spread $registers]
    set done 0
    # the leaf driver, then the cells above it
    set inst $driver
    for {set depth 0} {$depth < 4 && !$done} {incr depth} {
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
            $inst swapMaster [$db findMaster ${stem}L]
            set after [spread $registers]
            if {$after < $before && [worst min] > 5 && [worst max] > 20} {
                utl::info FLW 708 [format "port skew: %s %s to L, spread %.1f to %.1f" [$inst getName] $master $before $after]
                set done 1
                break
            }
            $inst swapMaster [$db findMaster $master]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        lassign [net_driver [$input getNet]] kind inst
        if {$kind ne "inst"} break
    }
    if {!$done} { utl::warn FLW 709 [format "port skew: no swap helps %s (%.1f ps)" [[$iterm getInst] getName] [expr {$deviation * 1e12}]]; break }
}
report_port_registers $registers
utl::info FLW 710 [format "Final: setup %.1f hold %.1f, pins over 304 ps: %d, over 320: %d" [worst max] [worst min] [over 304] [over 320]]
set out [file join [file dirname $::env(RESULTS_DIR)] vteco]
file mkdir $out
write_db $out/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_1_fill.sdc
