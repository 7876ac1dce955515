# Route of an ECO's changed nets with every other wire held

# The detailed router walks the whole die on a routed block, and moves wires
# of nets that the ECO did not touch. Here the nets are routed in a second
# openroad session on a copy of the block, in which every other net is a
# special net whose shapes are special wires: the router takes those as
# fixed, and never reports a marker between two of them. The new wires are
# then copied into this session's block from that session's DEF.

set ::eco_route_script [file normalize [info script]]

# Routing of each regular net in a DEF, by net name
proc eco_route_def_nets {def_file} {
    set channel [open $def_file r]
    set text [read $channel]
    close $channel
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text]
    if {$first < 0 || $last < 0} {
        error "eco_route: no NETS section in $def_file"
    }
    set nets {}
    set records [split [string map [list "\n    - " \x01] \
        [string range $text [string first "\n" $text [expr {$first + 1}]] $last]] \x01]
    foreach record [lrange $records 1 end] {
        set name [lindex [split $record " "] 0]
        dict set nets $name [string trimright $record]
    }
    return $nets
}

# The routing statements of one net's DEF record, as a list of words
proc eco_route_words {record} {
    set start [string first "+ ROUTED " $record]
    if {$start < 0} {
        set start [string first "+ FIXED " $record]
    }
    if {$start < 0} {
        return {}
    }
    set words {}
    foreach word [string map {\n " " ( " ( " ) " ) "} [string range $record $start end]] {
        if {$word eq ";" || ($word eq "+" && [llength $words])} {
            break
        }
        lappend words $word
    }
    return [lrange $words 2 end]
}

