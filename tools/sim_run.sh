#!/usr/bin/env bash
# Usage: tools/sim_run.sh FILE_LIST TOP PLUSARGS...
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --threads 4 "$@"
