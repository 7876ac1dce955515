# Seed queue emptied by the run control's stop (eco/seed_flush.patch)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source flow/scripts/eco_route.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(SEED_FLUSH_WORK)
set out_dir [file join [file dirname $::env(RESULTS_DIR)] seed_flush]
file mkdir $out_dir $work

# Register by its name in the synthesized netlist, escapes aside
proc seed_flush_register {block name} {
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "eco_seed_flush: no register $name"
}

# Driver of a net
proc seed_flush_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

proc seed_flush_buffer {inst} {
    return [expr {$inst ne {} && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

# First input of a chain of buffers that ends at the given input, the
# driver in front of it, and whether each buffer drives only the next
proc seed_flush_chain {iterm} {
    set single 1
    while 1 {
        set driver [seed_flush_driver [$iterm getNet]]
        if {![seed_flush_buffer $driver]} {
            return [list $iterm $driver $single]
        }
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            set single 0
        }
        set iterm [$driver findITerm A]
    }
}

# The state machine is one-hot, and bit 4 is STOP: the synthesized aborted
# bit sets from the other five bits and stop_wait, never from this one.
# Each register's QN carries its state inverted.

set abort_register [seed_flush_register $block {u_packet_engine.abort$_SDFF_PN0_}]
set stop_register [seed_flush_register $block {u_run_control.state[4]$_DFF_P_}]
set wait_register [seed_flush_register $block {u_run_control.stop_wait$_SDFFE_PN0P_}]
set abort_out [[$abort_register findITerm QN] getNet]
set stop_out [[$stop_register findITerm QN] getNet]
set wait_out [[$wait_register findITerm QN] getNet]

# Flush pins
# In the frozen netlist the abort register's QN (not flush) reaches one input
# of the gate in front of head_valid and of tail_valid, directly or through
# buffers that the flow added. The new flush enters where that chain starts,
# so that a hold buffer on it stays.
set flush_pins {}
foreach name {u_seed_queue.head_valid$_SDFFE_PP0P_ u_seed_queue.tail_valid$_SDFFE_PP0P_} {
    set register [seed_flush_register $block $name]
    lassign [seed_flush_chain [$register findITerm D]] d_pin gate
    if {$gate eq {}} {
        error "eco_seed_flush: $name has no gate in front of it"
    }
    set found {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [seed_flush_chain $iterm] first driver single
        if {$driver eq $abort_register} {
            if {!$single} {
                error "eco_seed_flush: a buffer between the abort register and [$gate getName] drives other loads too"
            }
            lappend found $first
        }
    }
    if {[llength $found] != 1} {
        error "eco_seed_flush: [$gate getName] in front of $name has [llength $found] inputs from the abort register"
    }
    set pin [lindex $found 0]
    lappend flush_pins $pin
    utl::info FLW 793 "[[$pin getInst] getName] ([[[$pin getInst] getMaster] getName]) pin [[$pin getMTerm] getName] takes the flush of $name ([$gate getName], [[$gate getMaster] getName])"
}

# stop_wait itself
# An inverter on stop_wait's QN gives it. We take the one that is already
# there, so that the ECO adds a single gate.
set wait_net {}
foreach iterm [$wait_out getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "INV*" [[$inst getMaster] getName]]} {
        set wait_net [[$inst findITerm Y] getNet]
        break
    }
}
if {$wait_net eq {}} {
    error "eco_seed_flush: no inverter on [$wait_out getName]"
}

set before [eco_cell_places $block]
remove_fillers

# Flush gate
# Not flush is STOP low or stop_wait high: an OR2 of STOP's QN and stop_wait.
set xs {}
set ys {}
foreach iterm [concat $flush_pins [list [$stop_register findITerm QN]]] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] seed_flush_gate]
$gate setLocation $x $y
$gate setOrient R0
$gate setPlacementStatus PLACED
set flush_net [odb::dbNet_create $block seed_flush_n]
[$gate findITerm A] connect $stop_out
[$gate findITerm B] connect $wait_net
[$gate findITerm Y] connect $flush_net

set changed [dict create [$stop_out getName] 1 [$wait_net getName] 1 [$flush_net getName] 1 [$abort_out getName] 1]
foreach iterm $flush_pins {
    $iterm disconnect
    $iterm connect $flush_net
}

eco_legalize [list $gate]
global_connect
eco_check_places $block $before [list [$gate getName]] eco_seed_flush
utl::info FLW 794 "[$gate getName] (OR2x2_ASAP7_75t_R) placed at [$gate getLocation], [$gate getOrient]"

# Route
route_changed_nets_unblocked [dict keys $changed] $work/route $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
