# Macro placement, keep-outs and channel blockages of lbist_ctrl
#
# The mask and golden macros stand in one row along the south edge, in the
# order of the chains they serve. Their pins are all on the left edge in R0,
# so neighbours are paired back to front (MY, then R0) and each pair faces
# one routing channel between them. The schedule macros stand above the second
# golden macro, facing each other across a narrow channel.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set site_width 0.054
set row_height 0.270

# Macro origins sit on the 2.16 um grid in y, where the rows (0.27 um) and
# the M4 tracks (0.048 um) meet, so the macro pins lie on M4 tracks.
set macro_y_grid 2.16

# Macros by master, each kind in the order of its index in the instance name
proc macro_index {inst} {
    set master [[$inst getMaster] getName]
    set path [string map [list $master ""] [$inst getName]]
    if {![regexp {(\d+)\D*$} $path -> index]} {
        return -1
    }
    return [scan $index %d]
}
set schedule {}
set mask {}
set golden {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x32 { lappend schedule [list [$inst getName] $inst] }
        fakeram_256x128 { lappend mask [list [macro_index $inst] $inst] }
        fakeram7_64x256 { lappend golden [list [macro_index $inst] $inst] }
    }
}
set schedule [lmap item [lsort -index 0 $schedule] {lindex $item 1}]
set mask [lmap item [lsort -integer -index 0 $mask] {lindex $item 1}]
set golden [lmap item [lsort -integer -index 0 $golden] {lindex $item 1}]
if {[llength $schedule] != 2 || [llength $mask] != 8 || [llength $golden] != 4} {
    utl::error FLW 910 "Expected 2 schedule, 8 mask and 4 golden macros, found\
        [llength $schedule], [llength $mask] and [llength $golden]"
}

# South row, west to east, with the orientation of each macro
set row [list \
    [lindex $mask 0] MY [lindex $golden 0] R0 \
    [lindex $mask 1] MY [lindex $mask 2] R0 \
    [lindex $golden 1] MY [lindex $mask 3] R0 \
    [lindex $mask 4] MY [lindex $golden 2] R0 \
    [lindex $mask 5] MY [lindex $mask 6] R0 \
    [lindex $golden 3] MY [lindex $mask 7] R0]

# The six channels share what the macros leave of the core width.
set macro_width 0.0
foreach {inst orientation} $row {
    set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($units)}]
}
set channel [expr {($core_right - $core_left - $macro_width) / 6.0}]
utl::info FLW 911 [format "Macro row %.2f um wide, channels %.2f um" $macro_width $channel]

# Place each macro on the site grid, rounding up so that neighbours never
# overlap. The last one is pushed against the east edge of the core.
set x $core_left
set count 0
foreach {inst orientation} $row {
    set width [expr {[[$inst getMaster] getWidth] / double($units)}]
    incr count
    if {$count == [llength $row] / 2} {
        set x [expr {$core_right - $width}]
    }
    set sites [expr {int(ceil(($x - $core_left) / $site_width - 1e-6))}]
    set x [expr {$core_left + $sites * $site_width}]
    if {$x + $width > $core_right + 1e-6} {
        set x [expr {$core_left + ($sites - 1) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] \
        -orientation $orientation -exact
    set x [expr {$x + $width}]
    if {$orientation eq "MY"} {
        set x [expr {$x + $channel}]
    }
}

# Schedule macros above the second golden macro, their pair ending at its
# east edge, so they are next to the sequencer at the middle. They stand on
# the next grid line above it, inside its halo, because a row left between
# the two would have rails that no M5 strap can reach.
set base [lindex $golden 1]
set base_box [$base getBBox]
set schedule_width [expr {[[[lindex $schedule 0] getMaster] getWidth] / double($units)}]
set schedule_channel 6.48
set y [expr {[$base_box yMax] / double($units)}]
set y [expr {ceil($y / $macro_y_grid - 1e-6) * $macro_y_grid}]
set x [expr {[$base_box xMax] / double($units) - 2 * $schedule_width - $schedule_channel}]
set x [expr {$core_left + int(($x - $core_left) / $site_width) * $site_width}]
place_macro -macro_name [[lindex $schedule 0] getName] -location [list $x $y] \
    -orientation MY -exact
set x [expr {$x + $schedule_width + $schedule_channel}]
set x [expr {$core_left + int(($x - $core_left) / $site_width + 0.999) * $site_width}]
place_macro -macro_name [[lindex $schedule 1] getName] -location [list $x $y] \
    -orientation R0 -exact

# Soft blockages keep logic out of the lower part of each channel, where the
# macro pins need the tracks. Buffers from repair may still go there.
set macros [lsort -real -index 0 [lmap {inst orientation} $row {
    list [expr {[[$inst getBBox] xMin] / double($units)}] $inst
}]]
for {set i 0} {$i < [llength $macros] - 1} {incr i} {
    set west [[lindex $macros $i 1] getBBox]
    set east [[lindex $macros [expr {$i + 1}] 1] getBBox]
    set left [expr {[$west xMax] / double($units)}]
    set right [expr {[$east xMin] / double($units)}]
    if {$right - $left < 1.0} continue
    set top [expr {(min([$west yMax], [$east yMax])) / double($units) - 10.0}]
    create_blockage -region [list $left $core_bottom $right $top] -soft
}

# Every macro lies inside the core, on the site grid, and apart from the others
set placed [concat [lmap {inst orientation} $row {set inst}] $schedule]
foreach inst $placed {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($units)}]
    set bottom [expr {[$box yMin] / double($units)}]
    set sites [expr {($left - $core_left) / $site_width}]
    set rows [expr {$bottom / $macro_y_grid}]
    if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
        utl::error FLW 912 "Macro [$inst getName] is off the placement grid at ($left, $bottom)"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 913 "Macro [$inst getName] is outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 914 "Macros [$inst getName] and [$other getName] overlap"
        }
    }
}
