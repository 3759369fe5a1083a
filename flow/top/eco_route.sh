#!/usr/bin/env bash
# Top ECO routing, round by round
#
# usage: flow/top/eco_route.sh ECO_IN ECO_OUT THREADS
# Each round is an OpenROAD session of its own. A round that leaves router
# violations writes the next round's database, and the last round writes
# ECO_OUT.odb.

set -euo pipefail

eco_in=$1
eco_out=$2
threads=$3
out=build/fbc_top
rm -f "$out/${eco_out}"_round*.odb "$out/${eco_out}.odb"

round=1
while true; do
  echo "eco route: round $round of $eco_out"
  ECO_ROUND=$round ECO_IN=$eco_in ECO_OUT=$eco_out SETTINGS=flow/top/settings.tcl OUT_DIR=$out \
    openroad -no_init -exit -threads "$threads" flow/top/eco_route.tcl 2>&1 | tee "$out/logs/${eco_out}_route$round.log"
  next=$((round + 1))
  if [ -f "$out/${eco_out}_round$next.odb" ]; then
    round=$next
    continue
  fi
  if [ ! -f "$out/$eco_out.odb" ]; then
    echo "eco route: round $round of $eco_out wrote neither $eco_out.odb nor a database for round $next"
    exit 1
  fi
  break
done
