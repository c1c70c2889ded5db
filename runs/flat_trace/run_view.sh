#!/bin/bash
# usage: run_view.sh CORNER MODE
here=/var/cache/piculet-are/scratch/flatgap
GAP_CORNER=$1 GAP_MODE=$2 GAP_OUT=$here/out/view.$2.$1 GAP_PATHS_FILE=$here/paths_view_$1.tcl \
/usr/bin/time -v openroad -no_splash -no_init -threads 1 -exit $here/view_paths.tcl
