#!/bin/sh
# Four-state simulation of a file list: four_state_sim.sh FILELIST TOP [PLUSARGS]
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 "$@"
