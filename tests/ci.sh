#!/usr/bin/env bash
# Checks run at every landing

cd "$(dirname "$0")/.."
jobs="${CI_JOBS:-12}"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: $name"
  local start
  start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -40 "build/ci/$name.log"
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# Accept only a sign-off verdict that leaves nothing failed
signoff_step() {
  local log="$1"
  shift
  signoff "$@" -j "$jobs" > "$log.full" 2>&1
  local code=$?
  cat "$log.full"
  tail -1 "$log.full" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' && [ $code -eq 0 ]
}

mkdir -p build/ci

# Write the SRAM views that the sign-off configurations name
step macro-views make macro-views

# Check the lock, the design description, the bench, its mutants and coverage at both levels
step bank-function signoff_step build/ci/bank-function run signoff/lq_bank.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-bank
step top-function signoff_step build/ci/top-function run signoff/mangalore_lq.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-top

# Build the partition and the top through placement
# The top reads the partition's views from its placed database here, so that CI does not
# route the partition.
step place-bank make place-bank
step place-top make place-top BANK_VIEWS_FROM=place

# Hold the placed design to the floorplan and scan targets
step floorplan-bank make check-bank
step floorplan-top make check-top BANK_VIEWS_FROM=place

# Check that every clock gate's test enable is scan_en
step clock-gates-bank python3 tests/dft/clock_gate_enable.py build/lq_bank/place.v
step clock-gates-top python3 tests/dft/clock_gate_enable.py build/mangalore_lq/place.v

# Judge constraints and taps before routing, on both placed levels
# The top reads the partition views written from the partition's placed database above.
step early-bank signoff_step build/ci/early-bank run signoff/lq_bank.toml --early build/lq_bank/place.odb --out build/ci/early-bank
step early-top signoff_step build/ci/early-top run signoff/mangalore_lq.toml --early build/mangalore_lq/place.odb --out build/ci/early-top

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
