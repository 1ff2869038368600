#!/usr/bin/env bash
# Lockstep run of the top-level bench in Verilator: the grade against release 1.1, or a layout's
# netlist against its RTL (see README.md)
set -uo pipefail
cd "$(dirname "$0")/../.."

grade=build/grade-900
release=build/eco
out=
netlist=
patch_file=
expect=
only=
fills="0 1"
clk_override=
bench_misses=
time_limit=
while [ $# -gt 0 ]; do
  case $1 in
    --grade) grade=$2; shift 2 ;;
    --release) release=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --tests) only=$2; shift 2 ;;
    --fills) fills=$2; shift 2 ;;
    --clk-period) clk_override=$2; shift 2 ;;
    --bench-misses) bench_misses=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    *) echo "lockstep: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "lockstep FAIL: $*"
  exit 1
}

# Modes. The netlist's runs take up to a hundred times as long as the RTL's, so they get a longer
# time limit and run side by side.
if [ -n "$netlist" ]; then
  design=eco/design.json
  out=${out:-build/lockstep-netlist}
  first=netlist
  second=RTL
  outputs="every compared output"
  jobs=5
  limit_factor=30
  tools="verilator python3 make timeout yosys cmp"
  [ -z "$patch_file" ] || fail "--patch changes the grade's RTL and does not apply with --netlist"
else
  design=grade/design.json
  out=${out:-build/lockstep}
  first=grade
  second="release 1.1"
  outputs="every output"
  jobs=3
  limit_factor=3
  tools="verilator python3 make patch timeout"
fi

for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "$design is missing"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "$netlist is missing"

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

# A netlist that the flow may be writing is copied again until the copy matches and is complete
snapshot_netlist() {
  local from=$1 to=$2
  for attempt in 1 2 3; do
    cp "$from" "$to" || return 1
    cmp -s "$from" "$to" && [ "$(grep -v '^\s*$' "$to" | tail -n 1)" = endmodule ] && return 0
    sleep 30
  done
  return 1
}

# The output folder is emptied first, so only a folder of an earlier run is accepted
if [ -e "$out" ] && [ ! -e "$out/.lockstep" ] && [ -n "$(ls -A "$out")" ]; then
  fail "$out holds files of something else"
fi
rm -rf "$out" && mkdir -p "$out/logs" "$out/results" && touch "$out/.lockstep"
if [ -n "$netlist" ]; then
  snapshot "$release" "$out/copy/release" || fail "no stable copy of $release"
  snapshot_netlist "$netlist" "$out/copy/netlist.v" || fail "no stable, complete copy of $netlist"
  echo "lockstep: netlist $netlist copied to $out/copy/netlist.v at $(date -u +%H:%M:%S) UTC"
  echo "lockstep: RTL $release copied to $out/copy/release"
else
  snapshot "$grade" "$out/copy/grade" || fail "no stable copy of $grade"
  snapshot "$release" "$out/copy/release" || fail "no stable copy of $release"
  echo "lockstep: grade $grade copied to $out/copy/grade at $(date -u +%H:%M:%S) UTC"
  echo "lockstep: release 1.1 $release copied to $out/copy/release"

  # One bench and one set of models for both copies: the grade's must be release 1.1's
  for folder in tb sim; do
    diff -r "$out/copy/grade/$folder" "$out/copy/release/$folder" > "$out/logs/$folder.diff" \
      || fail "the grade's $folder/ differs from release 1.1's (see $out/logs/$folder.diff)"
  done
fi

if [ -n "$patch_file" ]; then
  patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$out/copy/grade" < "$patch_file" > "$out/logs/patch.log" 2>&1 \
    || { cat "$out/logs/patch.log"; fail "$patch_file does not apply to the grade's copy"; }
  echo "lockstep: $patch_file applied to the grade's copy"
fi

