#!/bin/bash
# usage: run_part.sh CORNER CLOCK_SLEW DATA_SLEW
corner=$1
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  libs="$libs $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
  libs="$libs $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
  libs="$libs $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
done
GAP_CORNER=$corner GAP_LIBS="$libs" GAP_CLOCK_SLEW=$2 GAP_DATA_SLEW=$3 \
/usr/bin/time -v sta -no_init -no_splash -exit /var/cache/piculet-are/scratch/flatgap/part_outputs.tcl
