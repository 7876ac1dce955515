# Power grid of lbist_ctrl
#
# The M1 and M2 rails climb to narrow vertical M5 straps, which meet the
# horizontal M8 straps, and those meet the vertical M9 straps. The SRAMs' M4
# pins stack up to the M9 straps that cross them. The M9 straps are placed by
# query: a VDD and VSS pair in every channel of the macro row and over every
# schedule macro, one pair over each golden macro whose pins escape over it on
# M5 to M7, and a regular pitch elsewhere. Each M9 strap has an M5 strap of
# the same net under it.

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]

# M9 strap positions
# A pair is VDD and VSS straps of 1.6 um, 3.8 um apart centre to centre, so
# it fits in a channel's row segment or over a schedule macro.
set strap_width 1.6
set pair_offset 1.9
set strap_gap 1.0
set regular_pitch 10.8
set straps {}

proc pair_fits {straps center} {
    upvar strap_width width pair_offset offset strap_gap gap
    foreach existing $straps {
        if {abs([lindex $existing 0] - ($center - $offset)) < $width + $gap ||
            abs([lindex $existing 0] - ($center + $offset)) < $width + $gap} {
            return 0
        }
    }
    return 1
}

set row {}
set schedule {}
set golden {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($units)}]
    set right [expr {[$box xMax] / double($units)}]
    switch [[$inst getMaster] getName] {
        fakeram7_256x32 { lappend schedule [list $left $right] }
        fakeram_256x128 { lappend row [list $left $right] }
        fakeram7_64x256 { lappend row [list $left $right]; lappend golden [list $left $right] }
    }
}
set row [lsort -real -index 0 $row]

# Channels between neighbours of the macro row
for {set i 0} {$i < [llength $row] - 1} {incr i} {
    set left [lindex $row $i 1]
    set right [lindex $row [expr {$i + 1}] 0]
    if {$right - $left > 2 * ($pair_offset + $strap_width)} {
        set center [expr {($left + $right) / 2.0}]
        lappend straps [list [expr {$center - $pair_offset}] VDD] [list [expr {$center + $pair_offset}] VSS]
    }
}

# Schedule macros
foreach span $schedule {
    set center [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
    if {![pair_fits $straps $center]} {
        utl::error FLW 940 "No room for a strap pair over the schedule macro at $center"
    }
    lappend straps [list [expr {$center - $pair_offset}] VDD] [list [expr {$center + $pair_offset}] VSS]
}

# Golden macros, unless a strap already crosses one
foreach span $golden {
    lassign $span left right
    set crossed 0
    foreach existing $straps {
        if {[lindex $existing 0] > $left && [lindex $existing 0] < $right} {
            set crossed 1
        }
    }
    set center [expr {($left + $right) / 2.0}]
    if {!$crossed && [pair_fits $straps $center]} {
        lappend straps [list [expr {$center - $pair_offset}] VDD] [list [expr {$center + $pair_offset}] VSS]
    }
}

# Regular pitch elsewhere, kept off the golden macros
for {set center [expr {$core_left + $regular_pitch / 2.0}]} {$center < $core_right - $pair_offset - $strap_width} \
    {set center [expr {$center + $regular_pitch}]} {
    set over_golden 0
    foreach span $golden {
        if {$center + $pair_offset + $strap_width > [lindex $span 0] &&
            $center - $pair_offset - $strap_width < [lindex $span 1]} {
            set over_golden 1
        }
    }
    if {!$over_golden && [pair_fits $straps $center]} {
        lappend straps [list [expr {$center - $pair_offset}] VDD] [list [expr {$center + $pair_offset}] VSS]
    }
}
set straps [lsort -real -index 0 $straps]
utl::info FLW 941 "[llength $straps] M9 straps"

# Standard-cell grid
# Rails reach M9 only through M5 straps of 0.12 um. A stack from the rails
# straight to M9 would leave a bar as wide as the M9 strap on every layer
# from M3 to M8 at each rail, which closes those layers under the straps.
set rail_strap_width 0.12
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $straps {
    lassign $strap center net
    add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -pitch $regular_pitch \
        -offset [expr {$center - $rail_strap_width / 2.0 - $core_left}] -number_of_straps 1 -nets $net
}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing 3.8 -pitch 21.6 -offset 5.4
foreach strap $straps {
    lassign $strap center net
    set offset [expr {$center - $strap_width / 2.0 - $core_left}]
    add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $regular_pitch \
        -offset $offset -number_of_straps 1 -nets $net
}

# Cuts from V5 up need a wider pitch than pdngen's default to meet the kit's
# via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The macros' horizontal M4 supply pins reach the M9 straps that cross them.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

# The flow calls pdngen once more after this script, so nothing is left for it.
pdngen -reset
