# Repairs shared by the clock tree stage and the ECO stage

# Register clock pins with slow edges, as {clock net {pin ...}}; the limit is
# in the session's time unit (ps)
proc slow_clock_pins {limit} {
    set slow_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit} {
            set net [get_full_name [get_nets -of_objects $pin]]
            dict lappend slow_pins $net $pin
        }
    }
    return $slow_pins
}

# Pins in groups of those within 10 um of the group's first pin (Manhattan
# distance), as {{x y {pin ...}} ...} in database units
proc group_pins {pins} {
    set groups {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] group_x group_y members
            if {abs($x - $group_x) + abs($y - $group_y) < 10000} {
                lappend members $pin
                lset groups $i [list $group_x $group_y $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pin]]
        }
    }
    return $groups
}

# Buffers for register clock pins with slow edges (clock tree stage)
#
# A leaf whose far registers see a slow edge gets a buffer beside each group
# of them, on the same clock net. Prefix names the new buffers and nets.
proc buffer_slow_clock_pins {limit prefix} {
    set clock_buffers 0
    dict for {net pins} [slow_clock_pins $limit] {
        foreach group [group_pins $pins] {
            lassign $group x y members
            set name ${prefix}_$clock_buffers
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $members \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name ${name}_buffer -net_name ${name}_net
            utl::info FLW 991 "Clock net $net: [llength $members] pins behind ${name}_buffer"
            incr clock_buffers
        }
    }
    utl::info FLW 992 "$clock_buffers clock buffers for slow clock pins"
    return $clock_buffers
}

# Input ports that drive anything but buffers (bare_ports), and a buffer at
# each of them (buffer_bare_ports)
#
# Sign-off wants a buffer at each port that switches, and hold repair can
# leave a scan input driving a flop directly. Each such port gets a buffer of
# its own again. Clock ports are left to the tree.
proc bare_ports {} {
    set bare_ports {}
    foreach port [get_ports -filter "direction==input"] {
        set net [get_nets -quiet [get_full_name $port]]
        if {![llength $net] || [get_full_name $port] in {core_clk fabric_clk}} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend bare_ports $port
                break
            }
        }
    }
    return $bare_ports
}

proc buffer_bare_ports {prefix} {
    set port_buffers 0
    foreach port [bare_ports] {
        set name ${prefix}_[incr port_buffers]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $port] \
            -buffer_name ${name}_buffer -net_name ${name}_net
        utl::info FLW 993 "Buffer ${name}_buffer at port [get_full_name $port]"
    }
    return $port_buffers
}

