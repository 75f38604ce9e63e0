#!/bin/sh
# Synthesize one level with ORFS and copy its netlist to build/synth/LEVEL/1_synth.v
# usage: synth.sh LEVEL THREADS [netlist]

set -eu
level=$1
threads=$2
work=build/synth/$level
target=synth

# With "netlist" the flow stops at Yosys's netlist and works in
# build/synth_netlist/LEVEL. The flow's database after synthesis reads the
# partitions' abstracts, which exist only once the partitions are routed, and a
# folder of its own keeps this run from touching the full flow's files.
if [ "${3:-}" = netlist ]; then
    work=build/synth_netlist/$level
    target=$PWD/$work/results/asap7/$level/base/1_2_yosys.v
    set -- WORK_HOME="$PWD/$work"
else
    set --
fi

# DONT_USE_CELLS goes on the command line because the platform's config.mk
# overwrites it. DFFHQx4 is added because it has no scan twin.
# The flow's make runs serially (-j1): under the project's make -j3 it joined
# the job server, and its rule for 1_2_yosys.v and 1_2_yosys.sdc, two targets
# of one recipe, started that recipe twice at once for the same level. Both
# runs wrote build/synth/LEVEL/results, and one read the other's mem.json
# while it was being written and stopped (JSONDecodeError in mem_dump.py).
# Yosys still gets NUM_CORES threads.
make -j1 -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG=flow/synth/$level.mk \
    NUM_CORES="$threads" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
    "$@" clean_synth "$target"

cp "$work/results/asap7/$level/base/1_2_yosys.v" "$work/1_synth.v"
