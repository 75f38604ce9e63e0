#!/bin/sh
# Synthesize one level with ORFS and copy its netlist to build/synth/LEVEL/1_synth.v
# usage: synth.sh LEVEL THREADS

set -eu
level=$1
threads=$2
work=build/synth/$level

# DONT_USE_CELLS goes on the command line because the platform's config.mk
# overwrites it. DFFHQx4 is added because it has no scan twin.
make -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG=flow/synth/$level.mk \
    NUM_CORES="$threads" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
    clean_synth synth

cp "$work/results/asap7/$level/base/1_2_yosys.v" "$work/1_synth.v"
