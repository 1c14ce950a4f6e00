#!/bin/bash
# usage: tools/four_state_sim.sh FILELIST TOP SEED LOG
# compiles and runs a bench in four states from an all-X start
set -euo pipefail
poppy sim -f "$1" --top "$2" --seed "$3" +seed="$3" --build-threads 4 --threads 1 > "$4" 2>&1
