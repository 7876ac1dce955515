# Buffers before register D pins of a routed block, routed with route_changed_nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(ECO_ROUTE_SCRIPT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scratch $::env(ECO_SCRATCH)
# Bad input to make, if any (ECO_FAULT): unroutable or cut
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
file mkdir $scratch

remove_fillers

# Registers spread over the die
set registers {}
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {[regexp {^S?DF} [[$inst getMaster] getName]] && $data ne "NULL" && [$data getNet] ne "NULL"} {
        lappend registers [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst]
    }
}
set registers [lsort -integer -index 0 $registers]
set count $::env(ECO_BUFFERS)
set step [expr {double([llength $registers]) / $count}]

# Buffers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [$inst getPlacementStatus]
}
set changed {}
for {set index 0} {$index < $count} {incr index} {
    set register [lindex $registers [expr {int($index * $step)} ] 2]
    set data [$register findITerm D]
    dict set changed [[$data getNet] getName] 1
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$register getName]/D] \
        -buffer_name eco_buffer_$index -net_name eco_net_$index
    # insert_buffer appends a number to both names
    set buffer [[[$data getNet] getFirstOutput] getInst]
    dict set changed [[[$buffer findITerm Y] getNet] getName] 1
}
utl::info FLW 745 "$count buffers, [dict size $changed] changed nets"

# Legalization of the new cells only
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# Held nets named by an earlier run's markers (ECO_RELEASE), routed again too
if {[info exists ::env(ECO_RELEASE)]} {
    foreach name $::env(ECO_RELEASE) {
        dict set changed $name 1
    }
}

foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Bad input: the first buffer under a blockage on every routing layer
if {$fault eq "unroutable"} {
    set buffer [[[[lindex $registers 0 2] findITerm D] getNet] getFirstOutput]
    set box [[$buffer getInst] getBBox]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    utl::info FLW 746 "Fault: [[$buffer getInst] getName] blocked on every layer"
}

route_changed_nets [dict keys $changed] $scratch $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Bad input: a held net's last path left out, then the held-wire check again
if {$fault eq "cut"} {
    set records [eco_route_def_nets $scratch/after.def]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
        set words [eco_route_words [dict get $records [$net getName]]]
        set last [lsearch -all $words NEW]
        if {[llength $last] < 2} continue
        eco_route_encode $net [lrange $words 0 [expr {[lindex $last end] - 1}]]
        utl::info FLW 747 "Fault: net [$net getName] cut"
        break
    }
    eco_route_check_held $scratch $changed
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $scratch/6_eco.odb
