#!/usr/bin/env bash
# Test of the SRAM simulation models in Icarus Verilog
# Usage: tests/sram/run.sh [model_256x128.v model_256x64.v], the project's own models by default
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/sram"
build="${BUILD_DIR:-$root/build/sram}"

fail() {
  echo "$1"
  echo "sram: FAIL"
  exit 1
}

if [ $# -eq 0 ]; then
  models=("$root/rtl/sim/fakeram_256x128.v" "$root/rtl/sim/fakeram_256x64.v")
elif [ $# -eq 2 ]; then
  models=("$1" "$2")
else
  fail "check arguments: FAIL (give both model files or none)"
fi

command -v iverilog >/dev/null 2>&1 || fail "check compile: FAIL (iverilog not found)"
command -v vvp >/dev/null 2>&1 || fail "check compile: FAIL (vvp not found)"
mkdir -p "$build" || fail "check compile: FAIL (cannot create $build)"
for file in "${models[@]}" "$here/sram_check.sv" "$here/sram_tb.sv"; do
  [ -f "$file" ] || fail "check compile: FAIL (missing $file)"
done
for file in "${models[@]}"; do
  echo "model: $file"
done

# Models without specify blocks
# Icarus cannot parse the edge-sensitive path delay in the kit's models, and the
# zero timing placeholders there carry no function, so the blocks are dropped.
compiled=()
for file in "${models[@]}"; do
  copy="$build/$(basename "$file")"
  sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$file" >"$copy" || fail "check compile: FAIL (cannot copy $file)"
  compiled+=("$copy")
done

# Compile
rm -f "$build/sram.vvp"
timeout 60 iverilog -g2012 -s sram_tb -o "$build/sram.vvp" "${compiled[@]}" "$here/sram_check.sv" "$here/sram_tb.sv" \
  >"$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$build/sram.vvp" ]; then
  grep -v "^\s*$" "$build/compile.log" | head -40
  fail "check compile: FAIL (iverilog exit $status, log in $build/compile.log)"
fi
echo "check compile: PASS"

# Simulate
timeout 60 vvp -n "$build/sram.vvp" >"$build/sim.log" 2>&1
status=$?
grep -E "^(check |  )" "$build/sim.log"
if [ $status -ne 0 ]; then
  tail -20 "$build/sim.log"
  fail "check simulation: FAIL (vvp exit $status, log in $build/sim.log)"
fi
grep -qx "bench done: failures 0" "$build/sim.log" || fail "check simulation: FAIL (bench did not finish clean, log in $build/sim.log)"
for width in 128 64; do
  for name in unknown_before_write write_replaces_word read_during_write_old_word unknown_after_ce_low; do
    grep -q "^check fakeram_256x$width $name: PASS" "$build/sim.log" || fail "check fakeram_256x$width $name: FAIL (no result)"
  done
done

echo "sram: PASS"
