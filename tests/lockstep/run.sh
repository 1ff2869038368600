#!/usr/bin/env bash
# Lockstep run of the top-level bench, the grade against release 1.1, in Verilator (see README.md)
set -uo pipefail
cd "$(dirname "$0")/../.."

grade=build/grade-900
release=build/eco
out=build/lockstep
patch_file=
expect=
only=
fills="0 1"
clk_override=
bench_misses=
design=grade/design.json
while [ $# -gt 0 ]; do
  case $1 in
    --grade) grade=$2; shift 2 ;;
    --release) release=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --tests) only=$2; shift 2 ;;
    --fills) fills=$2; shift 2 ;;
    --clk-period) clk_override=$2; shift 2 ;;
    --bench-misses) bench_misses=$2; shift 2 ;;
    *) echo "lockstep: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "lockstep FAIL: $*"
  exit 1
}

for tool in verilator python3 make patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "$design is missing"

# Copies of both trees. A tree that changes while it is copied is copied again.
snapshot() {
  local from=$1 to=$2
  for attempt in 1 2 3; do
    rm -rf "$to" && mkdir -p "$to" && cp -r "$from"/rtl "$from"/tb "$from"/sim "$to"/ || return 1
    diff -r "$from/rtl" "$to/rtl" > /dev/null && diff -r "$from/tb" "$to/tb" > /dev/null \
      && diff -r "$from/sim" "$to/sim" > /dev/null && return 0
    sleep 5
  done
  return 1
}

# The output folder is emptied first, so only a folder of an earlier run is accepted
if [ -e "$out" ] && [ ! -e "$out/.lockstep" ] && [ -n "$(ls -A "$out")" ]; then
  fail "$out holds files of something else"
fi
rm -rf "$out" && mkdir -p "$out/logs" && touch "$out/.lockstep"
snapshot "$grade" "$out/copy/grade" || fail "no stable copy of $grade"
snapshot "$release" "$out/copy/release" || fail "no stable copy of $release"
echo "lockstep: grade $grade copied to $out/copy/grade at $(date -u +%H:%M:%S) UTC"
echo "lockstep: release 1.1 $release copied to $out/copy/release"

# One bench and one set of models for both copies: the grade's must be release 1.1's
for folder in tb sim; do
  diff -r "$out/copy/grade/$folder" "$out/copy/release/$folder" > "$out/logs/$folder.diff" \
    || fail "the grade's $folder/ differs from release 1.1's (see $out/logs/$folder.diff)"
done

if [ -n "$patch_file" ]; then
  patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$out/copy/grade" < "$patch_file" > "$out/logs/patch.log" 2>&1 \
    || { cat "$out/logs/patch.log"; fail "$patch_file does not apply to the grade's copy"; }
  echo "lockstep: $patch_file applied to the grade's copy"
fi

# Renamed copies and the wrapper
python3 tests/lockstep/lockstep.py --design "$design" --grade "$out/copy/grade/rtl" \
  --release "$out/copy/release/rtl" --out "$out/src" || fail "lockstep.py could not build the sources"

