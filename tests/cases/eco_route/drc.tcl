# Markers of a whole block, by the detailed router's checker

read_db $::env(DRC_DB)
set die [[ord::get_db_block] getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(DRC_REPORT)