# Routing points of one path: each item is {x y extension}, {via name} or
# {rect dx1 dy1 dx2 dy2}, the extension empty unless given.
proc eco_route_path_items {words index_name} {
    upvar $index_name index
    set items {}
    set x 0
    set y 0
    while {$index < [llength $words]} {
        set word [lindex $words $index]
        switch -- $word {
            NEW {
                break
            }
            ( {
                set close [lsearch -start $index $words )]
                set values [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                lappend items [list $x $y [lindex $values 2]]
                set index [expr {$close + 1}]
            }
            RECT {
                set values [lrange $words [expr {$index + 2}] [expr {$index + 5}]]
                lappend items [list rect {*}$values]
                set index [expr {$index + 7}]
            }
            VIRTUAL - MASK - STYLE - TAPERRULE {
                error "eco_route: $word in a net's routing is not supported"
            }
            default {
                lappend items [list via $word]
                incr index
            }
        }
    }
    return $items
}

# Shapes of one net's DEF routing, each {layer x1 y1 x2 y2} or {via name x y}
# With keep_spacing, the metal of a non-default rule's paths (not tapered)
# grows by the rule's spacing over the layer's, so that a router that sees
# them as fixed shapes keeps the rule's spacing from them.
proc eco_route_shapes {tech net words {keep_spacing 0}} {
    set rule [$net getNonDefaultRule]
    set shapes {}
    set index 0
    while {$index < [llength $words]} {
        if {[lindex $words $index] eq "NEW"} {
            incr index
        }
        set layer [$tech findLayer [lindex $words $index]]
        if {$layer eq "NULL"} {
            error "eco_route: net [$net getName] has no layer [lindex $words $index]"
        }
        incr index
        set taper 0
        if {[lindex $words $index] eq "TAPER"} {
            set taper 1
            incr index
        }
        set previous {}
        foreach item [eco_route_path_items $words index] {
            set width [$layer getWidth]
            set grow 0
            set keep [expr {$keep_spacing && !$taper && $rule ne "NULL"}]
            if {!$taper && $rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    set width [$layer_rule getWidth]
                    if {$keep_spacing} {
                        set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
                    }
                }
            }
            set half [expr {$width / 2}]
            switch -- [lindex $item 0] {
                via {
                    set name [lindex $item 1]
                    lassign $previous x y
                    lappend shapes [list via $name $x $y]
                    set via [$tech findVia $name]
                    if {$via eq "NULL"} {
                        set via [[$net getBlock] findVia $name]
                    }
                    if {$via eq "NULL"} {
                        error "eco_route: net [$net getName] has an unknown via $name"
                    }
                    if {$keep} {
                        foreach box [$via getBoxes] {
                            set box_layer [$box getTechLayer]
                            if {[$box_layer getType] ne "ROUTING"} continue
                            set box_rule [$rule getLayerRule $box_layer]
                            if {$box_rule eq "NULL"} continue
                            set box_grow [expr {max(0, [$box_rule getSpacing] - [$box_layer getSpacing])}]
                            lappend shapes [list [$box_layer getName] \
                                [expr {$x + [$box xMin] - $box_grow}] [expr {$y + [$box yMin] - $box_grow}] \
                                [expr {$x + [$box xMax] + $box_grow}] [expr {$y + [$box yMax] + $box_grow}]]
                        }
                    }
                    # The path goes on from the via on its other layer
                    if {[$via getBottomLayer] eq $layer} {
                        set layer [$via getTopLayer]
                    } else {
                        set layer [$via getBottomLayer]
                    }
                    set previous [list $x $y {} point]
                }
                rect {
                    lassign $previous x y
                    lassign [lrange $item 1 4] x1 y1 x2 y2
                    lappend shapes [list [$layer getName] [expr {$x + $x1 - $grow}] [expr {$y + $y1 - $grow}] \
                        [expr {$x + $x2 + $grow}] [expr {$y + $y2 + $grow}]]
                }
                default {
                    lassign $item x y extension
                    if {[llength $previous] && [lindex $previous 3] eq "point"} {
                        lassign $previous x0 y0 extension0
                        if {$extension0 eq ""} {
                            set extension0 $half
                        }
                        if {$extension eq ""} {
                            set extension1 $half
                        } else {
                            set extension1 $extension
                        }
                        if {$x0 > $x || $y0 > $y} {
                            lassign [list $x $y $extension1 $x0 $y0 $extension0] x0 y0 extension0 x1 y1 extension1
                        } else {
                            lassign [list $x $y] x1 y1
                        }
                        if {$y0 == $y1 && $x0 != $x1} {
                            lappend shapes [list [$layer getName] [expr {$x0 - $extension0 - $grow}] \
                                [expr {$y0 - $half - $grow}] [expr {$x1 + $extension1 + $grow}] [expr {$y1 + $half + $grow}]]
                        } elseif {$x0 == $x1 && $y0 != $y1} {
                            lappend shapes [list [$layer getName] [expr {$x0 - $half - $grow}] \
                                [expr {$y0 - $extension0 - $grow}] [expr {$x1 + $half + $grow}] [expr {$y1 + $extension1 + $grow}]]
                        } elseif {$x0 == $x1 && $y0 == $y1} {
                            lappend shapes [list [$layer getName] [expr {$x0 - $half - $grow}] [expr {$y0 - $half - $grow}] \
                                [expr {$x0 + $half + $grow}] [expr {$y0 + $half + $grow}]]
                        } else {
                            error "eco_route: net [$net getName] has a diagonal segment"
                        }
                    }
                    set previous [list $x $y $extension point]
                }
            }
        }
    }
    return $shapes
}

