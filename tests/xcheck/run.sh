#!/usr/bin/env bash
# Four-state reset simulation of nre_top in Icarus Verilog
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

command -v iverilog >/dev/null 2>&1 || fail "check compile: FAIL (iverilog not found)"
command -v vvp >/dev/null 2>&1 || fail "check compile: FAIL (vvp not found)"
mkdir -p "$build" || fail "check compile: FAIL (cannot create $build)"

# Sources, package first
sources=("$rtl/nre_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = nre_pkg.sv ] || sources+=("$file")
done
sources+=("$rtl"/sim/fakeram_*.v "$here/icg_model.v" "$here/xcheck_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "check compile: FAIL (missing $file)"
done

# Compile
# Concurrent assertions are left out because Icarus does not support them, and
# they do not bear on unknown values.
rm -f "$build/xcheck.vvp"
timeout 60 iverilog -g2012 -gsupported-assertions -s xcheck_tb -o "$build/xcheck.vvp" "${sources[@]}" \
  >"$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$build/xcheck.vvp" ]; then
  grep -v "^\s*$" "$build/compile.log" | head -40
  fail "check compile: FAIL (iverilog exit $status, log in $build/compile.log)"
fi
echo "check compile: PASS"

# Simulate
timeout 60 vvp -n "$build/xcheck.vvp" "$@" >"$build/sim.log" 2>&1
status=$?
grep -E "^(check |note: |  [0-9])" "$build/sim.log"
if [ $status -ne 0 ]; then
  tail -20 "$build/sim.log"
  fail "check simulation: FAIL (vvp exit $status, log in $build/sim.log)"
fi
grep -qx "bench done: failures 0" "$build/sim.log" || fail "check simulation: FAIL (bench did not finish clean, log in $build/sim.log)"
for name in handshake_low_in_reset apb_read_after_reset outputs_known_after_reset; do
  grep -q "^check $name: PASS" "$build/sim.log" || fail "check $name: FAIL (no result)"
done

echo "xcheck: PASS"
