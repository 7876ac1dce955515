# Timing model with the groups of each pin in a fixed order
# Usage: tclsh flow/scripts/views_order_liberty.tcl MODEL ORDERED

# write_timing_model keeps the checks of an input in a map keyed by the
# address of each clock edge, so the order of timing groups under a pin
# changes from run to run. Here every pin's timing and internal_power groups
# are sorted by their attributes, and the pins of a bus by their index in
# the bus's own direction. Every other line is copied as it is.

lassign $argv source target
if {[llength $argv] != 2} {
    puts "FAIL: usage: tclsh views_order_liberty.tcl MODEL ORDERED"
    exit 1
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

if {[catch {open $source} handle]} {
    fail "$source cannot be read"
}
fconfigure $handle -translation lf -encoding iso8859-1
set lines [split [read $handle] \n]
close $handle

# Groups, one statement a line
# Each group keeps its first and last line, its own simple attributes and
# its child groups.
set identifier {[A-Za-z_][A-Za-z0-9_.]*}
set stack {}
set groups 0
set top {}
set in_comment 0
set pending ""
set pending_start 0
set index 0
foreach line $lines {
    set number [expr {$index + 1}]
    incr index

    # Comments
    set statement ""
    set rest $line
    while {$rest ne ""} {
        if {$in_comment} {
            set close [string first "*/" $rest]
            if {$close < 0} {
                set rest ""
            } else {
                set rest [string range $rest [expr {$close + 2}] end]
                set in_comment 0
            }
        } else {
            set open [string first "/*" $rest]
            if {$open < 0} {
                append statement $rest
                set rest ""
            } else {
                append statement [string range $rest 0 [expr {$open - 1}]]
                set rest [string range $rest [expr {$open + 2}] end]
                set in_comment 1
            }
        }
    }
    set statement [string trim $statement]

    # Continued lines
    if {[string index $statement end] eq "\\"} {
        if {$pending eq ""} {
            set pending_start $number
        }
        append pending [string range $statement 0 end-1] " "
        continue
    }
    if {$pending ne ""} {
        set statement "$pending$statement"
        set pending ""
        set start $pending_start
    } else {
        set start $number
    }
    if {$statement eq ""} {
        continue
    }

    if {[regexp -all {"} $statement] % 2 != 0} {
        fail "$source line $start: a string is not closed: [string trim $line]"
    }
    set bare [regsub -all {"[^"]*"} $statement {""}]
    set opens [regexp -all "\{" $bare]
    set closes [regexp -all "\}" $bare]

    if {[regexp "^($identifier)\\s*\\((.*)\\)\\s*\{\$" $bare -> kind -] && $opens == 1 && $closes == 0} {
        regexp "^$identifier\\s*\\((.*)\\)\\s*\{\$" $statement -> arguments
        set id [incr groups]
        set group_kind($id) $kind
        set group_name($id) [string trim [string trim $arguments] {"}]
        set group_start($id) [expr {$start - 1}]
        set group_attributes($id) {}
        set group_children($id) {}
        if {[llength $stack] > 0} {
            lappend group_children([lindex $stack end]) $id
        } elseif {$top ne ""} {
            fail "$source line $start: a second group at the top level"
        } else {
            set top $id
        }
        lappend stack $id
    } elseif {$bare eq "\}" } {
        if {[llength $stack] == 0} {
            fail "$source line $start: a closing brace without an open group"
        }
        set group_end([lindex $stack end]) [expr {$number - 1}]
        set stack [lrange $stack 0 end-1]
    } elseif {$opens > 0 || $closes > 0} {
        fail "$source line $start: cannot read: [string trim $line]"
    } elseif {[regexp "^($identifier)\\s*:\\s*(\\S.*?)\\s*;?\$" $statement -> name value]} {
        if {[llength $stack] == 0} {
            fail "$source line $start: an attribute outside the library group"
        }
        dict set group_attributes([lindex $stack end]) $name [string trim $value {"}]
    } elseif {[regexp "^$identifier\\s*\\(.*\\)\\s*;?\$" $statement]} {
        if {[llength $stack] == 0} {
            fail "$source line $start: an attribute outside the library group"
        }
    } else {
        fail "$source line $start: cannot read: [string trim $line]"
    }
}
if {$in_comment} {
    fail "$source: a comment is not closed"
}
if {$pending ne ""} {
    fail "$source line $pending_start: the last line is continued"
}
if {[llength $stack] > 0} {
    set id [lindex $stack end]
    fail "$source line [expr {$group_start($id) + 1}]: group $group_kind($id) ($group_name($id)) is not closed"
}
if {$top eq "" || $group_kind($top) ne "library"} {
    fail "$source holds no library group"
}

# Bus directions from the library's types
set descending [dict create]
foreach id $group_children($top) {
    if {$group_kind($id) eq "type"} {
        set attributes $group_attributes($id)
        if {![dict exists $attributes bit_from] || ![dict exists $attributes bit_to]} {
            fail "$source line [expr {$group_start($id) + 1}]: type $group_name($id) has no bit_from or bit_to"
        }
        dict set descending $group_name($id) [expr {[dict get $attributes bit_from] > [dict get $attributes bit_to]}]
    }
}

# Sort keys, compared element by element
proc compare_keys {first second} {
    foreach one $first other $second {
        set order [string compare $one $other]
        if {$order != 0} {
            return $order
        }
    }
    return 0
}

proc attribute {id name} {
    global group_attributes
    if {[dict exists $group_attributes($id) $name]} {
        return [dict get $group_attributes($id) $name]
    }
    return ""
}

proc text_of {id} {
    global lines group_start group_end
    return [join [lrange $lines $group_start($id) $group_end($id)] \n]
}

proc where {id} {
    global source group_start
    return "$source line [expr {$group_start($id) + 1}]"
}

# A list of the children in their fixed order, slot by slot
proc placement {parent} {
    global group_kind group_name group_children group_attributes descending
    set children $group_children($parent)
    set kind $group_kind($parent)
    set sorted [dict create]

    if {$kind in {pin bus bundle}} {
        set timing {}
        set power {}
        foreach id $children {
            if {$group_kind($id) eq "timing"} {
                set type [attribute $id timing_type]
                if {[attribute $id related_pin] eq "" && $type ni {min_clock_tree_path max_clock_tree_path}} {
                    fail "[where $id]: a timing group of $kind $group_name($parent) has no related_pin"
                }
                lappend timing [list [attribute $id related_pin] [attribute $id related_output_pin] $type \
                    [attribute $id timing_sense] [attribute $id when] [attribute $id sdf_cond] [text_of $id] $id]
            } elseif {$group_kind($id) eq "internal_power"} {
                lappend power [list [attribute $id related_pin] [attribute $id related_pg_pin] \
                    [attribute $id when] [text_of $id] $id]
            }
        }
        dict set sorted timing [lmap entry [lsort -command compare_keys $timing] {lindex $entry end}]
        dict set sorted internal_power [lmap entry [lsort -command compare_keys $power] {lindex $entry end}]
    }

    if {$kind eq "bus"} {
        set type [attribute $parent bus_type]
        if {![dict exists $descending $type]} {
            fail "[where $parent]: bus $group_name($parent) has no type in the library"
        }
        set bits {}
        foreach id $children {
            if {$group_kind($id) eq "pin"} {
                if {![regexp {^(.*)\[(\d+)\]$} $group_name($id) -> bus bit] || $bus ne $group_name($parent)} {
                    fail "[where $id]: pin $group_name($id) is not a bit of bus $group_name($parent)"
                }
                lappend bits [list $bit $id]
            }
        }
        set order [expr {[dict get $descending $type] ? "-decreasing" : "-increasing"}]
        set bits [lsort -integer -index 0 $order $bits]
        for {set bit 1} {$bit < [llength $bits]} {incr bit} {
            if {[lindex $bits $bit 0] == [lindex $bits $bit-1 0]} {
                fail "[where [lindex $bits $bit 1]]: pin $group_name([lindex $bits $bit 1]) appears twice"
            }
        }
        dict set sorted pin [lmap entry $bits {lindex $entry 1}]
    }

    set placed {}
    set taken [dict create]
    foreach id $children {
        set child_kind $group_kind($id)
        if {[dict exists $sorted $child_kind]} {
            set next [expr {[dict exists $taken $child_kind] ? [dict get $taken $child_kind] : 0}]
            lappend placed [lindex [dict get $sorted $child_kind] $next]
            dict set taken $child_kind [expr {$next + 1}]
        } else {
            lappend placed $id
        }
    }
    return $placed
}

# Ordered lines of one group
set moved 0
proc emit {id} {
    global lines group_start group_end group_children moved
    set out {}
    set line $group_start($id)
    foreach child $group_children($id) replacement [placement $id] {
        lappend out {*}[lrange $lines $line [expr {$group_start($child) - 1}]]
        lappend out {*}[emit $replacement]
        if {$replacement != $child} {
            incr moved
        }
        set line [expr {$group_end($child) + 1}]
    }
    lappend out {*}[lrange $lines $line $group_end($id)]
    return $out
}

set ordered [concat [lrange $lines 0 [expr {$group_start($top) - 1}]] [emit $top] \
    [lrange $lines [expr {$group_end($top) + 1}] end]]

# Written in one step, so that a failed run leaves no model behind
set partial $target.partial
set handle [open $partial w]
fconfigure $handle -translation lf -encoding iso8859-1
puts -nonewline $handle [join $ordered \n]
close $handle
file rename -force $partial $target
puts "views_order_liberty: $target from $source, $moved groups moved"
