# Repair after global route, on global-route parasitics
#
# The flow's own repair after global route is off (SKIP_INCREMENTAL_REPAIR),
# and this hook does it instead, before the stage writes its database:
# electrical repair to the flow SDC's targets, setup, then hold with the
# delay cells freed, a buffer for any port that hold repair left bare, and
# the global route of the changed nets. The margins (GRT_SETUP_MARGIN,
# GRT_HOLD_MARGIN) cover the measured step from these estimates to the
# extracted parasitics of the routed design: runs/closure.rst gives the
# figures.
#
# Each electrical repair here also splits any net longer than
# GRT_MAX_WIRE_LENGTH (um). These estimates read the slew at the far end of
# a long wire low: in the second clean rebuild (runs/clean_rebuild.rst) the
# one pin that failed sign-off sat behind about 140 um of wire (39 fF) and
# read 333.7 ps at SS against the limit of 320, where this stage had read
# it under the flow SDC's 290 ps.

source flow/scripts/scan_common.tcl
source flow/scripts/repair_common.tcl

set block [ord::get_db_block]

proc grt_repair_design {} {
    repair_design -verbose -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
}

proc grt_legalize {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 800 "Before repair after global route:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout

# Slew, capacitance and fanout to the flow SDC's targets, which lie under
# the sign-off limits. A repair buffer that comes out as a delay cell becomes
# BUFx2 of the same Vt.
set masters [instance_masters $block]
grt_repair_design
strengthen_repair_buffers $block $masters
grt_legalize

repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
    */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 20 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Setup once more, since hold buffers add delay to paths that also end in
# setup: in the clean rebuild of a09e6fb the hold buffers on the log word
# registers' D pins took the log read path from +34.5 to -10.6 ps here, and
# it signed off at -30.1 ps. No buffer is taken out (the hold buffers stay),
# and hold is repaired again after it.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
    */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 20 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
buffer_bare_ports grt_port
grt_legalize

# Scan inputs: more hold than the rest
# The paths from the scan inputs lost the most hold between these estimates
# and the extracted parasitics of the routed design: the global route reads
# the port nets at about twice their extracted capacitance, so the port
# buffers look slower than they are, and the port's reference register
# moves against the chain head's clock. Each scan input whose worst hold
# slack at either corner is under GRT_SCAN_HOLD_MARGIN gets a delay cell
# after its port buffer, one a round, four at most.
#
# The delay cell goes beside the loads, not beside the port buffer, so that
# the port buffer drives the long net and the delay cell a short one. In the
# clean rebuild of a09e6fb a delay cell beside the port buffer drove the
# 70 um net to the chain head of scan_in[0] (u_rx_fifo.storage[2][37]/SI)
# at 473.1 ps of slew at SS against the limit of 320, where these estimates
# had read it under 290. A scan input without a port buffer keeps its delay
# cell beside the port, where it stands for the port buffer.

# The mean of the load cells' centres of a net, in database units
proc load_centroid {net} {
    set x 0.0
    set y 0.0
    set n 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr n
    }
    if {$n == 0} {
        error "load_centroid: net [get_full_name $net] has no loads"
    }
    return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}

proc port_hold_slack {port} {
    set worst 1e9
    foreach corner {fast slow} {
        foreach path [find_timing_paths -from $port -path_delay min -corner $corner] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set scan_delays 0
unset_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]
foreach port [get_ports scan_in*] {
    set name [get_full_name $port]
    for {set round 0} {$round < 4} {incr round} {
        set slack [port_hold_slack $port]
        if {$slack >= $::env(GRT_SCAN_HOLD_MARGIN)} break
        # The net after the port buffer, or the port's own net
        set net [get_nets $name]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $loads] == 1 && [regexp {^BUF} [get_property [get_cells -of_objects $loads] ref_name]]} {
            set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $loads]]/Y]]
        }
        incr scan_delays
        set centre [load_centroid $net]
        insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -net [get_full_name $net] \
            -buffer_name grt_scan_hold_${scan_delays}_buffer -net_name grt_scan_hold_${scan_delays}_net
        # The delay cell now drives the net; legalization below finds it a site
        set delay_pin [get_pins -of_objects $net -filter "direction==output"]
        set delay_cell [sta::sta_to_db_inst [$delay_pin instance]]
        if {![string match grt_scan_hold_* [$delay_cell getName]]} {
            error "scan input $name: [$delay_cell getName] drives [get_full_name $net], not the delay cell"
        }
        # A port without a buffer keeps its delay cell beside the port
        if {$net ne [get_nets $name]} {
            $delay_cell setLocation {*}$centre
        }
        utl::info FLW 802 [format "Scan input %s: hold %.1f ps, delay cell grt_scan_hold_%d_buffer" \
            $name $slack $scan_delays]
        estimate_parasitics -global_routing
    }
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
utl::info FLW 803 "$scan_delays delay cells at scan inputs"
foreach inst [$block getInsts] {
    if {![string match grt_scan_hold_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::info FLW 804 [format "%s at (%.1f, %.1f) um" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {$scan_delays} {
    grt_legalize
}

# Electrical once more, since hold buffers add loads
set masters [instance_masters $block]
grt_repair_design
strengthen_repair_buffers $block $masters
grt_legalize

# Hold once more, since the buffers of that repair shorten wires: in a trial
# of the wire length limit from the second clean rebuild's clock tree, this
# last electrical repair put 350 buffers on 347 nets and left hold at
# +12.3 ps (an SRAM data input) against the 20 ps that the hold repair had
# reached. No setup repair follows, so a hold buffer may not leave setup
# under the placement's margin (SETUP_SLACK_MARGIN).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
    */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 20 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
buffer_bare_ports grt_port_last
grt_legalize

utl::info FLW 801 "After repair after global route:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
