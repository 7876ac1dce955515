# ECO on the routed database, against the extracted parasitics
#
# First, cells become LVT cells of the same size where that meets setup,
# slew and port skew (eco_swaps.tcl); a swap changes no wire. A clock leaf
# with pins over 95% of sign-off's clock pin slew limit at TT then gets its
# buffer moved to its loads, and only that buffer's nets are routed again
# (eco_clock_leaves.tcl). Then, only for what is still under the
# specification's sign-off margins (setup +20 ps, hold +5 ps, slew 95% of the
# limit, port registers within 45 ps of the mean, port buffers): port
# register, setup, hold and electrical repair, and a route of the changed
# nets, when ECO_ROUTE is 1 (it is 0 by default, below). When the routed
# design needs none of these the stage changes nothing, says so, and passes
# the routed database on as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_dir [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $eco_dir
set block [ord::get_db_block]

# The routed database goes on unchanged unless a repair below changes it
file copy -force $::env(RESULTS_DIR)/6_final.odb $eco_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_1_fill.sdc

# Extracted parasitics of the final report, read for each corner
# Extracting here instead would drop the router's patches from the database,
# and the detailed route below then found 760,448 markers by 40% of its first
# pass.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The mean clock arrival, which the SDC sources but the written SDC does not
source /opt/signoff/sdc.tcl
source flow/scripts/scan_common.tcl
source flow/scripts/repair_common.tcl
source flow/scripts/eco_swaps.tcl

# The sign-off slew limit (specification, "Sign-off margins"), not the flow
# SDC's repair target of 290 ps, which would have this stage repair nets
# that sign-off passes
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set slew_target [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout
set registers [port_registers $block]
report_port_registers $registers
utl::info FLW 720 [format "Before: setup %.1f ps, hold %.1f ps, %d pins over %.1f ps, port registers within %.1f ps" \
    [eco_worst max] [eco_worst min] [eco_pins_over $slew_target] $slew_target [eco_port_spread $registers]]

# Threshold-voltage swaps
set swaps [eco_swap_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_VT_HOLD_MARGIN)]
incr swaps [eco_swap_slew $slew_target]
incr swaps [eco_swap_port_skew $registers 45 20 $::env(ECO_VT_HOLD_MARGIN)]
report_port_registers $registers
utl::info FLW 721 [format "After %d swaps to LVT: setup %.1f ps, hold %.1f ps, %d pins over %.1f ps, port registers within %.1f ps" \
    $swaps [eco_worst max] [eco_worst min] [eco_pins_over $slew_target] $slew_target [eco_port_spread $registers]]

# What the swaps left under the specification's margins
set left {}
if {[eco_worst max] < 20} {
    lappend left setup
}
if {[eco_worst min] < 5} {
    lappend left hold
}
if {[eco_pins_over $slew_target] > 0} {
    lappend left slew
}
if {[eco_port_spread $registers] > 45} {
    lappend left "port skew"
}
if {[llength [bare_ports]]} {
    lappend left "bare ports"
}

# Pins over the slew target
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_target} {
        utl::info FLW 726 [format "Pin %s at %.1f ps" [get_full_name $pin] $slew]
    }
}

# Clock pins over 95% of sign-off's limit at TT, read before the swaps
set clock_pins {}
foreach path $::env(ECO_CLOCK_PINS) {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            dict set clock_pins [lindex $line 1] 1
        }
    }
    close $handle
}
set clock_pin_count [dict size $clock_pins]
if {!$clock_pin_count && ![llength $left]} {
    if {$swaps} {
        write_db $eco_dir/6_1_fill.odb
    }
    utl::info FLW 986 "Nothing to route: after $swaps swaps to LVT the routed design meets every margin on its extracted parasitics"
    exit
}
utl::info FLW 722 "Left after the swaps: [join [concat [list "$clock_pin_count clock pins at TT"] $left] {, }]"
if {$clock_pin_count} {
    source flow/scripts/eco_clock_leaves.tcl
}

# Without the route (ECO_ROUTE=0, the default) the swaps and the clock leaf
# moves are the stage's whole change, and what they left goes to sign-off as
# it is. The detailed route of a few changed nets walked the whole die on
# this design, with the guides of every net and with the changed nets'
# guides alone: first passes of 49 min (179 nets) and over 40 min (2 nets) at
# 14 threads, the latter with 508 markers at 40% of its first pass
# (runs/clean_rebuild.rst). A route of hours does not fit an ECO stage.
if {!$::env(ECO_ROUTE) || ![llength $left]} {
    if {$swaps || $clock_pin_count} {
        write_db $eco_dir/6_1_fill.odb
    }
    if {[llength $left]} {
        utl::warn FLW 727 "No route (ECO_ROUTE=0): after $swaps swaps to LVT, [join $left {, }] stays for sign-off to judge"
    }
    exit
}

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source flow/scripts/pre_global_route.tcl
global_route -start_incremental
set fillers_removed 1

# Nets whose loads change while their cells stay as they were
set moved_loads [unstage_late_port_registers $block $registers 45e-12]

# Input ports without a buffer
buffer_bare_ports eco_port

