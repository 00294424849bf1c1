#!/bin/bash
# Usage: check_model.sh MODEL OUTDIR EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text that the variant must stop on.

set -u
model=$1
out=$2
expect=$3
shift 3
name=${out##*/}
threads=${PROTOCOL_THREADS:-2}
limit=${PROTOCOL_TIMEOUT:-600}

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "$name: FAIL, $tool not found (the rumur package provides rumur)"
    exit 2
  fi
done

# Variant source
mkdir -p "$out" || { echo "$name: FAIL, cannot create $out"; exit 2; }
cp "$model" "$out/model.m" || exit 2
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/model.m"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 2
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/model.m"
done

# Verifier
if ! rumur --quiet --threads "$threads" --deadlock-detection off --colour off \
    "$out/model.m" --output "$out/model.c" 2> "$out/rumur.log"; then
  cat "$out/rumur.log"
  echo "$name: FAIL, rumur could not translate the model"
  exit 2
fi
if ! gcc -std=c11 -O2 -mcx16 -o "$out/verifier" "$out/model.c" -lpthread 2> "$out/gcc.log"; then
  tail -20 "$out/gcc.log"
  echo "$name: FAIL, the verifier did not compile"
  exit 2
fi

start=$(date +%s)
timeout "$limit" "$out/verifier" > "$out/verifier.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi

states=$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' "$out/verifier.log" | awk '{print $1}')
error=$(awk '/error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }
             /liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit }' "$out/verifier.log")
steps=$(grep -cE '^(Startstate|Rule) .* fired\.$' "$out/verifier.log")
summary="${states:-?} states, $seconds s"

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$out/verifier.log"; then
    echo "$name: PASS, $summary"
    exit 0
  fi
  echo "$name: FAIL, ${error:-verifier exit $status}, trace of $steps steps in $out/verifier.log"
  exit 1
fi

if [ $status -eq 0 ]; then
  echo "$name: FAIL, the variant passed but must stop on \"$expect\" ($summary)"
  exit 1
fi
if [[ "$error" != *"$expect"* ]]; then
  echo "$name: FAIL, expected \"$expect\" but got \"${error:-verifier exit $status}\""
  exit 1
fi
echo "$name: FAILS AS EXPECTED, \"$error\", trace of $steps steps, $summary"
exit 0
