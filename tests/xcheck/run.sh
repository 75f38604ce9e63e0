#!/usr/bin/env bash
# Four-state reset simulation of nre_top in Icarus Verilog, on the RTL and on its yosys netlist,
# followed by one sector of the case tests/cases/short
# Usage: tests/xcheck/run.sh [+skip_core_reset] [+skip_apb_reset]
# RTL_DIR points to another copy of rtl/, BUILD_DIR to another build folder.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/xcheck"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/xcheck}"

fail() {
  echo "$1"
  echo "xcheck: FAIL"
  exit 1
}

for tool in iverilog vvp yosys python3; do
  command -v $tool >/dev/null 2>&1 || fail "check tools: FAIL ($tool not found)"
done
mkdir -p "$build" || fail "check tools: FAIL (cannot create $build)"
build="$(cd "$build" && pwd)"

# Sources, package first
sources=("$rtl/nre_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = nre_pkg.sv ] || sources+=("$file")
done
models=("$rtl"/sim/fakeram_*.v "$here/icg_model.v")
case_dir="$root/tests/cases/short"
for file in "${sources[@]}" "${models[@]}" "$here/xcheck_tb.sv" "$here/registers.py" \
    "$case_dir"/{config,table0,smp,dec,tbl}.hex; do
  [ -f "$file" ] || fail "check compile: FAIL (missing $file)"
done

failed=0

# Run one compiled bench and show its results under a prefix
simulate() {
  local name=$1 image=$2 checks=$3
  local log="$build/$name.log"
  shift 3
  timeout 300 vvp -n "$image" "$@" >"$log" 2>&1
  local status=$?
  grep -E "^(check |note: |  [0-9])" "$log" | sed "s/^/$name: /"
  local unknown
  unknown=$(grep -c "^register " "$log")
  if [ "$unknown" -gt 0 ]; then
    grep "^register " "$log" | head -20 | sed "s/^/$name: /"
    [ "$unknown" -le 20 ] || echo "$name: ... $((unknown - 20)) more register lines in $log"
  fi
  if [ $status -ne 0 ]; then
    tail -20 "$log"
    echo "$name: check simulation: FAIL (vvp exit $status, log in $log)"
    failed=1
    return
  fi
  if ! grep -qx "bench done: failures 0" "$log"; then
    echo "$name: check simulation: FAIL (bench did not finish clean, log in $log)"
    failed=1
  fi
  for check in $checks; do
    grep -q "^check $check: " "$log" || echo "$name: check $check: FAIL (no result)"
    grep -q "^check $check: PASS" "$log" || failed=1
  done
}

# RTL
# Concurrent assertions are left out because Icarus does not support them, and
# they do not bear on unknown values.
rm -f "$build/rtl.vvp"
timeout 60 iverilog -g2012 -gsupported-assertions -s xcheck_tb -o "$build/rtl.vvp" \
  "${sources[@]}" "${models[@]}" "$here/xcheck_tb.sv" >"$build/rtl_compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$build/rtl.vvp" ]; then
  grep -v "^\s*$" "$build/rtl_compile.log" | head -40
  fail "check rtl_compile: FAIL (iverilog exit $status, log in $build/rtl_compile.log)"
fi
echo "check rtl_compile: PASS"
sector_checks="sector_after_reset outputs_known_in_sector"
simulate rtl "$build/rtl.vvp" "handshake_low_in_reset apb_read_after_reset outputs_known_after_reset $sector_checks" \
  "+case=$case_dir" "$@"

# Netlist
# Icarus takes the else arm of an if and the default arm of a case on an
# unknown select, so the RTL run can hide a missing reset. The flattened
# netlist after proc has every branch as a ?: multiplexer, which gives an
# unknown output for an unknown select, as gates do. pmuxtree and bwmuxmap
# turn the multiplexers that write_verilog would print as case statements or
# cannot print into ?: trees and gates.
rm -f "$build/netlist.v" "$build/netlist.json"
timeout 120 yosys -q -l "$build/netlist.log" -p "
  read_verilog -lib ${models[*]}
  read_slang -D SYNTHESIS ${sources[*]}
  hierarchy -check -top nre_top
  proc
  flatten
  opt_clean
  pmuxtree
  bwmuxmap
  write_verilog -noattr $build/netlist.v
  write_json $build/netlist.json" >/dev/null 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/netlist.v" ] || [ ! -s "$build/netlist.json" ]; then
  tail -20 "$build/netlist.log"
  fail "check netlist: FAIL (yosys exit $status, log in $build/netlist.log)"
fi
if grep -q "casez\|^ *function" "$build/netlist.v"; then
  fail "check netlist: FAIL (case statement left in $build/netlist.v)"
fi
echo "check netlist: PASS"

# Registers that reset clears
rm -f "$build/xcheck_registers.svh" "$build/registers.txt"
timeout 60 python3 "$here/registers.py" "$build/netlist.json" "$build/xcheck_registers.svh" "$build/registers.txt"
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/xcheck_registers.svh" ]; then
  fail "check registers: FAIL (registers.py exit $status)"
fi
echo "check registers: PASS (list in $build/registers.txt)"

# The bench includes the generated checks from the current folder.
rm -f "$build/netlist.vvp"
(cd "$build" && timeout 60 iverilog -g2012 -DREGISTER_CHECK -I"$build" -s xcheck_tb -o "$build/netlist.vvp" \
  "$build/netlist.v" "${models[@]}" "$here/xcheck_tb.sv") >"$build/netlist_compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$build/netlist.vvp" ]; then
  grep -v "^\s*$" "$build/netlist_compile.log" | head -40
  fail "check netlist_compile: FAIL (iverilog exit $status, log in $build/netlist_compile.log)"
fi
echo "check netlist_compile: PASS"
simulate netlist "$build/netlist.vvp" \
  "registers_known_at_reset_end handshake_low_in_reset apb_read_after_reset outputs_known_after_reset $sector_checks registers_known_at_run_end" \
  "+case=$case_dir" "$@"

[ $failed -eq 0 ] || fail "check simulation: FAIL (see the lines above)"
echo "xcheck: PASS"
