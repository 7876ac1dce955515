# A written SDC read on its own in sta: netlist, libraries and SPEF of every corner, no sign-off helper
# Usage: sta -no_init -no_splash -exit flow/scripts/views_sdc_check.tcl, with VIEWS_DIR, VIEWS_MODE, PLATFORM_DIR

source flow/scripts/views_libraries.tcl
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set sdc $views/lbist_ctrl_$mode.sdc

foreach path [list $views/lbist_ctrl.v $sdc] {
    if {![file readable $path]} {
        puts "FAIL: $path cannot be read"
        exit 1
    }
}

suppress_msg 1212
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach library [views_corner_libraries $platform $corner $views/work/sdc_check_$mode/$corner] {
        read_liberty -corner $corner $library
    }
}
read_verilog $views/lbist_ctrl.v
link_design lbist_ctrl

if {[info commands at_mean_arrival] ne "" || [info exists ::clock_tree_built]} {
    puts "FAIL: the sign-off helper is loaded in this session"
    exit 1
}
puts "views_sdc_check: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
    puts "FAIL: $sdc: $message"
    exit 1
}

# A load set after the SPEF is read is timed wrongly, so the SPEF comes last.
foreach corner {SS TT FF} {
    read_spef -corner $corner $views/lbist_ctrl_$corner.spef
}

# check_setup writes nothing when the constraints are clean.
set report $views/logs/sdc_check_$mode.rpt
check_setup -verbose > $report
set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
    puts $findings
    puts "FAIL: check_setup on $sdc is not clean"
    exit 1
}

# Worst slack at each corner, as a sign that every clock and budget took
report_checks -path_delay min_max -format end -group_path_count 1
puts "views_sdc_check: PASS, $sdc read without the sign-off helper, check_setup clean"