# Cell models of the netlist, from the platform copy's typical Liberty as the flow's activity run
# makes them
if [ -n "$netlist" ]; then
  platform=${PLATFORM_DIR:-build/platform}
  read_commands=""
  for flavour in ${VT_LIST:-LVT SLVT}; do
    for group in AO_${flavour}_TT_nldm_211120 OA_${flavour}_TT_nldm_211120 SIMPLE_${flavour}_TT_nldm_211120 \
        INVBUF_${flavour}_TT_nldm_220122 SEQ_${flavour}_TT_nldm_220123; do
      file=$platform/lib/asap7sc7p5t_$group.lib
      [ -f "$file" ] || fail "$file is missing"
      read_commands+="read_liberty -ignore_miss_func $file; "
    done
  done
  timeout 600 yosys -q -l "$out/logs/cells.log" -p "$read_commands write_verilog -noattr $out/copy/cells.v" \
    > /dev/null 2>&1 || { tail -20 "$out/logs/cells.log"; fail "Yosys could not write cell models"; }
fi

# Renamed copies and the wrapper
if [ -n "$netlist" ]; then
  python3 tests/lockstep/lockstep.py --design "$design" --release "$out/copy/release/rtl" \
    --netlist "$out/copy/netlist.v" --cells "$out/copy/cells.v" --out "$out/src" \
    || fail "lockstep.py could not build the sources"
else
  python3 tests/lockstep/lockstep.py --design "$design" --grade "$out/copy/grade/rtl" \
    --release "$out/copy/release/rtl" --out "$out/src" || fail "lockstep.py could not build the sources"
fi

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
time_limit=${time_limit:-$((seconds * limit_factor))}

# Build, with the flags of the project's bench runs. Both copies share the fault package
# and the macro and clock-gate models, so a bench upset reaches both alike.
# The netlist is built without gate optimization, as the flow's activity run builds it, and
# without Verilator's DFG optimization, with which Verilator 5.046 gives the RTL copy another
# order of queued main-ALB misses than the RTL has and the netlist shows.
build_flags=()
[ -z "$netlist" ] || build_flags=(-fno-gate -fno-dfg -j "$jobs")
bench=$out/copy/release
mapfile -t rtl_files < "$out/src/files.txt"
build_start=$(date +%s)
timeout 3600 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY "${build_flags[@]}" -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module lart_tb -o bench --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
  "$bench/tb/lart_sram_fault_pkg.sv" "$bench/tb/lart_ref_pkg.sv" "$bench/sim/fakeram7_128x64.sv" \
  "$bench/sim/ICGx1_ASAP7_75t_L.sv" "${rtl_files[@]}" "$bench/tb/lart_tb.sv" > "$out/logs/verilate.log" 2>&1 \
  || { tail -30 "$out/logs/verilate.log"; fail "Verilator could not read the sources"; }
grep -q "%Error" "$out/logs/verilate.log" && fail "Verilator errors in $out/logs/verilate.log"
timeout 3600 make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 \
  > "$out/logs/build.log" 2>&1 || { tail -30 "$out/logs/build.log"; fail "the C++ build failed"; }
[ -x "$out/obj/bench" ] || fail "no bench binary"
echo "lockstep: built in $(($(date +%s) - build_start)) s"

