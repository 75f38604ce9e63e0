#!/usr/bin/env bash
# Idle against workload standard-cell power of the final netlists, on the bench's gate-level activity
# Usage: tests/power/run.sh, with POWER_NETLISTS (default build) and POWER_SCOPE (default nre_tb/dut)
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/power"
build="$root/build/power"
netlists="${POWER_NETLISTS:-build}"
scope="${POWER_SCOPE:-nre_tb/dut}"
threads="${THREADS:-4}"
ratio_limit=15
annotation_limit=95

fail() {
  echo "$1"
  echo "idle_power: FAIL"
  exit 1
}

cd "$root"
for tool in yosys verilator sta; do
  command -v $tool >/dev/null 2>&1 || fail "check tools: FAIL ($tool not found)"
done
levels="nre_top nre_lane nre_estimator"
for level in $levels; do
  for file in "$netlists/$level/6_final.v" "$netlists/$level/6_final.spef"; do
    [ -s "$file" ] || fail "check inputs: FAIL (missing $file)"
  done
done
bench="tb/nre_tb_pkg.sv tb/nre_tb.sv"
for file in $bench rtl/sim/fakeram_256x128.v rtl/sim/fakeram_256x64.v constraints/nre_top.func.sdc \
            "$here/dump.sv" "$here/trace.vlt" "$here/cell_models.v" "$here/power.tcl"; do
  [ -f "$file" ] || fail "check inputs: FAIL (missing $file)"
done
mkdir -p "$build" || fail "check inputs: FAIL (cannot create $build)"
echo "check inputs: PASS ($netlists)"

# Cell models from the typical Liberty functions
# Taps, fillers and decaps have no signal pins and are left out of the
# simulated netlists. Only the ports of a cell are dumped, so that the file
# holds the pins that the power analysis annotates and none of a model's own
# nets.
start=$SECONDS
mkdir -p "$build/netlist"
netlist_files=""
for level in $levels; do
  grep -vE '^ (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "$netlists/$level/6_final.v" >"$build/netlist/$level.v" ||
    fail "check models: FAIL (cannot copy $netlists/$level/6_final.v)"
  netlist_files="$netlist_files $build/netlist/$level.v"
done
grep -ohE '^ +[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' $netlist_files | tr -d ' ' | sort -u >"$build/cells.txt"
own_cells=$(grep -o '^module [A-Za-z0-9_]*' "$here/cell_models.v" | awk '{ print $2 }')
cells=$(grep -vxF "$own_cells" "$build/cells.txt" | tr '\n' ' ')
[ -n "$cells" ] || fail "check models: FAIL (no kit cells found in the netlists)"
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
script=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2* 2>/dev/null | sort | head -1)
    [ -n "$lib" ] || fail "check models: FAIL (no $group $vt TT Liberty in $lib_dir)"
    script+="read_liberty -ignore_miss_func $lib; "
  done
done
rm -f "$build/liberty_models.v" "$build/models.v"
timeout 600 yosys -q -l "$build/models.log" -p "$script select $cells; write_verilog -noattr -selected $build/liberty_models.v" \
  >/dev/null 2>&1
status=$?
[ $status -eq 0 ] && [ -s "$build/liberty_models.v" ] || fail "check models: FAIL (yosys exit $status, log in $build/models.log)"
awk '
  /^module / {
    split("", ports)
    header = $0
    sub(/^[^(]*\(/, "", header)
    sub(/\).*$/, "", header)
    count = split(header, names, /, */)
    for (i = 1; i <= count; i++) ports[names[i]] = 1
    quiet = 0
    print
    next
  }
  !quiet && /^  (wire|reg) / {
    name = $NF
    sub(/;$/, "", name)
    if (!(name in ports)) {
      print "  /* verilator tracing_off */"
      quiet = 1
    }
  }
  !quiet && /^  (assign|always) / {
    print "  /* verilator tracing_off */"
    quiet = 1
  }
  /^endmodule/ && quiet {
    print "  /* verilator tracing_on */"
  }
  { print }
' "$build/liberty_models.v" >"$build/models.v"
missing=$(comm -23 "$build/cells.txt" \
  <( (grep -o '^module [A-Za-z0-9_]*' "$build/models.v" | awk '{ print $2 }'; echo "$own_cells") | sort -u))
[ -z "$missing" ] || fail "check models: FAIL (no model for $(echo $missing))"
echo "check models: PASS ($(wc -l <"$build/cells.txt") cells, $((SECONDS - start)) s)"

# Gate-level bench, built again only when a netlist, model or bench file changed
# Both tops are kept: the bench and the dump module beside it.
start=$SECONDS
sources="$here/trace.vlt $bench $here/dump.sv $netlist_files $build/models.v $here/cell_models.v rtl/sim/fakeram_256x128.v rtl/sim/fakeram_256x64.v"
simulator="$build/obj/Vnre_power"
# The job count stays out of the command, so that it does not force a rebuild.
export POWER_JOBS=$threads
timeout 7200 sh flow/common/stage.sh "$simulator" $sources -- \
  sh -c "verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-MULTITOP --prefix Vnre_power \
    -Mdir $build/obj -j \$POWER_JOBS -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1' $sources >$build/build.log 2>&1" \
  >"$build/stage.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$simulator" ] || fail "check build: FAIL (exit $status, log in $build/build.log)"
