#!/bin/bash
# usage: run_flat.sh CORNER MODE ; environment as make measure-flat would give, run 70's files
corner=$1; mode=$2
here=/var/cache/piculet-are/scratch/flatgap
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
seq=/var/cache/piculet-are/r70/measure/liberty
libs=""
for vt in RVT LVT SLVT; do
  libs="$libs $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
  libs="$libs $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
  libs="$libs $seq/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
done
libs="$libs $lib/fakeram_256x128.lib $lib/fakeram_256x64.lib"
cd /work/main
export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
MEASURE_MODE=$mode MEASURE_CORNER=$corner MEASURE_TOP=are_top MEASURE_LIBS="$libs" \
MEASURE_NETLISTS="build/signoff/are_port_w/layout/final.v build/signoff/are_port_s/layout/final.v build/signoff/are_top.r70t/layout/final.v" \
MEASURE_TOP_SPEF=build/signoff/are_top.r70t/parasitics/$corner.spef \
MEASURE_BLOCK_SPEFS="are_port_w build/signoff/are_port_w/parasitics/$corner.spef are_port_s build/signoff/are_port_s/parasitics/$corner.spef" \
MEASURE_TOP_SDC=constraints/are_top/$mode.sdc MEASURE_PARTITION_SDC=constraints/are_port/$mode.sdc \
GAP_OUT=$here/out/flat.$mode.$corner GAP_PATHS_FILE=$here/paths_flat_$corner.tcl \
/usr/bin/time -v sta -no_init -no_splash -exit $here/flat_paths.tcl
