#!/bin/bash
# Four-state simulation of one testbench
#
# usage: tools/simulate.sh LIST TOP [NAME=VALUE ...] [+PLUSARG ...]
# NAME=VALUE sets a parameter of the top, +incdir+DIR adds an include folder,
# and other +words are plusargs. SIM_THREADS and SIM_SEED default to 4 and 1.

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "simulate: usage: $0 LIST TOP [NAME=VALUE ...] [+PLUSARG ...]" >&2
  exit 2
fi
if ! command -v poppy > /dev/null; then
  echo "simulate: poppy not found" >&2
  exit 2
fi

list=$1
top=$2
shift 2

# Sort the words into parameters and plusargs
words=()
for word in "$@"; do
  case "$word" in
    +*) words+=("$word") ;;
    *=*) words+=("-G$word") ;;
    *) echo "simulate: unknown argument $word" >&2; exit 2 ;;
  esac
done

exec poppy sim --threads "${SIM_THREADS:-4}" -f "$list" --top "$top" --seed "${SIM_SEED:-1}" "${words[@]}"
