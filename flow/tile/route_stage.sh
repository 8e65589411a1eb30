#!/bin/bash
# Tile detailed route stage, and the ECO's route with ROUTE_STAGE=eco
set -u
case "${ROUTE_STAGE:-route}" in
  route) snapshots=build/csl_tile/route_snapshots ;;
  eco) snapshots=build/csl_tile/eco_snapshots ;;
  *) echo "route_stage: ROUTE_STAGE=$ROUTE_STAGE is neither route nor eco"; exit 1 ;;
esac
began=$(date +%s)
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# A stepped pass that stops on a pin without access point (DRT-1231) has
# saved its route; list the pins, whose nets the next attempt reroutes, and
# resume within what is left of ROUTE_MINUTES
for attempt in 1 2 3; do
  openroad -no_init -exit flow/tile/route.tcl 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  pins=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | awk '{print $3}')
  if [ -z "$pins" ] || ! grep -q '^Error: .*route: DRT-1231 in the pass of row' "$log"; then
    exit "$status"
  fi
  echo "$pins" >> "$snapshots/drt_noaccess.txt"
  export ROUTE_RESUME=1
  echo "route_stage: attempt $attempt stopped on DRT-1231 at $(echo "$pins" | wc -l) pins, listed in $snapshots/drt_noaccess.txt"

  # Hand the next attempt what is left of the time bound
  if [ -n "${ROUTE_MINUTES:-}" ]; then
    left=$(( ROUTE_MINUTES - ($(date +%s) - began) / 60 ))
    if [ "$left" -le 0 ]; then
      echo "route_stage: no time left of ROUTE_MINUTES=$ROUTE_MINUTES"
      exit 1
    fi
    export ROUTE_MINUTES=$left
  fi
done
echo "route_stage: three attempts stopped on DRT-1231"
exit 1
