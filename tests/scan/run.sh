#!/usr/bin/env bash
# Scan shift simulation of a placed partition, through every chain, in Icarus Verilog
# Usage: tests/scan/run.sh LEVEL [netlist.v]
# LEVEL is nre_lane or nre_estimator. A netlist given here is simulated instead
# of the one written from build/LEVEL/4_place.odb, against the chains traced there.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/scan"
level="${1:-}"
build="$root/build/scan/$level"

fail() {
  echo "$1"
  echo "scan $level: FAIL"
  exit 1
}

[ -n "$level" ] || fail "check arguments: FAIL (no level given)"
[ $# -le 2 ] || fail "check arguments: FAIL (too many arguments)"
for tool in openroad yosys iverilog vvp; do
  command -v $tool >/dev/null 2>&1 || fail "check tools: FAIL ($tool not found)"
done
database="$root/build/$level/4_place.odb"
chain_list="$root/build/$level/scan_chains.txt"
for file in "$database" "$chain_list" "$here/netlist.tcl" "$here/cell_models.v" "$here/scan_tb.sv"; do
  [ -f "$file" ] || fail "check inputs: FAIL (missing $file)"
done
mkdir -p "$build" || fail "check inputs: FAIL (cannot create $build)"
cd "$root"

# Netlist, cells in use and traced chains
start=$SECONDS
rm -f "$build/netlist.v" "$build/cells.txt" "$build/chains.txt"
timeout 300 env LEVEL="$level" SCAN_DIR="$build" openroad -exit -no_init -threads 2 \
  -log "$build/netlist.log" "$here/netlist.tcl" >/dev/null 2>&1
status=$?
for file in netlist.v cells.txt chains.txt; do
  [ -s "$build/$file" ] || fail "check netlist: FAIL (openroad exit $status, no $file, log in $build/netlist.log)"
done
[ $status -eq 0 ] || fail "check netlist: FAIL (openroad exit $status, log in $build/netlist.log)"
netlist="${2:-$build/netlist.v}"
[ -f "$netlist" ] || fail "check netlist: FAIL (missing $netlist)"
echo "check netlist: PASS ($((SECONDS - start)) s)"

# Traced chains against the stitching report
# Every chain must reach its scan_in through SDFH stages, buffers and
# inverters only, with as many stages as the stitching listed.
plusargs=()
count=0
while read -r word chain word_length length word_invert invert word_status traced; do
  [ "$traced" = ok ] || fail "check chains: FAIL (chain $chain: $traced)"
  listed=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain { print $4 }' "$chain_list")
  [ "$listed" = "$length" ] || fail "check chains: FAIL (chain $chain traced $length stages, listed ${listed:-none})"
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
  count=$((count + 1))
done <"$build/chains.txt"
[ $count -eq 4 ] || fail "check chains: FAIL ($count chains traced, 4 expected)"
[ "$(grep -c '^chain ' "$chain_list")" -eq 4 ] || fail "check chains: FAIL (stitching report does not list 4 chains)"
echo "check chains: PASS"

# Cell models from the Liberty functions
# The clock gate and tap cell have no usable function and the SRAMs are black
# boxes, so those come from cell_models.v.
start=$SECONDS
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
own_cells=$(grep -o '^module [A-Za-z0-9_]*' "$here/cell_models.v" | awk '{ print $2 }')
cells=$(grep -vxF "$own_cells" "$build/cells.txt" | tr '\n' ' ')
script=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for lib in "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*; do
      [ -f "$lib" ] || fail "check models: FAIL (no $group $vt Liberty in $lib_dir)"
      script+="read_liberty -ignore_miss_func $lib; "
    done
  done
done
rm -f "$build/models.v"
timeout 300 yosys -q -l "$build/models.log" -p "$script select $cells; write_verilog -noattr -selected $build/models.v" \
  >/dev/null 2>&1
status=$?
[ $status -eq 0 ] && [ -s "$build/models.v" ] || fail "check models: FAIL (yosys exit $status, log in $build/models.log)"
missing=$(comm -23 <(sort "$build/cells.txt") \
  <( (grep -o '^module [A-Za-z0-9_]*' "$build/models.v"; echo "$own_cells" | sed 's/^/module /') | awk '{ print $2 }' | sort))
[ -z "$missing" ] || fail "check models: FAIL (no model for $(echo $missing))"
echo "check models: PASS ($(wc -l <"$build/cells.txt") cells, $((SECONDS - start)) s)"

# Compile
start=$SECONDS
rm -f "$build/scan.vvp"
timeout 600 iverilog -g2012 -DDUT="$level" -s scan_tb -o "$build/scan.vvp" \
  "$here/scan_tb.sv" "$netlist" "$build/models.v" "$here/cell_models.v" >"$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$build/scan.vvp" ]; then
  grep -v '^\s*$' "$build/compile.log" | head -20
  fail "check compile: FAIL (iverilog exit $status, log in $build/compile.log)"
fi
echo "check compile: PASS ($((SECONDS - start)) s)"

# Shift
start=$SECONDS
timeout 1800 vvp -n "$build/scan.vvp" "${plusargs[@]}" >"$build/sim.log" 2>&1
status=$?
grep '^chain ' "$build/sim.log"
[ $status -eq 0 ] || fail "check shift: FAIL (vvp exit $status, log in $build/sim.log)"
[ "$(grep -c '^chain [0-9]* length .*: PASS' "$build/sim.log")" -eq 4 ] && grep -qx 'chains failing 0' "$build/sim.log" \
  || fail "check shift: FAIL ($((SECONDS - start)) s, log in $build/sim.log)"
echo "check shift: PASS ($((SECONDS - start)) s)"

echo "scan $level: PASS"
