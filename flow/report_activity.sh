#!/usr/bin/env bash
# Switching activity of the bench's workload on a layout netlist (Verilator, SAIF)
#
# usage: flow/report_activity.sh NETLIST OUT_DIR
#
# Writes OUT_DIR/workload.saif with the design under activity_bench/bench/dut. Cell models come
# from the platform copy's typical Liberty.
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: flow/report_activity.sh NETLIST OUT_DIR}
out=${2:?usage: flow/report_activity.sh NETLIST OUT_DIR}
test_name=${ACTIVITY_TEST:-workload}
seed=${ACTIVITY_SEED:-1}
period_ns=${ACTIVITY_PERIOD_NS:-1.25}
threads=${THREADS:-4}
mkdir -p "$out"

fail() {
  echo "activity FAIL: $*"
  exit 1
}

for tool in yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" tb/lart_tb.sv tb/lart_ref_pkg.sv tb/lart_sram_fault_pkg.sv sim/ICGx1_ASAP7_75t_L.sv \
    sim/fakeram7_128x64.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Cell models
read_commands=""
for flavour in ${VT_LIST:?}; do
  for group in AO_${flavour}_TT_nldm_211120 OA_${flavour}_TT_nldm_211120 SIMPLE_${flavour}_TT_nldm_211120 \
      INVBUF_${flavour}_TT_nldm_220122 SEQ_${flavour}_TT_nldm_220123; do
    file=${PLATFORM_DIR:?}/lib/asap7sc7p5t_$group.lib
    [ -f "$file" ] || fail "$file is missing"
    read_commands+="read_liberty -ignore_miss_func $file; "
  done
done
yosys -q -l "$out/cells.log" -p "$read_commands write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || { tail -20 "$out/cells.log"; fail "Yosys could not write cell models"; }

# The bench inside a wrapper that opens the SAIF over the design only
cat > "$out/activity_bench.sv" << 'EOF'
`timescale 1ns/1ps
module activity_bench;
  lart_tb bench ();
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path)) path = "workload.saif";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end
endmodule
EOF

# Verilator traces no name that begins with an underscore, so the simulation's copy of the
# netlist calls each _N_ trace_N_
grep -qE '(^|[^A-Za-z0-9_$\\])trace_[0-9]+_' "$netlist" && fail "$netlist already has trace_N_ names"
sed -E 's/(^|[[:space:](,{])_([0-9]+)_([[:space:]),;}]|$)/\1trace_\2_\3/g; s/(^|[[:space:](,{])_([0-9]+)_([[:space:]),;}]|$)/\1trace_\2_\3/g' \
  "$netlist" > "$out/lart_traced.v" || fail "could not copy $netlist"

# Only the design's inner nets are traced. Verilator stops with an internal error (V3Localize) in
# the bench's forked tasks when the bench's own signals, the cells' pins or the design's ports
# are in the trace, so the ports' toggles are left out. The bench's line that places the design
# stays traced, or nothing below it would be.
placed=$(grep -n '^\s*lart dut\b' tb/lart_tb.sv | cut -d: -f1)
[[ $placed =~ ^[0-9]+$ ]] || fail "tb/lart_tb.sv does not place lart as dut on one line"
ports_end=$(grep -n -m 1 '^\s*wire\b' "$out/lart_traced.v" | cut -d: -f1)
[[ $ports_end =~ ^[0-9]+$ ]] || fail "$netlist declares no wire"
cat > "$out/activity.vlt" << EOF
\`verilator_config
tracing_off -file "*lart_tb.sv" -lines 1-$((placed - 1))
tracing_off -file "*lart_tb.sv" -lines $((placed + 1))-999999
tracing_off -file "*lart_ref_pkg.sv"
tracing_off -file "*lart_sram_fault_pkg.sv"
tracing_off -file "*cells.v"
tracing_off -file "*ICGx1_ASAP7_75t_L.sv"
tracing_off -file "*fakeram7_128x64.sv"
tracing_off -file "*lart_traced.v" -lines 1-$((ports_end - 1))
EOF

# Build and run. Low optimization: the netlist's C++ takes several times longer to compile at
# Verilator's default and the run is short either way. Verilator's gate optimization is off
# (-fno-gate): with it, Verilator 5.046 stops with the same internal error (V3Localize, in a
# forked block of the bench) on the grade's netlists after placement, though only the design's
# inner nets are traced; bisection by traced line ranges found no single net that causes it.
rm -rf "$out/obj"
timeout 3600 verilator --binary --timing --timescale 1ns/1ps --trace-saif -fno-gate -j "$threads" \
  --top-module activity_bench -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o activity_sim \
  "$out/activity.vlt" "$out/cells.v" sim/ICGx1_ASAP7_75t_L.sv tb/lart_sram_fault_pkg.sv sim/fakeram7_128x64.sv \
  tb/lart_ref_pkg.sv "$out/lart_traced.v" tb/lart_tb.sv "$out/activity_bench.sv" > "$out/build.log" 2>&1 \
  || { grep -m 10 -i error "$out/build.log"; fail "Verilator could not build the simulation"; }
rm -f "$out/workload.saif"
timeout 1200 "$out/obj/activity_sim" +verilator+seed+$seed +test=$test_name +seed=$seed +period_ns=$period_ns \
  +saif="$out/workload.saif" > "$out/run.log" 2>&1
status=$?
grep '^lart_tb\|^FIGURE cycles\|^BENCH' "$out/run.log"
[ $status -eq 0 ] && grep -q '^BENCH PASS' "$out/run.log" || fail "the bench did not pass, see $out/run.log"
[ -s "$out/workload.saif" ] || fail "no SAIF written"
echo "activity: $out/workload.saif"
