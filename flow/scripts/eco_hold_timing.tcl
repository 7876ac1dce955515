# Endpoint slack of the hold ECO at one corner and mode, on sign-off's parasitics

set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set out $::env(HOLD_OUT)

set eco_db $::env(HOLD_DB)
set eco_spef $::env(HOLD_SPEF)
set eco_corner $corner
set eco_mode $mode
set eco_library_dir [file dirname $out]/libraries_$corner
source flow/scripts/eco_timing_load.tcl

# Endpoints
# At the fast corner: every endpoint whose hold slack is under the limit.
# At the slow corner: the setup slack of the endpoints that the fast
# corner listed (HOLD_ENDPOINTS), which a delay cell will eat into.
set handle [open $out w]
if {$::env(HOLD_CHECK) eq "hold"} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(HOLD_BELOW)]
    foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        puts $handle [format "%s %s %.2f" $mode $pin [get_property $end slack]]
    }
    puts "eco_hold_timing: $corner $mode: [llength $ends] endpoints under $::env(HOLD_BELOW) ps of hold"
} else {
    set source [open $::env(HOLD_ENDPOINTS)]
    set pins {}
    foreach line [split [read $source] \n] {
        if {[llength $line] >= 2} {
            lappend pins [lindex $line 1]
        }
    }
    close $source
    foreach name [lsort -unique $pins] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            puts "FAIL: no pin $name"
            exit 1
        }
        set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
        set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "INF"}]
        puts $handle [format "%s %s %s" $mode $name $slack]
    }
    puts "eco_hold_timing: $corner $mode: setup slack of [llength [lsort -unique $pins]] endpoints"
}
close $handle
