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

# Build the partition to GDS
step macro-views make macro-views
step flow-bank make finish-bank picture-bank THREADS="$threads"

# Sign off the partition while the top is built
# The top's sign-off reads the partition's report, so it waits for this one.
echo "signoff: signoff-bank, beside the top's build"
bank_start=$(date +%s)
( jobs="${SIGNOFF_BANK_JOBS:-6}"; signoff_level lq_bank > build/release/signoff-bank.log 2>&1
  echo $? > build/release/signoff-bank.status ) &
bank_job=$!
step flow-top make finish-top picture-top THREADS="$threads"

# Check that the committed feed points are those of this power grid
step power-sources sh -c "make power-sources && git diff --exit-code signoff/*.sources.toml"

# Count the partition's sign-off once it ends
wait "$bank_job"
if [ "$(cat build/release/signoff-bank.status 2>/dev/null)" = "0" ]; then
  passed=$((passed + 1))
  echo "signoff: signoff-bank passed in $(( $(date +%s) - bank_start )) s"
else
  failed=$((failed + 1))
  failures+=("signoff-bank")
  tail -30 build/release/signoff-bank.log
  echo "signoff: signoff-bank FAILED in $(( $(date +%s) - bank_start )) s"
fi

# Sign off the top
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
