#!/usr/bin/env bash
# Usage: tools/gate_sim.sh FILE_LIST TOP PLUSARGS...
# Netlists run in four states from X, with cell models that have no delays.
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --threads 4 --timescale 1ns/1ps -nospecify "$@"
