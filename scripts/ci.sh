#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and prints one line a step.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -15 "$log" | sed 's/^/    /'
  fi
}


verdict() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@" | tee "$out.txt"
  grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.txt"
}

CI_UNIT_CHECKS=${CI_UNIT_CHECKS:-lock,design,bench,coverage,mutants}

# SPECIFICATION LOCK
step lock signoff lock

# RTL, BENCH AND MUTANTS
for level in rdl_lane rdl_sequencer; do
  step "bench-$level" verdict "signoff/$level.toml" "build/ci/signoff-$level" --only lock,design,bench,mutants -j 4
done
step bench-rdl_unit verdict signoff/rdl_unit.toml build/ci/signoff-rdl_unit --only "$CI_UNIT_CHECKS" -j 8

# FLOW THROUGH PLACEMENT OF THE LANE
step synth make synth
step place-rdl_lane make build/rdl_lane/layout/place.v
step equiv-rdl_lane make equiv-rdl_lane EQUIV_NETLIST=build/rdl_lane/layout/place.v EQUIV_REMOVE_PORTS=scan_out
step floorplan-checks make check-rdl_lane

# COMPACT DERIVATIVE
# The compact lane through placement and its checks, and the top's netlist
# from the patched sources.
step place-compact-rdl_lane make VARIANT=compact build/compact/rdl_lane/layout/place.odb
step floorplan-checks-compact make VARIANT=compact CHECK_STAGE=place check-rdl_lane
step synth-rdl_unit_eco make synth-rdl_unit_eco

# EARLY SIGN-OFF OF EVERY LEVEL
step early-rdl_lane verdict signoff/rdl_lane.toml build/ci/early-rdl_lane --early build/rdl_lane/layout/place.def
step early-rdl_sequencer verdict signoff/rdl_sequencer.toml build/ci/early-rdl_sequencer --early build/rdl_sequencer/synth/synth.v
step early-rdl_unit verdict signoff/rdl_unit.toml build/ci/early-rdl_unit --early build/rdl_unit/synth/synth.v
step early-rdl_lane_compact verdict signoff/rdl_lane_compact.toml build/ci/early-rdl_lane_compact \
  --early build/compact/rdl_lane/layout/place.def
step early-rdl_sequencer_compact verdict signoff/rdl_sequencer_compact.toml build/ci/early-rdl_sequencer_compact \
  --early build/rdl_sequencer/synth/synth.v
step early-rdl_unit_compact verdict signoff/rdl_unit_compact.toml build/ci/early-rdl_unit_compact \
  --early build/rdl_unit_eco/synth/synth.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
