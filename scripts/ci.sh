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

# Steps started with step_aside run beside the ones that follow, and
# report_aside prints their lines in order once they have all ended.
aside=()
step_aside() {
  local name=$1
  shift
  (step "$name" "$@" > "build/ci/$name.step") &
  aside+=("$name")
}

report_aside() {
  wait
  local name
  for name in "${aside[@]}"; do
    cat "build/ci/$name.step"
    if grep -q "^PASS $name " "build/ci/$name.step"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  aside=()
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
# The three levels' mutants take most of the run, so they go side by side with
# each other and with the flow steps below.
for level in rdl_lane rdl_sequencer; do
  step_aside "bench-$level" verdict "signoff/$level.toml" "build/ci/signoff-$level" --only lock,design,bench,mutants -j 4
done
step_aside bench-rdl_unit verdict signoff/rdl_unit.toml build/ci/signoff-rdl_unit --only "$CI_UNIT_CHECKS" -j 6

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

# 1.1 GHZ GRADE
# The grade's lane through placement and its checks, at 909 ps.
step place-fast-rdl_lane make VARIANT=fast build/fast/rdl_lane/layout/place.odb
step floorplan-checks-fast make VARIANT=fast CHECK_STAGE=place check-rdl_lane
report_aside

# EARLY SIGN-OFF OF EVERY LEVEL
step_aside early-rdl_lane verdict signoff/rdl_lane.toml build/ci/early-rdl_lane -j 2 \
  --early build/rdl_lane/layout/place.def
step_aside early-rdl_sequencer verdict signoff/rdl_sequencer.toml build/ci/early-rdl_sequencer -j 2 \
  --early build/rdl_sequencer/synth/synth.v
step_aside early-rdl_unit verdict signoff/rdl_unit.toml build/ci/early-rdl_unit -j 2 \
  --early build/rdl_unit/synth/synth.v
step_aside early-rdl_lane_compact verdict signoff/rdl_lane_compact.toml build/ci/early-rdl_lane_compact -j 2 \
  --early build/compact/rdl_lane/layout/place.def
step_aside early-rdl_sequencer_compact verdict signoff/rdl_sequencer_compact.toml build/ci/early-rdl_sequencer_compact -j 2 \
  --early build/rdl_sequencer/synth/synth.v
step_aside early-rdl_unit_compact verdict signoff/rdl_unit_compact.toml build/ci/early-rdl_unit_compact -j 2 \
  --early build/rdl_unit_eco/synth/synth.v
step_aside early-rdl_lane_fast verdict signoff/rdl_lane_fast.toml build/ci/early-rdl_lane_fast -j 2 \
  --early build/fast/rdl_lane/layout/place.def
step_aside early-rdl_sequencer_fast verdict signoff/rdl_sequencer_fast.toml build/ci/early-rdl_sequencer_fast -j 2 \
  --early build/rdl_sequencer/synth/synth.v
step_aside early-rdl_unit_fast verdict signoff/rdl_unit_fast.toml build/ci/early-rdl_unit_fast -j 2 \
  --early build/rdl_unit_eco/synth/synth.v
report_aside

# RELEASE 1.4 AND 1.5
# The patched copies of the sources, release 1.4's sequencer and release 1.5's
# top synthesized from them, and the bench and design checks of the three
# configurations.
step synth-rdl_sequencer_capacity make synth-rdl_sequencer_capacity
step synth-rdl_unit_ready make synth-rdl_unit_ready
step_aside bench-rdl_sequencer_capacity verdict signoff/rdl_sequencer_capacity.toml \
  build/ci/signoff-rdl_sequencer_capacity --only lock,design,bench -j 4
step_aside bench-rdl_unit_capacity verdict signoff/rdl_unit_capacity.toml build/ci/signoff-rdl_unit_capacity \
  --only lock,design,bench -j 4
step_aside bench-rdl_unit_ready verdict signoff/rdl_unit_ready.toml build/ci/signoff-rdl_unit_ready \
  --only lock,design,bench -j 4
report_aside

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
