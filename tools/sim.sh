#!/usr/bin/env bash
# Simulator run of one file list and top, with its output kept in a log
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 FILELIST TOP LOG [PLUSARG...]" >&2
  exit 1
fi
file_list=$1
top=$2
log=$3
shift 3

# Includes are looked up beside the file list, where the callers write them.
poppy sim -f "$file_list" +incdir+"$(dirname "$file_list")" --top "$top" "$@" 2>&1 | tee "$log"
