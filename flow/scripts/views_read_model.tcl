# One timing model read alone in a fresh sta session
# Usage: sta -no_init -no_splash -exit flow/scripts/views_read_model.tcl, with VIEWS_MODEL
# make views fails on any warning or error in this session's log.

set model $::env(VIEWS_MODEL)
if {![file readable $model]} {
    puts "FAIL: $model cannot be read"
    exit 1
}
read_liberty $model
set cells [get_lib_cells -quiet */lbist_ctrl]
if {[llength $cells] != 1} {
    puts "FAIL: $model holds [llength $cells] cells named lbist_ctrl"
    exit 1
}
set pins [get_lib_pins -quiet */lbist_ctrl/*]
puts "views_read_model: read $model, library [get_name [get_property $cells library]], [llength $pins] pins"
