# Clock leaves with slow register clock pins at TT (sourced by eco.tcl)
#
# ECO_CLOCK_PINS names the lists of eco_clock_timing.tcl, read on the routed
# database before the swaps. A leaf whose loads sit together but far from
# its buffer gets the buffer moved to them. The leaf keeps its depth and its
# cell, so the clock arrival of its registers moves by the wire only. Every
# other cell stays where it is, and only the buffer's two nets are routed
# again, with every other wire held (eco_route.tcl).

source flow/scripts/eco_route.tcl

# Leaf nets of the slow pins
set leaf_nets {}
foreach path $::env(ECO_CLOCK_PINS) {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 3} {
            error "eco: cannot read '$line' in $path"
        }
        set pin [get_pins -quiet [lindex $line 1]]
        if {[llength $pin] != 1} {
            error "eco: no pin [lindex $line 1] ($path)"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set leaf_nets [$net getName] $net
    }
    close $handle
}

# Cells before the move
set placed_before [eco_cell_places $block]
remove_fillers

# Leaf buffers beside their loads
# The loads of a leaf must lie within 20 um of each other (half perimeter of
# their box). A leaf spread wider needs a split of its loads, which this
# step does not make.
set dbu [$block getDbUnitsPerMicron]
set moved_buffers {}
dict for {name net} $leaf_nets {
    lassign [net_driver $net] kind driver
    if {$kind ne "inst" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "eco: slow clock pins on $name, which no buffer drives"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$spread > 20} {
        error [format "eco: the %d loads of %s spread over %.1f um" [llength $xs] $name $spread]
    }
    set master [$driver getMaster]
    set x [expr {([lindex $xs 0] + [lindex $xs end] - [$master getWidth]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end] - [$master getHeight]) / 2}]
    set from [$driver getLocation]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    utl::info FLW 760 [format "Clock net %s: %s moved from (%.2f, %.2f) to its %d loads at (%.2f, %.2f)" \
        $name [$driver getName] [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
        [llength $xs] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend moved_buffers $driver
}

eco_legalize $moved_buffers
global_connect
set moved_names {}
foreach inst $moved_buffers {
    utl::info FLW 761 "[$inst getName] placed at [$inst getLocation], [$inst getOrient]"
    lappend moved_names [$inst getName]
}
eco_check_places $block $placed_before $moved_names eco

# Nets of the moved buffers
set leaf_route {}
foreach inst $moved_buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set leaf_route [$net getName] 1
        }
    }
}
route_changed_nets_unblocked [dict keys $leaf_route] $::env(OBJECTS_DIR)/eco_clock_route \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
