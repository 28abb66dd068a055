#!/bin/sh
# Four-state run of a unit bench: four_state_sim.sh OUT_DIR FILE_LIST TOP [PLUSARGS..]
# The simulator exits 1 on $error or a failed assertion.
set -eu
out=$1
list=$2
top=$3
shift 3
cd "$out"
exec ${POPPY:-poppy} sim -f "$list" --top "$top" --seed 1 "$@"
