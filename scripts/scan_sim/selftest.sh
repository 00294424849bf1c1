#!/usr/bin/env bash
# Self-test of the scan simulation on faulty copies of the engine netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

make_command=$1
netlist=$2
top_netlist=$3
out=$4
cells=$5
failed=0

for file in "$netlist" "$top_netlist"; do
  if [ ! -f "$file" ]; then
    echo "scan-sim-selftest: FAIL, missing netlist $file"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# Case name, level, expected end (FAIL or PASS), Q delay, then the messages the log must contain
run_case() {
  local name=$1 level=$2 expected=$3 delay=$4
  shift 4
  local mode=${name#top-}
  mode=${mode%-*}
  local copy=$out/$name.v log=$out/$name.log note="no such file"
  if [ "$mode" != missing ]; then
    if ! note=$("${PYTHON:-python3}" scripts/scan_sim/break_chain.py --netlist "$netlist" --top bchd_engine \
        --models "$cells" --mode "$mode" --out "$copy" 2>&1); then
      echo "self-test $name: FAIL, cannot make the copy: $note"
      failed=1
      return
    fi
  fi
  $make_command -s --no-print-directory scan-sim-$level SCAN_ENGINE_NETLIST="$copy" SCAN_TOP_NETLIST="$top_netlist" \
    SCAN_SIM_DIR="$out/$name" SCAN_Q_DELAY="$delay" > "$log" 2>&1
  local status=$?
  local verdict=PASS
  [ $status -ne 0 ] && verdict=FAIL
  if [ $verdict != "$expected" ]; then
    echo "self-test $name: FAIL, the run ended in $verdict instead of $expected (see $log)"
    failed=1
    return
  fi
  for message in "$@"; do
    if ! grep -q -- "$message" "$log"; then
      echo "self-test $name: FAIL, no '$message' in $log"
      failed=1
      return
    fi
  done
  echo "self-test $name ($note): ended in $expected as expected"
  grep -m 3 -E 'broken|ERROR|FAIL|error|missing' "$log" | sed 's/^/    /'
}

run_case cross engine FAIL 0.1 "chain 0 is broken" "marker never reached scan_out" "scan-sim bchd_engine: FAIL, simulation"
run_case open engine FAIL 0.1 "has no driver" "scan_out is x" "scan-sim bchd_engine: FAIL, simulation"
run_case pin engine FAIL 0.1 "compile error"
run_case missing engine FAIL 0.1 "missing file"
run_case invert engine PASS 0.1 "chain 0: [0-9]* scan flops in the netlist (inverting)" "scan-sim bchd_engine: PASS"
run_case skew engine PASS 0.1 "scan-sim bchd_engine: PASS"

# Without the Q delay the skewed copy must lose bits, or the case above proves nothing
run_case skew-undelayed engine FAIL 0 "scan-sim bchd_engine: FAIL, simulation"

# The same short seen from the top, in every engine's chain 0
run_case top-cross top FAIL 0.1 "bchd chain 6 is broken: scan_out\[6\] runs into u_engine3 chain 0" \
  "bchd chain 6: its marker never reached" "scan-sim bchd: FAIL, simulation"

if [ $failed -ne 0 ]; then
  echo "scan-sim-selftest: FAIL"
  exit 1
fi
echo "scan-sim-selftest: PASS"
