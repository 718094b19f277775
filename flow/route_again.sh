#!/usr/bin/env bash
# Runs an OpenROAD stage that ends in an incremental detailed route (the ECO stage,
# flow/eco_patch.tcl), with the stage's environment, its log in LOG.
# The incremental route can stop with DRT-1231 (a pin without an access point) on a pin of a net
# that the stage did not touch (runs 14 and 15). The stage then runs again with the wires of the
# nets on every pin named so far removed (ECO_REROUTE_PINS), up to RETRIES times, and after that
# with ECO_REROUTE_ALL=1, which removes every wire, so that the router starts from the global
# routes as in the first detailed route. Any other failure, or a failure of the last run, ends
# the stage with an error.
set -eo pipefail
log=$1 script=$2
retries=${RETRIES:-2}
openroad=${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}

pins=""
for ((attempt = 0; attempt <= retries; attempt++)); do
  if ECO_REROUTE_PINS="$pins" $openroad "$script" 2>&1 | tee "$log"; then
    exit 0
  fi
  if ! grep -q '^\[ERROR DRT-1231\]' "$log"; then
    echo "route_again: $script failed, not on DRT-1231" >&2
    exit 1
  fi
  new=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$new" ]; then
    echo "route_again: no pin name read from the DRT-1231 message" >&2
    exit 1
  fi
  pins="$pins $new"
  mv "$log" "$log.attempt$attempt"
  echo "route_again: the incremental route stopped on DRT-1231 at $(echo "$new" | tr '\n' ' '); pins so far:$pins" >&2
done
echo "route_again: $script runs again with every wire removed" >&2
ECO_REROUTE_ALL=1 $openroad "$script" 2>&1 | tee "$log"