# Slew is repaired with a margin (ECO_SLEW_MARGIN, in percent of the limit),
# the specification's 5% by default. Each repair runs only for a class that
# the swaps left under its margin.
set masters [instance_masters $block]
if {"slew" in $left} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    strengthen_repair_buffers $block $masters
}
if {"setup" in $left} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 5 -verbose
}
if {"hold" in $left} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
        */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Timing after the repair, with wire-load estimates on the changed nets
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_port_registers $registers

# Nothing to do: no cell added, resized or moved, and no load moved by the
# repairs on the extracted parasitics
set changed_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed_count
    }
}
if {$changed_count == 0 && ![llength $moved_loads]} {
    utl::warn FLW 723 "No repair changed a cell for what the swaps left ([join $left {, }]); the database goes on with the swaps only"
    if {$swaps} {
        filler_placement $::env(FILL_CELLS)
        global_connect
        write_db $eco_dir/6_1_fill.odb
    }
    exit
}
utl::info FLW 985 "$changed_count cells added, resized or moved; [llength $moved_loads] clock nets with moved loads"

# Slew and capacitance once more, on placement estimates
# Up to here the timer reads the extracted parasitics for the old nets but has
# only wire-load estimates for the nets that the repairs make (EST-0027), and
# a mix of placement estimates and the SPEF stops the resizer (EST-0104). In
# the fifth run that left a delay cell driving a net of about 100 um: 508 ps
# of slew at SS and 27.25 fF against 23.04 at sign-off. Every net is now
# estimated from placement for one more slew and capacitance repair. Hold is
# not repaired again on these estimates: a trial found 1,159 endpoints under
# the margin there and put in 1,182 buffers, and its port registers read up
# to 79.8 ps late, against 46.9 with the extracted clock nets.
estimate_parasitics -placement
report_check_types -violators -max_slew -max_capacitance
set masters [instance_masters $block]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
strengthen_repair_buffers $block $masters
report_check_types -violators -max_slew -max_capacitance

# Only new, resized and moved cells may move in legalization, and each new or
# resized cell keeps a site free on either side for its pin access. (With
# this padding and without it, the markers named below stayed the same.)
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed_insts $inst
    }
}
source flow/scripts/eco_route.tcl
eco_legalize $changed_insts

# Supply pins of the new cells
# Without this the new cells' supply pins belong to no net, and their rails
# meet the grid's followpins as shapes of another net.
global_connect

# Nets whose cells or loads changed, for the global route and the log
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
foreach name $moved_loads {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 990 "[dict size $changed] nets changed"

global_route -end_incremental

# Only the changed nets are routed again. The whole block was routed again
# in the fifth to seventh runs (1 h 29 min to 1 h 53 min at 14 threads),
# because a route of the changed nets alone in the third and fourth runs
# kept about 500 M1 and 950 M2 spacing markers through its passes and the
# third stopped on a pin without an access point (DRT-1231); runs/eco.rst
# keeps those runs. The route stage now leaves far fewer misses for this
# stage, and a stop on such a pin is handled below.

# Route guides of the changed nets only
# With the guides of every net, the detailed route of the ECO walks the
# whole die: on the first clean rebuild of a09e6fb its first pass over 179
# changed nets took 49 min at 14 threads and left 3,480 markers, and over 4
# changed nets it was at 10% after 12 min 46 s at 4 threads
# (runs/clean_rebuild.rst). The guides of the nets that the ECO did not
# change are set aside, so that the router keeps their wires as they are
# and routes only the changed nets. A net that the router must route again
# later (DRT-1231, below) gets its guides back.
set saved_guides {}
set wired_nets {}
set kept_guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [$net getName]]} {
        incr kept_guides
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    if {[llength $guides]} {
        dict set saved_guides [$net getName] $guides
        if {[$net getWire] ne "NULL"} {
            lappend wired_nets [$net getName]
        }
        $net clearGuides
    }
}
utl::info FLW 724 "Route guides kept on $kept_guides changed nets, set aside on [dict size $saved_guides] others"

proc restore_guides {net} {
    global saved_guides
    set name [$net getName]
    if {![dict exists $saved_guides $name]} {
        return 0
    }
    foreach guide [dict get $saved_guides $name] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    dict unset saved_guides $name
    return 1
}

# Detailed route
# The router can stop on a pin without an access point on a net that the ECO
# did not touch (DRT-1231). That net's wires are then destroyed too, its
# guides come back, and the route runs again, five times at most. The router
# writes the database only at its end, so a stopped run leaves it as it was.
proc route_eco {block} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
            -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1} result]
        set output [utl::teeStringEnd]
        if {!$failed} return
        if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
            error $result
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "$result: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {![restore_guides $net] && ![llength [$net getGuides]]} {
            error "$result: net [$net getName] has no route guides to route it again"
        }
        utl::warn FLW 989 "Route $attempt stopped at $pin: net [$net getName] destroyed, route again"
    }
}
route_eco $block

# Every net whose guides were set aside keeps the wires it had
set unrouted 0
foreach name $wired_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            utl::warn FLW 725 "Net $name lost its wires in the route"
        }
    }
}
if {$unrouted} {
    error "eco: $unrouted nets whose guides were set aside lost their wires in the route"
}

# Antenna rules on the rerouted nets
# Rerouted long nets can break the antenna rules again. As in the route
# stage, diodes go in and the router runs again, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    global_connect
    route_eco $block
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
