#!/bin/bash
# Hand-off views of the routed levels for chip integration, each read back by
# a tool that did not write it (env BUILD_DIR, HANDOFF_DIR, HANDOFF_JOBS)

set -u
build=${BUILD_DIR:-build}
out=${HANDOFF_DIR:-$build/handoff}
jobs=${HANDOFF_JOBS:-4}
python=${PYTHON_EXE:-python3}
logs=$out/logs
partitions="nre_lane nre_estimator"
levels="$partitions nre_top"
corners="SS TT FF"
modes="func shift"
started=$(date +%s)

fail() {
  echo "FAIL: handoff: $*" >&2
  exit 1
}

# Inputs
# Every view comes from a signed-off database or from the views that the
# partitions' flow wrote for the top, so a missing one stops the hand-off.
for level in $levels; do
  for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
    [ -s $build/$level/$file ] || fail "missing $build/$level/$file"
  done
done
for level in $partitions; do
  for file in $level.lef ${level}_SS.lib ${level}_TT.lib ${level}_FF.lib; do
    [ -s $build/$level/$file ] || fail "missing $build/$level/$file"
  done
done
for tool in openroad sta yosys; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
$python -c 'import klayout.db' || fail "no klayout module in $python"

commit=${HANDOFF_COMMIT:-$(git rev-parse HEAD)} || fail "no commit"
if [ -z "${HANDOFF_COMMIT:-}" ] && ! git diff --quiet HEAD -- flow constraints scripts/handoff; then
  commit="$commit, with uncommitted changes to the flow, constraints or hand-off scripts"
fi

rm -rf $out/gds $out/lef $out/lib $out/verilog $out/spef $out/sdc $logs $out/MANIFEST.rst
mkdir -p $out/gds $out/lef $out/lib $out/verilog $out/spef $out/sdc $logs

# Sessions run in the background, at most $jobs at once, each with its log
# and exit code under logs/
running=0
session() {
  local name=$1
  shift
  ( timeout 3600 "$@" > $logs/$name.log 2>&1; echo $? > $logs/$name.rc ) &
  running=$((running + 1))
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
}

# A session passes when it exited with 0 and, for the sta read-backs, printed
# no warning
failed=""
finish() {
  wait
  running=0
  local name
  for name in "$@"; do
    if [ "$(cat $logs/$name.rc 2> /dev/null)" != 0 ]; then
      failed="$failed $name"
      echo "FAIL: $name (exit $(cat $logs/$name.rc 2> /dev/null || echo none)), log $logs/$name.log"
      grep -E '^(FAIL|Error|ERROR|\[ERROR)' $logs/$name.log | head -5
    elif [ "${name#readback}" != "$name" ] && grep -q -E '^Warning' $logs/$name.log; then
      failed="$failed $name"
      echo "FAIL: $name warned, log $logs/$name.log"
      grep -E '^Warning' $logs/$name.log | head -5
    fi
  done
}

openroad_session() {
  local name=$1 script=$2 level=$3 mode=$4 corner=$5
  session $name env LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner BUILD_DIR=$build VIEW_DIR=$build \
    HANDOFF_DIR=$out HANDOFF_COMMIT="$commit" openroad -exit -no_init -threads 1 $script
}

# Copies of the flow's views
for level in $levels; do
  cp $build/$level/6_final.gds $out/gds/$level.gds &&
    cp $build/$level/6_final.v $out/verilog/$level.v &&
    cp $build/$level/6_final.spef $out/spef/$level.spef || fail "copies of $level"
done
for level in $partitions; do
  cp $build/$level/$level.lef $out/lef/ || fail "copy of $level.lef"
  for corner in $corners; do
    cp $build/$level/${level}_$corner.lib $out/lib/ || fail "copy of ${level}_$corner.lib"
  done
done

# Resolved constraints of every level, mode and corner, the top's functional
# models and abstract, and the partitions' shift models
written=""
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      openroad_session sdc.$level.$mode.$corner scripts/handoff/resolve_sdc.tcl $level $mode $corner
      written="$written sdc.$level.$mode.$corner"
    done
  done
done
for corner in $corners; do
  openroad_session model.nre_top.func.$corner scripts/handoff/timing_model.tcl nre_top func $corner
  written="$written model.nre_top.func.$corner"
  for level in $partitions; do
    openroad_session model.$level.shift.$corner scripts/handoff/timing_model.tcl $level shift $corner
    written="$written model.$level.shift.$corner"
  done
done
finish $written
[ -z "$failed" ] || fail "views not written:$failed"

# The top's shift models take the partitions' shift models, and the netlist
# and layout read-backs need only the copies
for corner in $corners; do
  openroad_session model.nre_top.shift.$corner scripts/handoff/timing_model.tcl nre_top shift $corner
done
grep -ohE '^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]*' $out/verilog/*.v | tr -d ' ' | sort -u \
  | sed 's/.*/module & ();\nendmodule/' > $logs/physical_cells.v
session readback.netlist env HANDOFF_DIR=$out yosys -c scripts/handoff/readback_netlist.tcl
session readback.layout $python scripts/handoff/readback_layout.py $out
finish model.nre_top.shift.SS model.nre_top.shift.TT model.nre_top.shift.FF readback.netlist readback.layout
[ -z "$failed" ] || fail "views not written or not read back:$failed"

