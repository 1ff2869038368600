#!/bin/sh
# Run one SymbiYosys task and check its verdict: check_proof.sh pass|fail:ASSERTION SBY_FILE TASK
set -eu

expect=$1
sby_file=$2
task=$3

name=$(basename "$sby_file" .sby)_$task
out=build/formal/$name
mkdir -p build/formal

# The .sby files name the RTL folder as $RTL_DIR and the broken variants as $FORMAL_CASES
if [ -z "${RTL_DIR:-}" ] || [ ! -d "$RTL_DIR" ]; then
  echo "$name: FAIL, RTL_DIR does not name an RTL folder" >&2
  exit 1
fi
if [ -z "${FORMAL_CASES:-}" ]; then
  echo "$name: FAIL, FORMAL_CASES does not name the folder of the broken variants" >&2
  exit 1
fi
export RTL_DIR FORMAL_CASES

if ! command -v sby > /dev/null; then
  echo "$name: FAIL, sby is not installed" >&2
  exit 1
fi

# sby gives its own return code for every verdict, so only the status file decides
start=$(date +%s)
sby -f -d "$out" "$sby_file" "$task" > "$out.log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
if [ ! -f "$out/status" ]; then
  echo "$name: FAIL, no verdict, see $out.log" >&2
  tail -n 5 "$out.log" >&2
  exit 1
fi
verdict=$(cut -d ' ' -f 1 "$out/status")
mode=$(sed -n 's/^mode \([a-z]*\)$/\1/p' "$out/config.sby")

# A time-out, an unknown or an error fails whatever was expected.
case $expect in
  pass)
    # Only an unbounded proof counts as a pass; a bounded run that finds nothing is not one.
    if [ "$mode" != prove ]; then
      echo "$name: FAIL, task runs in mode '$mode', not prove" >&2
      exit 1
    fi
    if [ "$verdict" != PASS ]; then
      echo "$name: FAIL, verdict $verdict, see $out/logfile.txt" >&2
      grep -E 'failed assertion|Unreached|TIMEOUT|UNKNOWN|ERROR' "$out/logfile.txt" | head -n 5 >&2 || true
      exit 1
    fi
    echo "$name: pass, proved in $seconds s"
    ;;
  fail:*)
    assertion=${expect#fail:}
    if [ "$verdict" != FAIL ]; then
      echo "$name: FAIL, the broken variant gave $verdict, see $out/logfile.txt" >&2
      exit 1
    fi
    failed=$(grep -o "failed assertion $assertion at [^ ]* step [0-9]*" "$out/logfile.txt" | head -n 1)
    if [ -z "$failed" ]; then
      echo "$name: FAIL, did not fail on $assertion, see $out/logfile.txt" >&2
      grep 'failed assertion' "$out/logfile.txt" >&2 || true
      exit 1
    fi
    echo "$name: fails as expected, $failed, $seconds s"
    ;;
  *)
    echo "check_proof.sh: unknown expectation $expect" >&2
    exit 1
    ;;
esac
