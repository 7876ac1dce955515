# After the clock tree: SRAM clocks on the register tree, port budgets, timing repair

source flow/scripts/scan_common.tcl
source flow/scripts/repair_common.tcl

set block [ord::get_db_block]

# Register leaves of core_clk
# A leaf is a net that a tree buffer drives and that clocks flip-flops. The
# tree builder puts the clock gates on a tree of their own, which arrives
# earlier than the flip-flops' leaves, so a net that only reaches clock gates
# is no leaf. Only leaves reached from the port through buffers alone
# qualify, so no SRAM is hung behind a clock gate.
proc ungated_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {[lindex $driver 0] eq "port"} {
            return [lindex $driver 1]
        }
        if {[lindex $driver 0] ne "inst"} {
            return ""
        }
        set inst [lindex $driver 1]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "inst"} continue
    set buffer [lindex $driver 1]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_register $load] && ![string match ICG* [[$load getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers == 0} continue
    if {[ungated_root $net] ne "core_clk"} continue
    lassign [$buffer getLocation] x y
    lappend leaves [list $net $x $y]
}
if {[llength $leaves] == 0} {
    utl::error FLW 960 "No register leaf of core_clk found for the SRAM clock pins"
}

# SRAM clock pins beside the nearest leaf
# Each SRAM gets a buffer of its own, a copy of the nearest leaf buffer on the
# same input net, so it is clocked with that leaf's registers. Tied to the
# leaf net itself, the SRAM's pin and wire (up to 60 um) slowed that leaf's
# registers by tens of picoseconds.
set count 0
foreach entry $::sram_clock_pins {
    lassign $entry name old_net
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [lindex [net_driver $best] 1]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$count"]
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 961 [format "SRAM %s clocked by %s beside leaf %s, %.1f um away" $name \
        [$buffer getName] [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr count
}
global_connect
detailed_placement

# Port budgets against the built tree
# The SDC counts the port budgets from the mean clock arrival once the tree
# exists, so it is read again here, before any repair. SDC_FILE is no longer
# set at this stage.
set ::clock_tree_built 1
source flow/constraints/lbist_ctrl.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers near the mean clock arrival
# The port budgets count from the mean clock arrival, and each register on a
# port path must stand within 5% of the period of it at every corner. The
# tree builder gives the clock gates a tree of their own, so the gated drive
# groups arrived up to 83 ps early at the slow corner. Each clock net whose
# port registers are early gets buffers after its driver, one a round, until
# its earliest port register is within the target.
set port_skew_target 25e-12
set port_skew_rounds 4

# {clock net name {register seconds ...}} of early port registers, the worst
# deviation from the mean at any corner
proc early_port_nets {block registers target} {
    set early {}
    set worst_early 0.0
    set worst_late 0.0
    dict for {name entry} [port_register_deviations $registers] {
        lassign $entry iterm deviation
        set worst_early [expr {min($worst_early, $deviation)}]
        set worst_late [expr {max($worst_late, $deviation)}]
        if {$deviation < -$target} {
            dict lappend early [[$iterm getNet] getName] $deviation
        }
    }
    utl::info FLW 962 [format "Port registers: earliest %.1f ps, latest %.1f ps from the mean, %d early clock nets" \
        [expr {$worst_early * 1e12}] [expr {$worst_late * 1e12}] [dict size $early]]
    return $early
}

set registers [port_registers $block]
utl::info FLW 963 "[dict size $registers] registers on port paths"
estimate_parasitics -placement
for {set round 0} {$round < $port_skew_rounds} {incr round} {
    set early [early_port_nets $block $registers $port_skew_target]
    if {![dict size $early]} break
    dict for {net_name deviations} $early {
        set net [$block findNet $net_name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        set units [$block getDbUnitsPerMicron]
        set location [list [expr {$sum_x / $count / double($units)}] [expr {$sum_y / $count / double($units)}]]
        set buffer_name "port_skew_buffer_${round}_[incr ::port_skew_count]"
        insert_buffer -net $net_name -buffer_cell BUFx4_ASAP7_75t_R -location $location \
            -buffer_name $buffer_name -net_name "port_skew_net_${round}_$::port_skew_count"
    }
    detailed_placement
    estimate_parasitics -placement
}
if {[dict size [early_port_nets $block $registers $port_skew_target]]} {
    utl::warn FLW 964 "Port registers still early after $port_skew_rounds rounds"
}

# Register clock pins with slow edges
# Sign-off holds the clock pins to 60 ps at the typical corner. The limit
# here, at the slow corner with placement parasitics, is 50 ps, below the ECO
# stage's 55, as room for the step to extracted parasitics. The balance's
# buffers drive whole leaves, so this step follows it. A stage that it adds
# behind a balance buffer made two chain-head registers of misr_unit[3]
# 93.9 ps late at sign-off; the ECO stage takes such a stage out again.
if {[buffer_slow_clock_pins 50 cts_clock]} {
    detailed_placement
    estimate_parasitics -placement
}

early_port_nets $block $registers $port_skew_target

# Timing as built
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold repair
# Every SRAM input needs 50 ps of hold at every corner, about five BUFx2 at
# the fast corner, and the first tree ran out of buffers (RSZ-0060 at 8,658).
# The RVT delay cells, which the platform bars with the other weak cells, are
# freed for this repair only, and the buffer limit is raised.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
    */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Hold repair can leave an input port driving a flop directly.
buffer_bare_ports cts_port
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing after repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -to [get_ports {chain_drive* capture_req}] -format end -group_path_count 3
report_checks -path_delay max -from [get_ports {chain_return* capture_ack}] -format end -group_path_count 3
