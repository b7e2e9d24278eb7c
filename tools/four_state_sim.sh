#!/bin/sh
# four-state simulation of a file list: four_state_sim.sh FILELIST TOP [PLUSARGS...]
# exits non-zero on $error or a failed assertion
filelist=$1
top=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps "$@"