# Wiring of one net from its DEF routing
# This follows the DEF reader: a path per statement, the NDR's width unless
# the path is tapered, and patches relative to the point before them.
proc eco_route_encode {net words} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set index 0
    while {$index < [llength $words]} {
        if {[lindex $words $index] eq "NEW"} {
            incr index
        }
        set layer [$tech findLayer [lindex $words $index]]
        if {$layer eq "NULL"} {
            error "eco_route: net [$net getName] has no layer [lindex $words $index]"
        }
        incr index
        set taper 0
        if {[lindex $words $index] eq "TAPER"} {
            set taper 1
            incr index
        }
        set layer_rule "NULL"
        if {!$taper && $rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $layer]
        }
        if {$layer_rule ne "NULL"} {
            $encoder newPath $layer ROUTED $layer_rule
        } else {
            $encoder newPath $layer ROUTED
        }
        foreach item [eco_route_path_items $words index] {
            switch -- [lindex $item 0] {
                via {
                    set via [$tech findVia [lindex $item 1]]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia [lindex $item 1]]
                        if {$via eq "NULL"} {
                            error "eco_route: net [$net getName] has an unknown via [lindex $item 1]"
                        }
                        $encoder addVia $via
                    }
                }
                rect {
                    $encoder addRect {*}[lrange $item 1 4]
                }
                default {
                    lassign $item x y extension
                    if {$extension eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $extension
                    }
                }
            }
        }
    }
    $encoder end
}

# Every other net becomes a special net whose shapes are special wires
# Only in the scratch session: the router leaves a special net's regular
# wires out of its view, so they are destroyed there once copied. A patch
# odd in both sides can't be a special wire (odb returns none) and grows by
# 1 nm on its right.
proc eco_route_hold {block def_nets changed} {
    set tech [[$block getDataBase] getTech]
    set held 0
    set shapes 0
    set grown 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $changed $name]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            if {![dict exists $def_nets $name]} {
                error "eco_route: net $name is not in the DEF"
            }
            set special_wire [odb::dbSWire_create $net ROUTED]
            foreach shape [eco_route_shapes $tech $net [eco_route_words [dict get $def_nets $name]] 1] {
                if {[lindex $shape 0] eq "via"} {
                    lassign $shape - via_name x y
                    set via [$tech findVia $via_name]
                    if {$via eq "NULL"} {
                        set via [$block findVia $via_name]
                    }
                    set box [odb::dbSBox_create $special_wire $via $x $y STRIPE]
                } else {
                    lassign $shape layer_name x1 y1 x2 y2
                    if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
                        incr x2
                        incr grown
                    }
                    set box [odb::dbSBox_create $special_wire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 STRIPE]
                }
                if {$box eq "NULL"} {
                    error "eco_route: no special wire for $shape of net $name"
                }
                incr shapes
            }
            odb::dbWire_destroy $wire
        }
        $net clearGuides
        $net setSpecial
        incr held
    }
    utl::info FLW 740 "$held nets held as special nets, $shapes shapes ($grown patches grown by 1 nm)"
}

# Scratch session: route the changed nets among the held ones
proc eco_route_scratch {scratch names layers} {
    read_db $scratch/input.odb
    set block [ord::get_db_block]
    set changed {}
    foreach name $names {
        dict set changed $name 1
    }
    eco_route_hold $block [eco_route_def_nets $scratch/input.def] $changed

    # The access points stored in the database by the route stage are
    # cleared: with them the router crashed at its end, writing access points
    # back (Writer::updateDbAccessPoints), once the nets were special.
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }

    # Twenty passes at most: a route that keeps a marker that long fails.
    # On gcd, 3 markers of a blocked pin stayed through 49 passes (14 min).
    set_routing_layers -signal $layers
    global_route -allow_congestion -verbose
    detailed_route -output_drc $scratch/route_drc.rpt -droute_end_iter 20 -verbose 1
    set markers [drt::detailed_route_num_drvs]

    write_def $scratch/routed.def
    set channel [open $scratch/markers.txt w]
    puts $channel $markers
    close $channel
}

# Markers of the router's passes in a session log
proc eco_route_passes {log_file} {
    set channel [open $log_file r]
    set passes {}
    foreach line [split [read $channel] \n] {
        if {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> count]} {
            lappend passes $count
        }
    }
    close $channel
    return $passes
}