# Timing read-backs: the models of each level and mode in a wrapper, and each
# level's netlist, parasitics and constraints at every mode and corner
readbacks=""
for level in $levels; do
  for mode in $modes; do
    session readback.model.$level.$mode env LEVEL=$level HANDOFF_MODE=$mode HANDOFF_DIR=$out \
      sta -no_init -exit -threads 1 scripts/handoff/readback_model.tcl
    readbacks="$readbacks readback.model.$level.$mode"
    for corner in $corners; do
      session readback.timing.$level.$mode.$corner env LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
        HANDOFF_DIR=$out sta -no_init -exit -threads 1 scripts/handoff/readback_timing.tcl
      readbacks="$readbacks readback.timing.$level.$mode.$corner"
    done
  done
done
finish $readbacks
[ -z "$failed" ] || fail "views not read back:$failed"

# Read-back summary
for name in readback.layout readback.netlist $readbacks; do
  grep -h '^PASS' $logs/$name.log
  grep -h '^\(lef\|gds\|top gds\)' $logs/$name.log
done > $logs/readback.txt
cat $logs/readback.txt

# Manifest
describe() {
  local file=$1 contents=$2 stage=$3
  [ -s $out/$file ] || fail "missing $out/$file"
  printf '%s\t%s\t%s\t%s\n' "$file" "$contents" "$stage" "$(sha256sum < $out/$file | cut -c 1-16)"
}
{
  for level in $levels; do
    if [ $level = nre_top ]; then
      describe gds/$level.gds "$level layout, with both partitions' layouts merged" "gds (flow/common/gds.sh)"
      describe lef/$level.lef "$level abstract" "hand-off (scripts/handoff/timing_model.tcl)"
      final="final (flow/nre_top/eco.tcl)"
    else
      describe gds/$level.gds "$level layout" "gds (flow/common/gds.sh)"
      describe lef/$level.lef "$level abstract, as the top was built with it" "views (flow/common/views.tcl)"
      final="final (flow/common/final.tcl)"
    fi
    describe verilog/$level.v "$level routed netlist" "$final"
    describe spef/$level.spef "$level parasitics, the sign-off's extraction" "$final"
    for corner in $corners; do
      if [ $level = nre_top ]; then
        describe lib/${level}_$corner.lib "$level timing model, func mode, $corner" "hand-off (scripts/handoff/timing_model.tcl)"
      else
        describe lib/${level}_$corner.lib "$level timing model, func mode, $corner, the one that the top's flow and sign-off read" "views (flow/common/views.tcl)"
      fi
      describe lib/${level}_shift_$corner.lib "$level timing model, shift mode, $corner" "hand-off (scripts/handoff/timing_model.tcl)"
    done
    for mode in $modes; do
      for corner in $corners; do
        describe sdc/$level.$mode.$corner.sdc "$level constraints, $mode mode, port delays at $corner" "hand-off (scripts/handoff/resolve_sdc.tcl)"
      done
    done
  done
} > $logs/manifest.tsv
{
  cat << END
HUNAN-NRE hand-off views
========================

These are the views of nre_top and its two partitions for chip integration,
made by \`\`make handoff\`\` from the routed databases. Every file was read
back by a tool that did not write it, and the results are listed below.

| Build folder: \`\`$build\`\`
| Commit: $commit

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by (stage)
     - sha256, first 16 digits
END
  awk -F '\t' '{ printf "   * - %s\n     - %s\n     - %s\n     - %s\n", $1, $2, $3, $4 }' $logs/manifest.tsv
  cat << 'END'

Notes
-----

The top's GDS holds the partitions' own layouts, four lanes and one estimator.
The SRAMs (fakeram_256x128 and fakeram_256x64, five in each lane) are empty
cells in every GDS, because the kit has only their abstracts, so their
layouts must be merged in at the chip level.

The constraints need no helper script. Each port delay is the sign-off budget
plus (inputs) or minus (outputs) the clock arrival at a reference register
near the mean arrival of the level's registers, taken at that corner from the
level's own layout and parasitics. The register and its arrivals are named in
each file's header, so a file holds for its own corner only.

In shift mode both clocks run at 100 MHz (10,000 ps) with scan_mode high, and
every level leaves scan_en free so that shift and capture are both timed. The
functional models already carry the scan ports (scan_in setup and hold,
scan_out clock to output), but they hold scan_en low. Shift timing at the chip
level therefore takes the shift models (``*_shift_*.lib``) with the shift
constraints, which add the scan_en arcs. The top's shift models are built on
the partitions' shift models. The sign-off times the top in both modes with
the partitions' views from their own flows, which carry the scan_en arcs too.

The timing models list the supplies VDD and VSS as input pins without timing,
as OpenROAD writes them. The netlists leave them unconnected.

Read-back
---------

::

END
  sed 's/^/   /' $logs/readback.txt
} > $out/MANIFEST.rst

echo "PASS: handoff in $out ($(wc -l < $logs/manifest.tsv) files, $(( $(date +%s) - started )) s)"
