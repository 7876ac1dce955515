# Implementation constraints: the functional clocks with scan enable free

source flow/constraints/func.sdc

# Leave scan_en free so that the shift paths also get hold repair. It has no
# input delay, because both sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

source flow/constraints/interfaces.sdc

# Repair targets of the flow
# Placement, the clock tree stage and the repair after global route repair
# slew to 290 ps, about 9% under the Liberty limit of 320 ps, and fanout to
# 32. Extraction and routing move slew: the route stage's output had 60 pins
# over 320 ps where the global route had read none, and nets of 68 and 93
# loads sat at 321 to 329 ps after the ECO stage. Sign-off holds the
# Liberty limit, and the specification asks for 95% of it.
set_max_transition 290 [current_design]
set_max_fanout 32 [current_design]
