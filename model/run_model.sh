#!/bin/sh
# Model run
#
# usage: run_model.sh SOURCE RUN_NAME OUTPUT_DIR pass|fail [CONSTANT=VALUE ...]

set -u

source=$1
name=$2
output=$3
expect=$4
shift 4

rumur=${RUMUR:-rumur}
compiler=${CC:-cc}
threads=${THREADS:-2}
time_limit=${TIME_LIMIT:-300}
flags=${RUMUR_FLAGS:-}

mkdir -p "$output" || exit 1
model="$output/$name.m"
verifier="$output/$name"
log="$output/$name.log"

# Set the constants
cp "$source" "$model" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: .*;" "$model"; then
    echo "$name: FAIL, no constant $constant in $source"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

# Generate and compile the verifier
command -v "$rumur" >/dev/null || { echo "$name: FAIL, $rumur not found"; exit 1; }
echo "$name: generating with $* (threads $threads)"
"$rumur" --threads "$threads" $flags --output "$verifier.c" "$model" > "$log" 2>&1 \
  || { echo "$name: FAIL, generation failed (see $log)"; exit 1; }
"$compiler" -std=c11 -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread >> "$log" 2>&1 \
  || { echo "$name: FAIL, compilation failed (see $log)"; exit 1; }

# Run under the time limit
start=$(date +%s)
timeout "$time_limit" "$verifier" >> "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time limit of $time_limit s reached"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, ${states:-?} states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, error found, $seconds s (trace in $log)"
  grep -m1 -A2 "error trace for\|violated" "$log" | sed 's/^/  /'
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q "error trace for\|property .* violated" "$log"; then
  message=$(grep -m1 "property .* violated" "$log")
  if [ -z "$message" ]; then
    message=$(grep -m1 -A2 "error trace for" "$log" | grep -v '^$' | tail -1)
  fi
  message=$(echo "$message" | sed 's/^[[:space:]]*//')
  echo "$name: caught, $seconds s: $message"
  exit 0
fi
echo "$name: FAIL, seeded fault not caught, $seconds s (see $log)"
exit 1
