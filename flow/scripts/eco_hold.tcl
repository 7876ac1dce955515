# Hold ECO on the released database: delay cells at the endpoints under the
# hold margin at FF, routed with every other wire held

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source flow/scripts/eco_route.tcl

set block [ord::get_db_block]
set work $::env(HOLD_WORK)
set hold_dir [file join [file dirname $::env(RESULTS_DIR)] hold]
file mkdir $hold_dir

# Endpoint slack from sign-off's parasitics
# Each file holds lines of mode, pin and slack in ps, from
# eco_hold_timing.tcl: hold at FF and setup at SS, both modes.
proc read_slack {path} {
    set slack {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 3} {
            error "eco_hold: cannot read '$line' in $path"
        }
        lassign $line mode pin value
        if {$value eq "INF"} {
            set value 1e6
        }
        if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
            dict set slack $pin $value
        }
    }
    close $handle
    return $slack
}

proc worst_of {slack path} {
    dict for {pin value} [read_slack $path] {
        if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
            dict set slack $pin $value
        }
    }
    return $slack
}

set hold {}
set setup {}
foreach mode {func shift} {
    set hold [worst_of $hold $work/hold_FF_$mode.txt]
    set setup [worst_of $setup $work/setup_SS_$mode.txt]
}

# Delay cell for each endpoint
# The cost is the cell's delay at SS with the 5% late derate, at a small
# load; the first cell that leaves the setup floor is taken.
set target $::env(ECO_HOLD_TARGET)
set setup_floor $::env(ECO_HOLD_SETUP_FLOOR)
set delay_cells {{HB1xp67_ASAP7_75t_R 32} {BUFx2_ASAP7_75t_R 20}}
set edits {}
dict for {pin slack} $hold {
    if {$slack >= $target} continue
    if {![dict exists $setup $pin]} {
        error "eco_hold: no setup slack for $pin"
    }
    set chosen ""
    foreach entry $delay_cells {
        lassign $entry cell cost
        if {[dict get $setup $pin] - $cost >= $setup_floor} {
            set chosen $cell
            break
        }
    }
    if {$chosen eq ""} {
        utl::warn FLW 705 [format "No delay cell for %s: hold %.1f ps, setup %.1f ps" $pin $slack [dict get $setup $pin]]
        continue
    }
    utl::info FLW 700 [format "%s: hold %.1f ps, setup %.1f ps, %s" $pin $slack [dict get $setup $pin] $chosen]
    lappend edits [list $pin $chosen]
}
if {![llength $edits]} {
    error "eco_hold: no endpoint under $target ps of hold at FF, nothing to change"
}

# Cells before the change
set before [eco_cell_places $block]

remove_fillers

# Delay cells beside the loads
set added {}
set index 0
foreach edit $edits {
    lassign $edit name cell
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_eco_$index \
        -net_name hold_eco_net_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # insert_buffer may add a number to the names given, so the new cell is
    # found as the driver of the load's new net.
    set inst [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$inst eq "NULL" || [[$inst getInst] getMaster] ne [[ord::get_db] findMaster $cell]} {
        error "eco_hold: no $cell drives $name"
    }
    set inst [$inst getInst]
    utl::info FLW 702 "[$inst getName] ($cell) for $name, [$inst getPlacementStatus] at [$inst getLocation]"
    lappend added $inst
    incr index
}

eco_legalize $added
global_connect
eco_check_places $block $before {} eco_hold

# Changed nets
set changed {}
foreach inst $added {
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
utl::info FLW 701 "[llength $added] delay cells added, [dict size $changed] nets to route"

route_changed_nets_unblocked [dict keys $changed] $work/route $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $hold_dir/6_1_fill.odb
write_sdc -no_timestamp $hold_dir/6_1_fill.sdc
