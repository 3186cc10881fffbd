#!/usr/bin/env bash
# Four-state simulation of one unit test
# Arguments: top module, seed, time scale, then source files and plusargs.
set -euo pipefail
top=$1
seed=$2
timescale=$3
shift 3
exec poppy sim --timescale "$timescale" --top "$top" --seed "$seed" --threads 1 --build-threads 2 "$@"
