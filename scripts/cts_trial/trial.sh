#!/bin/bash
# Clock tree stage trial on a saved placement
#
# usage: scripts/cts_trial/trial.sh PLACED_RESULTS VARIANT [POST_SCRIPT] ["CTS ARGUMENTS"]
# PLACED_RESULTS is a flow results folder holding 3_place.odb and 3_place.sdc.
# The trial runs the tree builder and the post script (by default the stage's
# own cts_post.tcl, which also repairs timing), writes 4_trial.odb under
# build/cts_trial/VARIANT and prints the tree report of
# scripts/clock_tree_report.tcl beside it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
placed=$(cd "$1" && pwd)
variant=$2
post=${3:-$root/flow/scripts/cts_post.tcl}
arguments=${4:-"-sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L"}
work=$root/build/cts_trial
objects=$(dirname "$(dirname "$(dirname "$(dirname "$placed")")")")/objects/asap7/ele/base

mkdir -p "$work/results/asap7/ele/$variant" "$work/objects/asap7/ele/$variant"
cp "$placed/3_place.odb" "$placed/3_place.sdc" "$work/results/asap7/ele/$variant/"
cp -r "$objects/." "$work/objects/asap7/ele/$variant/"

cd "$root"
export TRIAL_CTS_ARGUMENTS="$arguments" TRIAL_POST="$post"
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work" \
    FLOW_VARIANT="$variant" NUM_CORES=4 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
    run RUN_SCRIPT=scripts/cts_trial/trial.tcl RUN_LOG_NAME_STEM=trial > "$work/$variant.log" 2>&1
CLOCK_DB=$work/results/asap7/ele/$variant/4_trial.odb openroad -exit -no_init -threads 4 \
    scripts/clock_tree_report.tcl > "$work/$variant.report" 2>&1
grep -E "^(Clock|SRAM|Scan chain|Long|Leaf|Dummy)|RSZ-00(32|46)|^worst" "$work/$variant.log"
