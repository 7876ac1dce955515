# Bad input of the abstract route check, in BAD_DIR from the routed test in ROUTE_DIR: a wire on the wrong net and a marker

read_db $::env(ROUTE_DIR)/abstract_route.odb
set block [ord::get_db_block]

# The wire of chain_return[511] moves to chain_return[0], which leaves one
# net without a wire and the other with a wire away from its pins.
set wire [[$block findNet {block_chain_return[511]}] getWire]
$wire attach [$block findNet {block_chain_return[0]}]

# Short between two nets, written as the router writes its report. The
# marker has no shape, which the check does not read.
set category [$block findMarkerCategory DRC]
set marker [odb::dbMarker_create [odb::dbMarkerCategory_createOrGet $category Short]]
$marker setTechLayer [[ord::get_db_tech] findLayer M2]
$marker addSource [$block findNet block_scan_en]
$marker addSource [$block findNet block_core_clk]

file mkdir $::env(BAD_DIR)
$category writeTR $::env(BAD_DIR)/drc.rpt
write_db $::env(BAD_DIR)/abstract_route.odb