# Markers of a check_drc report that touch one of the given nets
proc eco_route_net_markers {report changed} {
    set channel [open $report r]
    set markers {}
    set type ""
    set touched 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            set touched 0
            foreach source $sources {
                if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
                    set touched 1
                }
            }
        }
        if {[regexp {^\s*bbox = (.*)$} $line -> box] && $touched} {
            lappend markers "$type ($sources) at $box"
        }
    }
    close $channel
    return $markers
}

# Every other net's wiring against the DEF written before the route
proc eco_route_check_held {scratch changed {rerouted {}}} {
    set before [eco_route_def_nets $scratch/before.def]
    write_def $scratch/after.def
    set after [eco_route_def_nets $scratch/after.def]
    if {[dict size $after] != [dict size $before]} {
        error "route_changed_nets: [dict size $before] nets before the route, [dict size $after] after"
    }
    set moved {}
    set open {}
    set block [ord::get_db_block]
    dict for {name record} $before {
        if {[dict exists $changed $name]} continue
        if {![dict exists $after $name] || [dict get $after $name] ne $record} {
            lappend moved $name
        }
        set net [$block findNet $name]
        if {![llength [eco_route_words $record]] && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend open $name
        }
    }
    # The changed nets' wiring, as the router wrote it (antenna rounds
    # excepted, which compare their own)
    set routed [eco_route_def_nets $scratch/routed.def]
    set spliced {}
    dict for {name net} $changed {
        if {[dict exists $routed $name] && $name ni $rerouted
            && [eco_route_words [dict get $after $name]] ne [eco_route_words [dict get $routed $name]]} {
            lappend spliced $name
        }
    }
    if {[llength $spliced]} {
        error "route_changed_nets: wires of [llength $spliced] changed nets differ from the router's: [join [lrange $spliced 0 9] {, }]"
    }
    if {[llength $moved]} {
        error "route_changed_nets: wires of [llength $moved] held nets changed: [join [lrange $moved 0 9] {, }]"
    }
    # A net whose wires were destroyed and that is not in the list
    if {[llength $open]} {
        error "route_changed_nets: [llength $open] held nets have no wires: [join [lrange $open 0 9] {, }]"
    }
}

# The changed nets' wires from the scratch session's DEF
proc eco_route_splice {scratch changed names} {
    set routed [eco_route_def_nets $scratch/routed.def]
    set unrouted {}
    foreach name $names {
        set net [dict get $changed $name]
        set words {}
        if {[dict exists $routed $name]} {
            set words [eco_route_words [dict get $routed $name]]
        }
        if {[llength $words]} {
            eco_route_encode $net $words
        } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted]} {
        error "route_changed_nets: [llength $unrouted] changed nets unrouted: [join [lrange $unrouted 0 9] {, }]"
    }
}

