# Markers and connectivity of the routed abstract test in ROUTE_DIR

set out $::env(ROUTE_DIR)
set report $out/drc.rpt
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

set database $out/abstract_route.odb
if {![file readable $database]} {
    puts "FAIL: $database cannot be read"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Router's markers
# A clean route leaves the report empty. Each marker starts with its type,
# followed by its sources, comment and box.
set markers 0
if {![file exists $report]} {
    fail "the router wrote no report $report"
} else {
    set handle [open $report]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        set line [string trim $line]
        if {[regexp {^violation type: } $line]} {
            incr markers
        } elseif {$line ne "" && ![regexp {^(srcs:|bbox = |comment:)} $line]} {
            fail "$report line $number is not understood: $line"
        }
    }
    close $handle
}
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    fail "the database holds no DRC markers of the router"
} elseif {[$category getMarkerCount] != $markers} {
    fail "the report has $markers markers, the database [$category getMarkerCount]"
}
if {$markers > 0} {
    fail "$markers markers in $report"
}

# Connectivity
# Each net's wire is taken apart into segments and vias, and every piece
# must join one group with every pin of the net. Patches (RECT) are left
# out, because they only add metal where the wire already is. Shapes of one
# via or one pin share a group, which joins them across layers.
proc wire_shapes {wire} {
    set shapes {}
    set group 0
    set previous ""
    set width 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set previous ""
            set width [[$decoder getLayer] getWidth]
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set half [expr {$width / 2}]
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint_ext]
            } else {
                set point [concat [$decoder getPoint] $half]
            }
            if {$previous ne ""} {
                lassign $previous x0 y0 e0
                lassign $point x1 y1 e1
                set layer [[$decoder getLayer] getName]
                if {$y0 == $y1} {
                    set box [list [expr {min($x0 - $e0, $x1 - $e1)}] [expr {$y0 - $half}] \
                        [expr {max($x0 + $e0, $x1 + $e1)}] [expr {$y0 + $half}]]
                } else {
                    set box [list [expr {$x0 - $half}] [expr {min($y0 - $e0, $y1 - $e1)}] \
                        [expr {$x0 + $half}] [expr {max($y0 + $e0, $y1 + $e1)}]]
                }
                lappend shapes [list wire:[incr group] $layer {*}$box]
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            lassign $previous x y
            incr group
            foreach box [$via getBoxes] {
                lappend shapes [list wire:$group [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                    [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            set previous [list $x $y [expr {[[$decoder getLayer] getWidth] / 2}]]
            set width [[$decoder getLayer] getWidth]
        }
    }
    rename $decoder ""
    return $shapes
}

proc pin_shapes {net} {
    set shapes {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$iterm getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}

set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set terminals [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]
    if {[llength $terminals] < 2} {
        continue
    }
    incr nets
    set pins [pin_shapes $net]
    set names [lsort -unique [lmap shape $pins {lindex $shape 0}]]
    foreach terminal $terminals {
        if {$terminal ni $names} {
            fail "pin $terminal of net [$net getName] has no shape"
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "net [$net getName] has no wire"
        continue
    }

    # Shapes that overlap or abut on one layer, or share a group, are joined.
    set shapes [concat [wire_shapes $wire] $pins]
    set count [llength $shapes]
    set parents {}
    for {set index 0} {$index < $count} {incr index} {
        lappend parents $index
    }
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $shapes $first] group layer x0 y0 x1 y1
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $shapes $second] other_group other_layer u0 v0 u1 v1
            if {$group eq $other_group || ($layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1)} {
                lset parents [root $parents $second] [root $parents $first]
            }
        }
    }
    set wire_count [expr {$count - [llength $pins]}]
    set anchor [root $parents $wire_count]
    set apart {}
    set pieces {}
    for {set index 0} {$index < $count} {incr index} {
        set group [root $parents $index]
        if {$group == $anchor} {
            continue
        }
        if {$index < $wire_count} {
            lappend pieces $group
        } else {
            lappend apart [lindex $shapes $index 0]
        }
    }
    set anchor_pin [lindex $pins 0 0]
    if {[llength $apart] > 0} {
        fail "net [$net getName] does not join [join [lsort -unique $apart] {, }] to $anchor_pin"
    }
    if {[llength $pieces] > 0} {
        fail "net [$net getName] has [llength [lsort -unique $pieces]] wire pieces that do not reach $anchor_pin"
    }
}
if {$nets == 0} {
    fail "no net with two pins or more"
}

# Summary
if {$failures > 0} {
    puts "check_abstract_route: FAIL, $failures failures, $markers markers, $nets nets"
    exit 1
}
puts "check_abstract_route: PASS, $nets nets routed and connected to every pin, $markers markers"
