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

source flow/scripts/scan_common.tcl
source flow/scripts/repair_common.tcl

set block [ord::get_db_block]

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
repair_design_helper
strengthen_repair_buffers $block $masters
grt_legalize

repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -verbose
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
        insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -net [get_full_name $net] \
            -buffer_name grt_scan_hold_${scan_delays}_buffer -net_name grt_scan_hold_${scan_delays}_net
        utl::info FLW 802 [format "Scan input %s: hold %.1f ps, delay cell grt_scan_hold_%d_buffer" \
            $name $slack $scan_delays]
        estimate_parasitics -global_routing
    }
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
utl::info FLW 803 "$scan_delays delay cells at scan inputs"
if {$scan_delays} {
    grt_legalize
}

# Electrical once more, since hold buffers add loads
set masters [instance_masters $block]
repair_design_helper
strengthen_repair_buffers $block $masters
grt_legalize

utl::info FLW 801 "After repair after global route:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