# Markers on the changed nets, by check_drc in new sessions
# A new session, since the checker in a session where it ran before keeps
# the connections that it read first: there it found 43 false markers on 16
# new nets of gcd. It checks tiles of 20 um with a wire of a changed net,
# ten a session, because one check of the whole block took over 27 GB and
# each check in a session adds to its memory. Markers between held wires
# alone are left out: the route changed none of those wires.
proc eco_route_check {scratch changed} {
    set block [ord::get_db_block]
    set tech [[$block getDataBase] getTech]
    set tile [expr {20 * [$block getDbUnitsPerMicron]}]
    set margin [$block getDbUnitsPerMicron]
    set tiles {}
    set routed [eco_route_def_nets $scratch/routed.def]
    dict for {name net} $changed {
        if {![dict exists $routed $name]} continue
        foreach shape [eco_route_shapes $tech $net [eco_route_words [dict get $routed $name]]] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - - x1 y1
                set x2 $x1
                set y2 $y1
            } else {
                lassign $shape - x1 y1 x2 y2
            }
            for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
                for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
                    dict set tiles "$x $y" 1
                }
            }
        }
    }

    write_db $scratch/routed.odb
    foreach report [glob -nocomplain $scratch/check_*.rpt] {
        file delete $report
    }
    set keys [dict keys $tiles]
    set index 0
    set session 0
    for {set batch 0} {$batch < [llength $keys]} {incr batch 10} {
        set script [open $scratch/check_$session.tcl w]
        puts $script [list read_db $scratch/routed.odb]
        foreach key [lrange $keys $batch [expr {$batch + 9}]] {
            lassign $key x y
            set box [list [expr {$x * $tile - $margin}] [expr {$y * $tile - $margin}] \
                [expr {($x + 1) * $tile + $margin}] [expr {($y + 1) * $tile + $margin}]]
            puts $script [list drt::check_drc -box $box -output_file $scratch/check_$index.rpt]
            incr index
        }
        close $script
        if {[catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
                $scratch/check_$session.tcl > $scratch/check_$session.log 2>@1} result]} {
            error "route_changed_nets: the check session failed ($scratch/check_$session.log): $result"
        }
        incr session
    }
    set markers {}
    for {set report 0} {$report < $index} {incr report} {
        if {![file exists $scratch/check_$report.rpt]} {
            error "route_changed_nets: check_drc wrote no $scratch/check_$report.rpt"
        }
        lappend markers {*}[eco_route_net_markers $scratch/check_$report.rpt $changed]
    }
    utl::info FLW 751 "check_drc of [dict size $tiles] tiles in $session sessions"
    return [lsort -unique $markers]
}

# Route the named nets, every other net's wires held
# The changed nets' wires may be destroyed or not; no global route is
# needed, because the scratch session routes them globally among the held
# wires. Threads: those of this session.
proc route_changed_nets {names scratch layers} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    file mkdir $scratch

    # Changed nets
    set changed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route_changed_nets: no net $name"
        }
        if {[$net isSpecial]} {
            error "route_changed_nets: $name is a special net"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set changed $name $net
    }
    utl::info FLW 741 "Routing [dict size $changed] changed nets, every other wire held"

    # Every net's wiring before the route
    write_def $scratch/before.def

    # Scratch session
    write_db $scratch/input.odb
    write_def $scratch/input.def
    set script [open $scratch/route.tcl w]
    puts $script [list source $::eco_route_script]
    puts $script [list eco_route_scratch $scratch [dict keys $changed] $layers]
    close $script
    file delete -force $scratch/routed.def $scratch/markers.txt
    set failed [catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
        $scratch/route.tcl > $scratch/route.log 2>@1} result]
    set passes [eco_route_passes $scratch/route.log]
    utl::info FLW 742 "Markers by pass: [join $passes {, }]"
    if {$failed || ![file exists $scratch/markers.txt]} {
        error "route_changed_nets: the scratch session failed ($scratch/route.log): $result"
    }
    set channel [open $scratch/markers.txt r]
    set markers [string trim [read $channel]]
    close $channel
    if {$markers != 0} {
        # Held nets in the markers, which a new call may add to the list
        set held {}
        set channel [open $scratch/route_drc.rpt r]
        foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} [read $channel]] {
            foreach source $sources {
                if {[string match net:* $source] && ![dict exists $changed [string range $source 4 end]]} {
                    dict set held [string range $source 4 end] 1
                }
            }
        }
        close $channel
        error "route_changed_nets: $markers markers left after the route ($scratch/route_drc.rpt),\
            held nets in them: [join [dict keys $held] {, }]"
    }
    eco_route_splice $scratch $changed [dict keys $changed]

    # Markers on the changed nets in a new session
    # A routed block read again shows markers that its router did not (562
    # on the routed block, all spacing, end-of-line, corner and width markers
    # but one short against an SRAM), and so can the new wires: on the block,
    # one corner spacing at a via's edge inside an M2 wire, where the merged
    # shape has no corner, and the router, given the two nets again, placed
    # them the same way three times. Such markers are listed. A short fails
    # the route.
    set net_markers [eco_route_check $scratch $changed]
    set shorts [lsearch -all -inline $net_markers *Short*]
    utl::info FLW 749 "Check in a new session: [llength $net_markers] markers on the changed nets, [llength $shorts] shorts"
    foreach marker $net_markers {
        utl::warn FLW 752 "Marker after reading the block again: $marker"
    }
    if {[llength $shorts]} {
        error "route_changed_nets: [llength $shorts] shorts on the changed nets: [join [lrange $shorts 0 4] {; }]"
    }

    # Antennas of the changed nets
    # Diodes may go only on changed nets. They are legalized with every other
    # cell fixed, and their nets are routed again the same way.
    set rerouted {}
    for {set round 1} {1} {incr round} {
        set violating {}
        dict for {name net} $changed {
            if {[check_antennas -net $name]} {
                lappend violating $name
            }
        }
        if {![llength $violating]} break
        if {$round > 3} {
            error "route_changed_nets: antenna violations left on [llength $violating] changed nets: [join $violating {, }]"
        }
        set cells {}
        foreach inst [$block getInsts] {
            dict set cells [$inst getName] [$inst getPlacementStatus]
        }
        repair_antennas
        set diodes {}
        foreach inst [$block getInsts] {
            if {![dict exists $cells [$inst getName]]} {
                lappend diodes $inst
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed [$net getName]]} {
                        error "route_changed_nets: diode [$inst getName] on held net [$net getName]"
                    }
                }
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        utl::info FLW 744 "Antenna round $round: [llength $diodes] diodes on [llength $violating] nets"
        detailed_placement
        foreach inst [$block getInsts] {
            if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq "PLACED"} {
                $inst setPlacementStatus PLACED
            }
        }
        global_connect
        route_changed_nets $violating $scratch/antenna_$round $layers
        lappend rerouted {*}$violating
    }

    eco_route_check_held $scratch $changed $rerouted

    utl::info FLW 743 [format "Routed %d nets in %.1f s (markers by pass %s), every other net's wires unchanged" \
        [dict size $changed] [expr {([clock milliseconds] - $start) / 1000.0}] [join $passes {, }]]
}

