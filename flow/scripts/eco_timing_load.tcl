# One corner and mode of a routed database on extracted parasitics, as
# sign-off reads them (sourced by the ECO timing scripts, which set
# eco_db, eco_spef, eco_corner, eco_mode and eco_library_dir)

source flow/scripts/views_libraries.tcl

foreach path [list $eco_db $eco_spef] {
    if {![file readable $path]} {
        puts "FAIL: $path cannot be read"
        exit 1
    }
}

read_db $eco_db
suppress_message STA 1212
foreach library [views_corner_libraries $::env(PLATFORM_DIR) $eco_corner $eco_library_dir] {
    read_liberty $library
}

# Constraints of the mode
set ::clock_tree_built 1
source flow/constraints/$eco_mode.sdc
source flow/constraints/interfaces.sdc
set_propagated_clock [all_clocks]
read_spef $eco_spef
