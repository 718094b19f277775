#!/usr/bin/env bash
# Runs an OpenROAD stage that ends in an incremental detailed route (the ECO stage,
# flow/eco_patch.tcl), with the stage's environment, its log in LOG.
# The incremental route can stop with DRT-1231 (a pin without an access point) on a pin of a net
# that the stage did not touch (runs 14 and 15). The stage then runs again with ECO_REROUTE_ALL=1,
# which removes every wire, so that the router starts from the global routes as in the first
# detailed route. Any other failure, or a second one, ends the stage with an error.
set -eo pipefail
log=$1 script=$2
openroad=${OPENROAD:-openroad -no_init -no_splash -threads 4 -exit}

if $openroad "$script" 2>&1 | tee "$log"; then
  exit 0
fi
if ! grep -q '^\[ERROR DRT-1231\]' "$log"; then
  echo "route_again: $script failed, not on DRT-1231" >&2
  exit 1
fi
mv "$log" "$log.incremental"
echo "route_again: the incremental route stopped on DRT-1231; $script runs again with every wire removed" >&2
ECO_REROUTE_ALL=1 $openroad "$script" 2>&1 | tee "$log"