echo "check build: PASS ($((SECONDS - start)) s)"

# Bench verdict and window of each run, then the dump of that window
# The dump run stops at the end of its window, so its verdict comes from the
# full run before it, which is the same simulation.
start=$SECONDS
simulate() {
  local test=$1
  timeout 1800 "$simulator" +test=$test >"$build/$test.log" 2>&1
  grep -qx "BENCH PASS" "$build/$test.log" || { echo "bench failed"; return; }
  local from to
  from=$(awk -v key=${test}_from_ns '$1 == "FIGURE" && $2 == key { print $3 }' "$build/$test.log")
  to=$(awk -v key=${test}_to_ns '$1 == "FIGURE" && $2 == key { print $3 }' "$build/$test.log")
  [ -n "$from" ] && [ -n "$to" ] || { echo "no window in the bench log"; return; }
  rm -f "$build/$test.vcd"
  timeout 3600 "$simulator" +test=$test +dump_file="$build/$test.vcd" +dump_from_ns=$from +dump_to_ns=$to \
    >"$build/${test}_dump.log" 2>&1
  grep -q "^DUMP " "$build/${test}_dump.log" && [ -s "$build/$test.vcd" ] || { echo "no dump"; return; }
  local reals
  reals=$(sed -n '1,/\$enddefinitions/p' "$build/$test.vcd" | grep -c '\$var real ')
  [ "$reals" -eq 0 ] || { echo "$reals real variables in the dump, which the VCD reader cannot take"; return; }
  echo "window $from $to"
}
for test in workload idle; do
  simulate $test >"$build/$test.status" 2>&1 &
done
wait
for test in workload idle; do
  grep -q "^window " "$build/$test.status" ||
    fail "check simulation: FAIL ($test: $(head -1 "$build/$test.status"), logs in $build)"
done
window() {
  awk '{ print $2 "-" $3 }' "$build/$1.status"
}
echo "check simulation: PASS (workload $(window workload) ns, idle $(window idle) ns, $((SECONDS - start)) s)"

# Power of each window on the flat netlist, one session each
start=$SECONDS
session_threads=$(( threads / 2 > 0 ? threads / 2 : 1 ))
for test in workload idle; do
  rm -f "$build/$test.power"
  timeout 3600 env POWER_NETLISTS="$netlists" POWER_VCD="$build/$test.vcd" POWER_SCOPE="$scope" \
    POWER_RESULT="$build/$test.power" sta -no_init -exit -threads $session_threads "$here/power.tcl" \
    >"$build/${test}_sta.log" 2>&1 &
done
wait
for test in workload idle; do
  [ -s "$build/$test.power" ] || fail "check power: FAIL ($test, log in $build/${test}_sta.log)"
done
echo "check power: PASS ($((SECONDS - start)) s)"

# Figures
figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$build/$1.power"
}
failures=0
printf "%-9s %18s %30s %13s %10s\n" run "window (ns)" "annotated pins" "cells (mW)" "SRAM (mW)"
for test in workload idle; do
  annotated=$(figure $test annotated_pins)
  unannotated=$(figure $test unannotated_pins)
  share=$(awk -v a="$annotated" -v u="$unannotated" 'BEGIN { printf "%.1f", (a + u > 0) ? 100 * a / (a + u) : 0 }')
  printf "%-9s %18s %10s of %-8s %6s%% %13s %10s\n" $test "$(window $test)" "${annotated:-none}" \
    "$((${annotated:-0} + ${unannotated:-0}))" "$share" "$(figure $test cell_mw)" "$(figure $test sram_mw)"
  if awk -v s="$share" -v l=$annotation_limit 'BEGIN { exit !(s < l) }'; then
    echo "$test: activity on $share% of the pins, below $annotation_limit%, so its power is an estimate"
    failures=$((failures + 1))
  fi
done
ratio=$(awk -v i="$(figure idle cell_mw)" -v w="$(figure workload cell_mw)" 'BEGIN { if (w > 0) printf "%.2f", 100 * i / w }')
[ -n "$ratio" ] || fail "idle ratio: FAIL (no workload power)"
if awk -v r="$ratio" -v l=$ratio_limit 'BEGIN { exit !(r > l) }'; then
  echo "idle ratio: FAIL ($ratio% of the workload's standard-cell power, limit $ratio_limit%)"
  failures=$((failures + 1))
else
  echo "idle ratio: PASS ($ratio% of the workload's standard-cell power, limit $ratio_limit%)"
fi
[ $failures -eq 0 ] || fail "$failures failures"
echo "idle_power: PASS"
