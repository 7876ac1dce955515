# Routing of the LEF abstract in a small top, signals on M2 to M7

set platform $::env(PLATFORM_DIR)
set out $::env(ROUTE_DIR)
set start_time [clock milliseconds]
file mkdir $out

# Libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ABSTRACT_LEF)
read_verilog tests/cases/abstract_route/abstract_route.v
link_design abstract_route

# Floorplan
# The block stands 21.6 um inside every die edge. Its origin is a multiple
# of 2.16 um, where rows and the M4 and M5 tracks meet, so its pins sit on
# the top's tracks.
initialize_floorplan -die_area {0 0 382.32 190.08} -core_area {2.16 2.16 380.16 187.92} \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name block -origin {21.6 21.6} -status FIRM
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# Buffers 2.16 um outside the block, level with their pins
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro [$block findInst block]
set outline [$macro getBBox]
set gap [expr {round(2.16 * $units)}]
foreach inst [$block getInsts] {
    if {$inst eq $macro} {
        continue
    }
    set pin_box ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $macro} {
                set pin_box [$other getBBox]
            }
        }
    }
    if {$pin_box eq ""} {
        utl::error FLW 600 "[$inst getName] drives no pin of the block"
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box yMax] == [$outline yMax]} {
        set y [expr {[$outline yMax] + $gap}]
    } elseif {[$pin_box yMin] == [$outline yMin]} {
        set y [expr {[$outline yMin] - $gap - $height}]
    } else {
        set x [expr {[$outline xMin] - $gap - $width}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Two buffers stand round a corner of the block, so that their nets run
# along two of its edges.
place_inst -name fabric_clk_buffer -location {60.48 176.04} -status PLACED
place_inst -name scan_en_buffer -location {369.36 95.04} -status PLACED

# Top ports
place_pins -hor_layers M4 -ver_layers M5

detailed_placement
check_placement -verbose

# Supply rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_connect -grid top -layers {M1 M2}
pdngen

# Routing
# Congestion does not stop the run, so that the detailed router names any
# pin that it cannot reach, and the check judges the routed result.
set_routing_layers -signal M2-M7
global_route -verbose -allow_congestion
set report $out/drc.rpt
file delete $report
detailed_route -output_drc $report -verbose 1
write_db $out/abstract_route.odb
puts [format "abstract_route: placed and routed in %.0f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
