#!/usr/bin/env bash
# Hold rounds of one mode on the routed top
set -u
stage=$1
database=$2
spef=$3
markers=$4

# A round that leaves hold missing asks for another, in a fresh session,
# because the router's callbacks make filler removal crawl in a session
# that has routed.
for round in 1 2 3; do
  echo "eco: $ECO_MODE round $round from $database"
  ECO_ROUND=$round ECO_STAGE=$stage ECO_IN=$database ECO_SPEF=$spef ECO_MARKERS=$markers \
    $OPENROAD flow/lobelia_dpi/hold_eco.tcl || exit 1
  [ -e "$BUILD_DIR/$stage.again" ] || exit 0
  database=$BUILD_DIR/$stage.odb
  spef=$BUILD_DIR/$stage.spef
  markers=$BUILD_DIR/reports/${stage}_drc.rpt
done
echo "eco: $ECO_MODE, hold still misses after 3 rounds"
rm -f "$BUILD_DIR/$stage.again"
