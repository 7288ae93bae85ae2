#!/usr/bin/env bash
# Run a bench in the simulator: tools/sim_run.sh FILE_LIST TOP [PLUSARGS...]

set -euo pipefail
files=$1
top=$2
shift 2
exec poppy sim --threads "${THREADS:-6}" -f "$files" --top "$top" "$@"
