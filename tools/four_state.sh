#!/usr/bin/env bash
# Four-state simulation with Poppy: from X, every register and memory
# unknown until reset acts. Usage: tools/four_state.sh FILE_LIST TOP
set -euo pipefail
poppy sim -f "$1" --top "$2" --seed 1
