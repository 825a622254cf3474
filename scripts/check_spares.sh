#!/bin/sh
# Usage: scripts/check_spares.sh LEVEL DATABASE LIST [USED]
set -e
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 tda_chain|tarn_tda|tda_chain_1k|tarn_tda_1k DATABASE LIST [USED]" >&2
  exit 2
fi
for file in "$2" "$3"; do
  if [ ! -f "$file" ]; then
    echo "FAIL  no file $file" >&2
    exit 1
  fi
done
PROJECT_DIR=$(cd "$(dirname "$0")/.." && pwd)
export PROJECT_DIR LEVEL="$1" DATABASE="$2" LIST="$3" USED="${4:-}"
exec openroad -exit -no_init -threads 4 "$PROJECT_DIR/scripts/check_spares.tcl"
