# ECO on the routed database: hold and electrical repair against extracted
# parasitics, then rerouting of the nets that changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_dir [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $eco_dir
set block [ord::get_db_block]

# Extracted parasitics of the final report, read for each corner
# Extracting here instead would drop the router's patches from the database,
# and the detailed route below then found 760,448 markers by 40% of its first
# pass.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source flow/scripts/pre_global_route.tcl
global_route -start_incremental

# Input ports without a buffer
# Hold repair can leave a scan input driving a flop directly. Each such port
# gets a buffer of its own again.
set port_buffers 0
foreach port [get_ports -filter "direction==input"] {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net] || [get_full_name $port] in {core_clk fabric_clk}} continue
    set bare 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set bare 1
        }
    }
    if {$bare} {
        set name eco_port_[incr port_buffers]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] \
            -buffer_name ${name}_buffer -net_name ${name}_net
        utl::info FLW 993 "Buffer ${name}_buffer at port [get_full_name $port]"
    }
}

# Register clock pins with slow edges
# Sign-off holds the clock pins to 60 ps at the typical corner, which is about
# 70 ps at the slow one. A leaf whose far registers see a slow edge gets a
# buffer beside each group of them, on the same clock net.
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend slow_pins $net $pin
    }
}
set clock_buffers 0
dict for {net pins} $slow_pins {
    set groups {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] group_x group_y members
            if {abs($x - $group_x) + abs($y - $group_y) < 10000} {
                lappend members $pin
                lset groups $i [list $group_x $group_y $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pin]]
        }
    }
    foreach group $groups {
        lassign $group x y members
        set name eco_clock_$clock_buffers
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $members \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${name}_buffer -net_name ${name}_net
        utl::info FLW 991 "Clock net $net: [llength $members] pins behind ${name}_buffer"
        incr clock_buffers
    }
}
utl::info FLW 992 "$clock_buffers clock buffers for slow clock pins"

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 5 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
    */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Only new, resized and moved cells may move in legalization.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets to reroute
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 990 "[dict size $changed] nets to reroute"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
