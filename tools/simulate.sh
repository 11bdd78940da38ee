#!/usr/bin/env bash
# Simulator hook for the own checks

set -euo pipefail
top=$1
files=$2
shift 2

# Run four-state with the cells' timing checks and paths off
exec poppy sim -f "$files" --top "$top" -nospecify --threads "${SIM_THREADS:-2}" "$@"