# One run, its summary in results/ under its place in the list
run_test() {
  local index=$1 plusargs=$2 fill=$3
  local name log asserts other start code elapsed summary difference result detail
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log=$out/logs/$name.fill$fill.log
  # Filled with ones, the copies leave reset before the bench's first reset pulse and their
  # assertions fire on the fill, so assertions are checked in the zero-filled runs only
  asserts=
  [ "$fill" = 0 ] || asserts=+verilator+noassert
  # The RTL's outputs in the first fill's run tell the other fills' runs where the RTL depends on
  # the fill
  other=
  if [ -n "$netlist" ] && [ "$fill" = "$reference_fill" ]; then
    other=+lockstep_record=$out/logs/$name.fill$fill.rtl
  elif [ -n "$netlist" ] && [ -f "$out/logs/$name.fill$reference_fill.rtl" ]; then
    other=+lockstep_other=$out/logs/$name.fill$reference_fill.rtl
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$time_limit" "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+$fill $asserts $other $plusargs \
    +period_ns=$clk_period > "$log" 2>&1
  code=$?
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  summary=$(grep -m1 '^LOCKSTEP compared' "$log")
  difference=$(grep -m1 '^LOCKSTEP DIFF' "$log")
  if [ -n "$difference" ]; then
    result=DIFF
    detail=${difference#LOCKSTEP DIFF }
  elif [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && grep -q 'no difference' <<< "$summary" \
       && ! grep -q '^LOCKSTEP compared 0 edges' <<< "$summary"; then
    result=pass
    detail=${summary#LOCKSTEP }
  elif grep -q '^BENCH FAIL' "$log"; then
    # Both copies gave the bench the same ports up to here, so the bench fails on the second copy too
    result=benchfail
    detail="no difference until the bench stopped at $(sed -n 's/^\[\([0-9]*\)\] %Fatal.*/\1/p' "$log" | head -1) ps: $(grep -m1 '^BENCH FAIL' "$log")"
    # A listed miss of the bench itself at this period still counts, but does not fail the check
    if grep -qw -- "$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')" <<< "$bench_misses"; then
      result=benchmiss
    fi
  else
    result=FAIL
    if [ $code -eq 124 ]; then
      detail="time-out after $time_limit s"
    else
      detail="exit $code: $(grep -m1 'BENCH FAIL\|%Error\|Assertion\|%Fatal' "$log")"
    fi
  fi
  printf "%-22s %-5s %-9s %8.1f %s\n" "$name" "$fill" "$result" "$elapsed" "$detail" | tee "$out/results/$index"
}

# Runs in the order of design.json. The netlist's runs go up to one per job at a time, those of
# the first fill first, so that the others can read their record.
entries=()
for plusargs in "${tests[@]}"; do
  if [ -n "$only" ] && ! grep -qw -- "$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')" <<< "$only"; then
    continue
  fi
  for fill in $fills; do
    entries+=("$(printf %03d $((${#entries[@]} + 1)))|$fill|$plusargs")
  done
done
printf "%-22s %-5s %-9s %8s %s\n" test fill result seconds detail
reference_fill=${fills%% *}
if [ -n "$netlist" ]; then
  for pass in first others; do
    for entry in "${entries[@]}"; do
      IFS='|' read -r index fill plusargs <<< "$entry"
      [ "$pass" = first ] && [ "$fill" != "$reference_fill" ] && continue
      [ "$pass" = others ] && [ "$fill" = "$reference_fill" ] && continue
      run_test "$index" "$plusargs" "$fill" &
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
    done
    wait
  done
else
  for entry in "${entries[@]}"; do
    IFS='|' read -r index fill plusargs <<< "$entry"
    run_test "$index" "$plusargs" "$fill"
  done
fi
index=${#entries[@]}

# Summary in the order of design.json
printf "%-22s %-5s %-9s %8s %s\n" test fill result seconds detail > "$out/summary.txt"
[ "$index" -gt 0 ] && cat "$out"/results/* >> "$out/summary.txt"
[ "$(ls "$out/results" | wc -l)" -eq "$index" ] || fail "$index runs started, $(ls "$out/results" | wc -l) reported"
count() {
  awk -v result="$1" 'NR > 1 && $3 == result' "$out/summary.txt" | wc -l
}
passed=$(count pass)
differed=$(count DIFF)
failed=$(($(count benchfail) + $(count FAIL)))
missed=$(count benchmiss)
[ $((passed + differed + failed + missed)) -gt 0 ] || fail "no test ran"

status=0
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
  echo "lockstep PASS: $passed runs, $first and $second equal at $outputs on every edge" \
    "$([ $missed -gt 0 ] && echo "; $missed runs of listed bench misses equal up to the bench's stop")"
fi
exit $status
