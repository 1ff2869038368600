#!/usr/bin/env bash
# Four-state check of lart after reset (Icarus Verilog)
#
# Icarus reads only part of SystemVerilog, so the RTL is first elaborated by
# Yosys (read_slang, proc, flatten, no optimization) into plain Verilog, and
# that is simulated with the sim/ models. When Icarus can read the RTL itself,
# it is simulated as well and must pass too. The RTL is the 900 MHz grade's
# (build/grade-900/rtl) unless RTL_DIR names another tree: build/eco/rtl for
# release 1.1, or a broken copy, which is how the check is shown to fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-build/grade-900/rtl}
out=build/xcheck
mkdir -p "$out"

fail() {
  echo "xcheck FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# The SRAM model imports the bench's fault package
rtl_files=("$rtl/lart_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/lart_pkg.sv" ] || rtl_files+=("$file")
done
models=(tb/lart_sram_fault_pkg.sv sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_128x64.sv)
bench=tests/xcheck/lart_xcheck_tb.sv
for file in "${rtl_files[@]}" "${models[@]}" sim/*.sv "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

# One simulation; its log must end in the bench's PASS line
simulate() {
  local name=$1
  shift
  iverilog -g2012 -s lart_xcheck_tb -o "$out/$name.vvp" "$@" > "$out/${name}_compile.log" 2>&1 || return 2
  timeout 600 vvp -n "$out/$name.vvp" > "$out/${name}_run.log" 2>&1
  local status=$?
  grep '^unknown after reset\|^XCHECK' "$out/${name}_run.log" | sed "s/^/$name: /"
  [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$out/${name}_run.log"
}

# Elaborated RTL
yosys -q -l "$out/elaborate.log" -p "read_slang --ignore-assertions \
    --blackboxed-module ICGx1_ASAP7_75t_L --blackboxed-module fakeram7_128x64 --top lart \
    ${rtl_files[*]} ${models[*]}; \
  hierarchy -top lart; proc; flatten; simplemap t:\$bwmux; opt_clean; \
  write_verilog -noattr $out/lart_elaborated.v" > /dev/null 2>&1 \
  || { tail -20 "$out/elaborate.log"; fail "Yosys could not elaborate the RTL"; }

simulate elaborated "$out/lart_elaborated.v" tb/lart_sram_fault_pkg.sv sim/*.sv "$bench"
case $? in
  0) ;;
  2) cat "$out/elaborated_compile.log"; fail "Icarus could not compile the elaborated RTL" ;;
  *) fail "control outputs unknown after reset in the elaborated RTL" ;;
esac

# RTL as written, when Icarus can read it
simulate rtl "${rtl_files[@]}" tb/lart_sram_fault_pkg.sv sim/*.sv "$bench"
case $? in
  0) echo "xcheck PASS: no control output unknown after reset (elaborated RTL and RTL as written)" ;;
  2) grep -m 5 'error' "$out/rtl_compile.log"
     echo "note: Icarus cannot read the RTL as written (see $out/rtl_compile.log); only the elaborated RTL was simulated"
     echo "xcheck PASS: no control output unknown after reset (elaborated RTL)" ;;
  *) fail "control outputs unknown after reset in the RTL as written" ;;
esac