# Clocks and tests from design.json. The bench's APB clock is fixed at 10 ns.
read -r clk_period pclk_period seconds < <(python3 -c "
import json, sys
design = json.load(open('$design'))
clocks = {clock['port']: clock['period_ns'] for clock in design['clocks']}
print(clocks['clk'], clocks['pclk'], design['bench']['seconds'])")
[ -n "$clk_period" ] || fail "no clk period in $design"
if [ -n "$clk_override" ]; then
  echo "lockstep: clk period $clk_override ns instead of design.json's $clk_period ns"
  clk_period=$clk_override
fi
[ "$pclk_period" = 10 ] && grep -q 'forever #5.0 pclk = ~pclk;' "$out/copy/release/tb/lart_tb.sv" \
  || fail "pclk period $pclk_period ns in $design is not the bench's 10 ns"
mapfile -t tests < <(python3 -c "
import json
for plusargs in json.load(open('$design'))['bench']['plusargs']:
    print(plusargs)")
[ ${#tests[@]} -gt 0 ] || fail "no bench tests in $design"

# Build, with the flags of the project's bench runs. Both copies share the fault package
# and the macro and clock-gate models, so a bench upset reaches both alike.
bench=$out/copy/release
mapfile -t rtl_files < "$out/src/files.txt"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module lart_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
  "$bench/tb/lart_sram_fault_pkg.sv" "$bench/tb/lart_ref_pkg.sv" "$bench/sim/fakeram7_128x64.sv" \
  "$bench/sim/ICGx1_ASAP7_75t_L.sv" "${rtl_files[@]}" "$bench/tb/lart_tb.sv" > "$out/logs/verilate.log" 2>&1 \
  || { tail -30 "$out/logs/verilate.log"; fail "Verilator could not read the sources"; }
grep -q "%Error" "$out/logs/verilate.log" && fail "Verilator errors in $out/logs/verilate.log"
make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 > "$out/logs/build.log" 2>&1 \
  || { tail -30 "$out/logs/build.log"; fail "the C++ build failed"; }
[ -x "$out/obj/bench" ] || fail "no bench binary"

# Runs
status=0
passed=0
differed=0
failed=0
missed=0
printf "%-22s %-5s %-9s %8s %s\n" test fill result seconds detail | tee "$out/summary.txt"
for plusargs in "${tests[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  if [ -n "$only" ] && ! grep -qw -- "$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')" <<< "$only"; then
    continue
  fi
  for fill in $fills; do
    log=$out/logs/$name.fill$fill.log
    # Filled with ones, the copies leave reset before the bench's first reset pulse and their
    # assertions fire on the fill, so assertions are checked in the zero-filled runs only
    asserts=
    [ "$fill" = 0 ] || asserts=+verilator+noassert
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout $((seconds * 3)) "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+$fill $asserts $plusargs \
      +period_ns=$clk_period > "$log" 2>&1
    code=$?
    elapsed=$(echo "$(date +%s.%N) - $start" | bc)
    summary=$(grep -m1 '^LOCKSTEP compared' "$log")
    difference=$(grep -m1 '^LOCKSTEP DIFF' "$log")
    if [ -n "$difference" ]; then
      result=DIFF
      detail=${difference#LOCKSTEP DIFF }
      differed=$((differed + 1))
    elif [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && grep -q 'no difference' <<< "$summary" \
         && ! grep -q '^LOCKSTEP compared 0 edges' <<< "$summary"; then
      result=pass
      detail=${summary#LOCKSTEP }
      passed=$((passed + 1))
    elif grep -q '^BENCH FAIL' "$log"; then
      # Both copies gave the bench the same ports up to here, so the bench fails on release 1.1 too
      result=benchfail
      detail="no difference until the bench stopped at $(sed -n 's/^\[\([0-9]*\)\] %Fatal.*/\1/p' "$log" | head -1) ps: $(grep -m1 '^BENCH FAIL' "$log")"
      # A listed miss of the bench itself at this period still counts, but does not fail the check
      if grep -qw -- "$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')" <<< "$bench_misses"; then
        result=benchmiss
        missed=$((missed + 1))
      else
        failed=$((failed + 1))
      fi
    else
      result=FAIL
      if [ $code -eq 124 ]; then
        detail="time-out after $((seconds * 3)) s"
      else
        detail="exit $code: $(grep -m1 'BENCH FAIL\|%Error\|Assertion\|%Fatal' "$log")"
      fi
      failed=$((failed + 1))
    fi
    printf "%-22s %-5s %-9s %8.1f %s\n" "$name" "$fill" "$result" "$elapsed" "$detail" | tee -a "$out/summary.txt"
  done
done
[ $((passed + differed + failed + missed)) -gt 0 ] || fail "no test ran"

if [ -n "$expect" ]; then
  if [ $differed -gt 0 ] && grep -q '^LOCKSTEP DIFF' "$out"/logs/*.log \
     && ! grep -h '^LOCKSTEP DIFF' "$out"/logs/*.log | grep -qv -- "$expect"; then
    echo "lockstep: every difference names '$expect', as expected"
  else
    echo "lockstep FAIL: expected differences naming '$expect', got $differed differences and $failed failures"
    status=1
  fi
elif [ $differed -gt 0 ] || [ $failed -gt 0 ]; then
  echo "lockstep FAIL: $differed runs differ, $failed runs failed, $passed passed"
  status=1
else
  echo "lockstep PASS: $passed runs, grade and release 1.1 equal at every output on every edge" \
    "$([ $missed -gt 0 ] && echo "; $missed runs of listed bench misses equal up to the bench's stop")"
fi
exit $status
