#!/usr/bin/env bash
# Sign-off of both levels from the sources

cd "$(dirname "$0")/.."
jobs="${SIGNOFF_JOBS:-8}"
threads="${THREADS:-8}"
passed=0
failed=0
failures=()
mkdir -p build/release

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "signoff: $name"
  local start
  start=$(date +%s)
  if "$@" > "build/release/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -30 "build/release/$name.log"
    echo "signoff: $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# Run the sign-off command and keep its verdict
# OPEN passes the step, since every item that fails then stands in signoff/pending.
signoff_level() {
  local level="$1"
  signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" --record
  local code=$?
  [ $code -eq 0 ] && grep -Eq '"verdict": "(PASS|OPEN)"' "build/signoff/$level/report.json"
}

# Build both levels to GDS, the partition first
step macro-views make macro-views
step flow-bank make finish-bank picture-bank THREADS="$threads"
step flow-top make finish-top picture-top THREADS="$threads"

# Check that the committed feed points are those of this power grid
step power-sources sh -c "make power-sources && git diff --exit-code signoff/*.sources.toml"

# Run sign-off at each level, the partition first, since the top reads its report
step signoff-bank signoff_level lq_bank
step signoff-top signoff_level mangalore_lq

# Shift every chain of the final netlists and check the reset with four states
step scan-bank make scan-shift LEVEL=lq_bank NETLIST=build/lq_bank/final.v
step scan-top make scan-shift LEVEL=mangalore_lq NETLIST=build/mangalore_lq/final.v \
  PARTITION_NETLIST=build/lq_bank/final.v
step xcheck make xcheck

# Measure the targets that the sign-off command does not
step targets make targets TARGETS_THREADS="$threads"

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
