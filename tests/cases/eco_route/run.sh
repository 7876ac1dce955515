#!/bin/sh
# ECO route test on ORFS's asap7 gcd: one good run, then two bad inputs that must fail
# Usage: tests/cases/eco_route/run.sh BUILD_FOLDER [BUFFERS]
set -e

BUILD=${1:?build folder}
BUFFERS=${2:-7}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LOGS=$BUILD/orfs/logs/asap7/gcd/base

make --no-print-directory platform BUILD="$BUILD"
ORFS="make --no-print-directory -f $FLOW_HOME/Makefile FLOW_HOME=$FLOW_HOME \
	DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk WORK_HOME=$BUILD/orfs \
	PLATFORM_DIR=$BUILD/platform/asap7 NUM_CORES=2"
$ORFS finish

eco() {
	name=$1
	shift
	$ORFS run RUN_SCRIPT=tests/cases/eco_route/eco_buffers.tcl RUN_LOG_NAME_STEM=$name \
		ECO_ROUTE_SCRIPT=flow/scripts/eco_route.tcl ECO_BUFFERS=$BUFFERS \
		ECO_SCRATCH="$BUILD/$name" "$@" > /dev/null 2>&1
}

# Good run, and the whole die's markers against those of the block as read
# The checks run in sessions of their own, because the router's checker keeps
# the connections that it read first.
eco eco_route
grep -E "FLW-074[0-9]" $LOGS/eco_route.log
markers() {
	DRC_DB=$1 DRC_REPORT=$2 openroad -no_init -no_splash -exit -threads 2 \
		tests/cases/eco_route/drc.tcl > $2.log 2>&1
	awk '/^violation type/ {if (line) print line; line = $0; next} {line = line " " $0} END {if (line) print line}' $2 | sort
}
markers $BUILD/orfs/results/asap7/gcd/base/6_final.odb $BUILD/eco_route/drc_before.rpt > $BUILD/eco_route/markers_before.txt
markers $BUILD/eco_route/6_eco.odb $BUILD/eco_route/drc_after.rpt > $BUILD/eco_route/markers_after.txt
echo "eco_route: $(wc -l < $BUILD/eco_route/markers_before.txt) markers on the whole die as read, $(wc -l < $BUILD/eco_route/markers_after.txt) after the ECO"
diff $BUILD/eco_route/markers_before.txt $BUILD/eco_route/markers_after.txt

# A changed net that can't be routed
if eco eco_route_unroutable ECO_FAULT=unroutable; then
	echo "FAIL: route_changed_nets passed an unroutable net"
	exit 1
fi
grep -E "^Error: .*route_changed_nets: " $LOGS/eco_route_unroutable.log

# A held net cut
if eco eco_route_cut ECO_FAULT=cut; then
	echo "FAIL: the held-wire check passed a cut net"
	exit 1
fi
grep -E "^Error: .*route_changed_nets: wires of 1 held nets changed" $LOGS/eco_route_cut.log
echo "eco_route: pass"
