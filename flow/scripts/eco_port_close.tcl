# Fabric pins closed on the synchronous fabric reset (eco/port_close.patch)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source flow/scripts/eco_route.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(PORT_CLOSE_WORK)
set out_dir [file join [file dirname $::env(RESULTS_DIR)] port_close]
file mkdir $out_dir $work

# Pin gates
# In the frozen netlist the cleared output of the fabric port's reset
# synchronizer (net fabric_port_open) feeds the synchronizer after it and one
# AND gate in front of each of the two pin buffers. The patch drops that input
# of both gates.
set open_net [$block findNet fabric_port_open]
if {$open_net eq "NULL"} {
    error "eco_port_close: no net fabric_port_open"
}
set gates {}
foreach iterm [$open_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [string match "DFF*" $master]} continue
    if {![regexp {^AND[23]x} $master]} {
        error "eco_port_close: fabric_port_open drives [$inst getName] ($master), not a pin gate"
    }
    set output [[$inst findITerm Y] getNet]
    set ports {}
    foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        set port_net [[[$load getInst] findITerm Y] getNet]
        foreach bterm [$port_net getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    if {[llength $ports] != 1 || [lindex $ports 0] ni {fabric_rx_ready fabric_tx_valid}} {
        error "eco_port_close: [$inst getName] gates '$ports', not one fabric pin"
    }
    lappend gates [list $inst [lindex $ports 0] [$iterm getMTerm]]
}
if {[llength $gates] != 2} {
    error "eco_port_close: [llength $gates] pin gates on fabric_port_open, not 2"
}

set before [eco_cell_places $block]
remove_fillers

# Gate edits
# An AND2 goes, and its pin buffer takes the other input's net. An AND3
# becomes an AND2 of its other two inputs in the same place.
set changed {}
set removed {}
set added {}
foreach gate $gates {
    lassign $gate inst port open_mterm
    set name [$inst getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
        if {[$iterm getMTerm] ne $open_mterm} {
            lappend inputs $net
        }
    }
    set output [[$inst findITerm Y] getNet]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    lappend removed $name
    if {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
        foreach load [$output getITerms] {
            $load disconnect
            $load connect $input
        }
        odb::dbNet_destroy $output
        dict set changed [$input getName] 1
        utl::info FLW 790 "$name ($master) removed, $port buffered from [$input getName]"
    } elseif {[llength $inputs] == 2} {
        set new_master [$db findMaster AND2x2_ASAP7_75t_R]
        set new [odb::dbInst_create $block $new_master port_close_$port]
        $new setLocation $x $y
        $new setOrient $orient
        $new setPlacementStatus PLACED
        [$new findITerm A] connect [lindex $inputs 0]
        [$new findITerm B] connect [lindex $inputs 1]
        [$new findITerm Y] connect $output
        lappend added $new
        foreach net [concat $inputs [list $output]] {
            dict set changed [$net getName] 1
        }
        utl::info FLW 791 "$name ($master) replaced by [$new getName] (AND2x2_ASAP7_75t_R) for $port"
    } else {
        error "eco_port_close: $name has [llength $inputs] inputs besides fabric_port_open"
    }
}
dict set changed fabric_port_open 1

eco_legalize $added
global_connect
foreach name $removed {
    dict unset before $name
}
eco_check_places $block $before [lmap inst $added {$inst getName}] eco_port_close
foreach inst $added {
    utl::info FLW 792 "[$inst getName] placed at [$inst getLocation], [$inst getOrient]"
}

# Route
route_changed_nets_unblocked [dict keys $changed] $work/route $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