# Route of the changed nets, with the held nets that block them
# A held wire can block a new cell's pin. The router then ends with a marker
# between it and a changed net, and that held net is routed again with the
# changed ones, three times at most. Returns the nets routed.
proc route_changed_nets_unblocked {names scratch layers} {
    set nets $names
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {route_changed_nets $nets ${scratch}_$attempt $layers} result]} {
            break
        }
        if {$attempt >= 3 || ![regexp {held nets in them: (.+)$} $result -> held]} {
            error $result
        }
        set held [split [string map {", " ,} [string trim $held]] ,]
        utl::warn FLW 703 "Route $attempt: markers with held nets [join $held {, }], which are routed again"
        lappend nets {*}$held
    }
    utl::info FLW 704 "[llength $nets] nets routed again, [expr {[llength $nets] - [llength $names]}] of them held nets that blocked the change"
    return $nets
}

# Location, master and orientation of every cell but fill
proc eco_cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $places
}

# Legalization that moves only the given cells, each with a free site on
# either side for its pin access
proc eco_legalize {insts} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    set padded {}
    foreach inst $insts {
        set cell [get_cells -quiet [$inst getName]]
        if {[llength $cell] == 1} {
            lappend padded $cell
        } else {
            utl::warn FLW 988 "No padding for [$inst getName]: the timer does not find it"
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 1 -right 1
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Every cell of an earlier eco_cell_places where it was, but those named
proc eco_check_places {block before changed context} {
    dict for {name place} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "$context: $name was removed"
        }
        if {$name ni $changed && [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne $place} {
            error "$context: $name moved or changed"
        }
    }
}
