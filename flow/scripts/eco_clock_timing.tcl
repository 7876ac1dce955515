# Register clock pins over a slew limit at one corner and mode, on the
# routed database and its extracted parasitics

set eco_db $::env(ECO_CLOCK_DB)
set eco_spef $::env(ECO_CLOCK_SPEF)
set eco_corner $::env(ECO_CLOCK_CORNER)
set eco_mode $::env(ECO_CLOCK_MODE)
set out $::env(ECO_CLOCK_OUT)
set eco_library_dir [file dirname $out]/libraries_$eco_corner
source flow/scripts/eco_timing_load.tcl

# Clock pins
set limit $::env(ECO_CLOCK_LIMIT)
set pins [sta::all_registers -clock_pins]
set slow 0
set handle [open $out.tmp w]
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        puts "FAIL: no slew at [get_full_name $pin]"
        exit 1
    }
    if {$slew > $limit} {
        puts $handle [format "%s %s %.2f" $eco_mode [get_full_name $pin] $slew]
        incr slow
    }
}
close $handle
if {![llength $pins]} {
    puts "FAIL: no register clock pins"
    exit 1
}
file rename -force $out.tmp $out
puts "eco_clock_timing: $eco_corner $eco_mode: $slow of [llength $pins] register clock pins over $limit ps"
