# Ports, derates and clock crossings, read after the clocks of a mode

# The functional port budgets hold in both modes, and the scan ports get a
# fifth of the core period in both.
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks core_clk] period]

# Every crossing is bounded by one functional core period, in every mode.
set crossing_delay 1111

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core_clk: chain drive and return
set_output_delay {*}$core -max 445 [get_ports chain_drive*]
set_output_delay {*}$core -min 0 [get_ports chain_drive*]
set_input_delay {*}$core -max 500 [get_ports chain_return*]
set_input_delay {*}$core -min 0 [get_ports chain_return*]

# core_clk: capture handshake
set_output_delay {*}$core -max 555 [get_ports capture_req]
set_output_delay {*}$core -min 0 [get_ports capture_req]
set_input_delay {*}$core -max 555 [get_ports capture_ack]
set_input_delay {*}$core -min 0 [get_ports capture_ack]

# fabric_clk: receive and transmit streams
set stream_inputs [get_ports {fabric_rx_data* fabric_rx_last fabric_rx_valid fabric_tx_ready}]
set stream_outputs [get_ports {fabric_rx_ready fabric_tx_data* fabric_tx_last fabric_tx_valid}]
set_input_delay {*}$fabric -max 1250 $stream_inputs
set_input_delay {*}$fabric -min 0 $stream_inputs
set_output_delay {*}$fabric -max 1250 $stream_outputs
set_output_delay {*}$fabric -min 0 $stream_outputs

# Scan ports
# Each chain holds registers of one clock, so each scan port is timed on the
# clock of the register at its end of the chain, found through the port,
# repair and hold buffers on the way. Ports that reach no register yet (before stitching) use core_clk.
# The budget is a fifth of the core period, which is 2 ns in shift mode.
set fabric_register_names {}
foreach register [all_registers -clock fabric_clk -cells] {
    dict set fabric_register_names [get_full_name $register] 1
}

proc scan_port_clock {port registers} {
    set direction [get_property $port direction]
    set other [expr {$direction eq "input" ? "Y" : "A"}]
    set nets [get_nets -quiet [get_full_name $port]]
    for {set hop 0} {$hop < 32 && [llength $nets]} {incr hop} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction==$direction"] {
            set cell [get_cells -of_objects $pin]
            if {[dict exists $registers [get_full_name $cell]]} {
                return fabric_clk
            }
            if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins [get_full_name $cell]/$other]]
            }
        }
        set nets $next
    }
    return core_clk
}

# Every scan port takes the reference found above for its clock. A mean
# arrival of its own walks every register's clock pin, which made reading the
# SDC after the clock tree take about ten minutes.
set scan_budget [expr {0.2 * $core_period}]
set reference(core_clk) $core
set reference(fabric_clk) $fabric
foreach port [get_ports scan_in*] {
    set clock [scan_port_clock $port $fabric_register_names]
    set_input_delay {*}$reference($clock) -max $scan_budget $port
    set_input_delay {*}$reference($clock) -min 0 $port
}
foreach port [get_ports scan_out*] {
    set clock [scan_port_clock $port $fabric_register_names]
    set_output_delay {*}$reference($clock) -max $scan_budget $port
    set_output_delay {*}$reference($clock) -min 0 $port
}

# Reset ports
# core_rst_n is sampled by synchronizer first stages in both domains.
# fabric_rst_n clears a reset synchronizer at once and is released through
# it. The input delays only give the ports a clock, and their paths are
# bounded below.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]

# Reset ports are asynchronous: every path from them is held to one core period.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Reset ports are asynchronous, so a hold check on them means nothing.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Clock domain crossings
# Every crossing ends at the first stage of a sync_cell (Gray pointer bits,
# reset requests and acknowledges) or starts at a FIFO storage word, which the
# read side samples only after the covering write pointer has crossed. Each is
# limited to the paths that leave its own clock, so the scan paths through
# these registers keep their checks.
set core_registers [all_registers -clock core_clk -cells]
set fabric_registers [all_registers -clock fabric_clk -cells]
set core_stages {}
set fabric_stages {}
foreach stage [get_cells -quiet *.first_stage*] {
    if {[dict exists $fabric_register_names [get_full_name $stage]]} {
        lappend fabric_stages $stage
    } else {
        lappend core_stages $stage
    }
}
set core_storage {}
set fabric_storage {}
foreach word [get_cells -quiet *fifo*storage*] {
    if {[dict exists $fabric_register_names [get_full_name $word]]} {
        lappend fabric_storage $word
    } else {
        lappend core_storage $word
    }
}

# An empty list would widen its exception to every path of the other end.
foreach {name list} [list "core_clk synchronizer first stages" $core_stages \
    "fabric_clk synchronizer first stages" $fabric_stages \
    "core_clk FIFO storage" $core_storage "fabric_clk FIFO storage" $fabric_storage] {
    if {[llength $list] == 0} {
        error "interfaces.sdc: no $name found"
    }
}

# Synchronizer inputs from fabric_clk: one core period, no clock latency.
set_max_delay $crossing_delay -ignore_clock_latency -from $fabric_registers -to $core_stages
# Synchronizer inputs from fabric_clk: the second stage absorbs any hold miss.
set_false_path -hold -from $fabric_registers -to $core_stages
# Synchronizer inputs from core_clk: one core period, no clock latency.
set_max_delay $crossing_delay -ignore_clock_latency -from $core_registers -to $fabric_stages
# Synchronizer inputs from core_clk: the second stage absorbs any hold miss.
set_false_path -hold -from $core_registers -to $fabric_stages

# Receive FIFO words into core_clk: one core period, no clock latency.
set_max_delay $crossing_delay -ignore_clock_latency -from $fabric_storage -to $core_registers
# Receive FIFO words are stable for a pointer crossing before they are read.
set_false_path -hold -from $fabric_storage -to $core_registers
# Transmit FIFO words into fabric_clk: one core period, no clock latency.
set_max_delay $crossing_delay -ignore_clock_latency -from $core_storage -to $fabric_registers
# Transmit FIFO words are stable for a pointer crossing before they are read.
set_false_path -hold -from $core_storage -to $fabric_registers
