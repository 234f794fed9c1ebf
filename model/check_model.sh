#!/bin/sh
# Check one Murphi model with rumur

set -eu

model=$1
expect=$2
shift 2
build=${BUILD:-../build/model}
threads=${THREADS:-2}
limit=${LIMIT:-300}

# Apply the constant settings
name=$model
for setting in "$@"; do
  name="${name}_${setting%%=*}_${setting#*=}"
done
mkdir -p "$build"
cp "$model.m" "$build/$name.m"
for setting in "$@"; do
  sed -i "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/" "$build/$name.m"
  if ! grep -q "^  ${setting%%=*}: ${setting#*=};" "$build/$name.m"; then
    echo "$name: $model.m has no constant ${setting%%=*}"
    exit 1
  fi
done

# Generate and compile the verifier
echo "$name: generating the verifier"
rumur --threads "$threads" --pack-state off --output "$build/$name.c" "$build/$name.m"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it within the time limit
echo "$name: checking, at most $limit s on $threads threads"
start=$(date +%s)
status=0
timeout "$limit" stdbuf -oL "$build/$name" > "$build/$name.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$build/$name.log" | tail -n 1 | awk '{print $1}')

# Report the outcome
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, not finished within $limit s"
  exit 1
fi
if grep -q "No error found" "$build/$name.log"; then
  if [ "$expect" = pass ]; then
    echo "$name: PASS, $states states in $elapsed s"
    exit 0
  fi
  echo "$name: FAIL, the wrong variant was not caught ($states states in $elapsed s)"
  exit 1
fi
message=$(sed -n '/error trace for the error/{n;n;p;}' "$build/$name.log" | sed 's/^[[:space:]]*//')
if [ -z "$message" ]; then
  message=$(grep -A2 "error trace for" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
fi
if [ "$expect" = fail ] && grep -q "error(s) found" "$build/$name.log"; then
  echo "$name: caught as expected, \"$message\" after $states states in $elapsed s"
  echo "$name: trace in $build/$name.log"
  exit 0
fi
echo "$name: FAIL, \"$message\" after $states states in $elapsed s"
echo "$name: trace in $build/$name.log"
exit 1