# Registers reached from a port through logic alone, forwards from inputs and
# backwards from outputs, as a dict keyed by instance name. Clocks and the
# scan enable are no port paths.
proc port_registers {block} {
    set found {}
    set seen {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {core_clk fabric_clk scan_en}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set nets [list $net]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen $forward,[$net getName]]} continue
                dict set seen $forward,[$net getName] 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    if {$forward && ![$iterm isInputSignal]} continue
                    if {!$forward && ![$iterm isOutputSignal]} continue
                    if {[is_register $inst]} {
                        dict set found [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                            set other_net [$other getNet]
                            if {$other_net ne "NULL"} { lappend next $other_net }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

# {register {clock pin deviation}}: each port register's clock pin (odb) and
# its largest deviation from its clock's mean arrival over the loaded
# corners, in seconds. Needs the mean clock arrival of /opt/signoff/sdc.tcl,
# which the SDC sources.
proc port_register_deviations {registers} {
    set found {}
    foreach clock {core_clk fabric_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set inst [[$iterm getInst] getName]
            if {![dict exists $registers $inst]} continue
            set deviation 0.0
            dict for {corner time} $corners {
                set off [expr {$time - [dict get $means $corner]}]
                if {abs($off) > abs($deviation)} { set deviation $off }
            }
            dict set found $inst [list $iterm $deviation]
        }
    }
    return $found
}

# Late port registers behind a clock-pin stage
#
# The clock-pin step of the clock tree stage can put a stage behind a port
# balance buffer, and two chain-head registers of misr_unit[3] then ended
# 93.9 ps late at sign-off, against 55.6. Each stage that such a step added
# (prefix cts_clock) and that clocks a port register later than limit
# (seconds) is taken out: its registers go back on the net that feeds
# it. A register still late after that gets its driver sized up one step,
# BUFx4 to BUFx8 to BUFx12, for two rounds at most. Returns the clock nets
# whose loads changed, for rerouting.
proc unstage_late_port_registers {block registers limit} {
    set nets {}
    set removed 0
    dict for {name entry} [port_register_deviations $registers] {
        lassign $entry iterm deviation
        if {$deviation <= $limit} continue
        set net [$iterm getNet]
        lassign [net_driver $net] kind stage
        if {$kind ne "inst" || ![regexp {^cts_clock_\d+_buffer} [$stage getName]]} continue
        set parent [[$stage findITerm A] getNet]
        foreach load [$net getITerms] {
            if {[$load getInst] eq $stage} continue
            $load disconnect
            $load connect $parent
        }
        utl::info FLW 980 [format "Clock stage %s out, %s was %.1f ps late" [$stage getName] $name \
            [expr {$deviation * 1e12}]]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        dict set nets [$parent getName] 1
        incr removed
    }
    for {set round 0} {$round < 2} {incr round} {
        set sized 0
        dict for {name entry} [port_register_deviations $registers] {
            lassign $entry iterm deviation
            if {$deviation <= $limit} continue
            lassign [net_driver [$iterm getNet]] kind driver
            if {$kind ne "inst"} continue
            set sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
            set master [[$driver getMaster] getName]
            if {![dict exists $sizes $master]} continue
            set next [dict get $sizes $master]
            replace_cell [get_cells [$driver getName]] $next
            utl::info FLW 981 [format "Clock driver %s sized up to %s, %s was %.1f ps late" \
                [$driver getName] $next $name [expr {$deviation * 1e12}]]
            dict set nets [[$iterm getNet] getName] 1
            incr sized
        }
        if {!$sized} break
    }
    utl::info FLW 982 "$removed late clock stages taken out"
    return [dict keys $nets]
}

# The spread of the port registers around the mean, as a message, with the
# three latest registers and their clock drivers
proc report_port_registers {registers} {
    set deviations [port_register_deviations $registers]
    set order [lsort -real -decreasing -stride 2 -index {1 1} $deviations]
    set earliest [lindex $order end 1]
    set latest [lindex $order 1 1]
    utl::info FLW 983 [format "Port registers: earliest %.1f ps, latest %.1f ps from the mean" \
        [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
    foreach {name entry} [lrange $order 0 5] {
        lassign $entry iterm deviation
        lassign [net_driver [$iterm getNet]] kind driver
        utl::info FLW 984 [format "  %s %.1f ps, clock driver %s" $name [expr {$deviation * 1e12}] \
            [expr {$kind eq "inst" ? [$driver getName] : $kind}]]
    }
    return [list $earliest $latest]
}

# Instance masters by name, for strengthen_repair_buffers
proc instance_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Buffers that repair_design put in or resized since the masters were taken,
# whose master is a hold delay cell, become BUFx2 of the same Vt
# In the sixth ECO run the stage's repair_design calls put in 15 of their 24
# buffers as HB1xp67 (names load_slew* and wire*), although the delay cells
# were barred, and one of them drove a net of 68 um at 325.9 ps of slew at SS
# against the limit of 320. BUFx2 has the same pins and is one site wider.
proc strengthen_repair_buffers {block before} {
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^HB\d+xp67_ASAP7_75t_([RL])$} [$master getName] -> vt]} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$master getName]} continue
        set buffer [$db findMaster BUFx2_ASAP7_75t_$vt]
        if {$buffer eq "NULL"} {
            error "strengthen_repair_buffers: no master BUFx2_ASAP7_75t_$vt"
        }
        $inst swapMaster $buffer
        utl::info FLW 979 "Repair buffer $name: [$master getName] to BUFx2_ASAP7_75t_$vt"
        incr count
    }
    utl::info FLW 978 "$count repair buffers changed from delay cells to BUFx2"
    return $count
}
