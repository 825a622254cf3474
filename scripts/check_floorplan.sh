#!/bin/sh
# Usage: scripts/check_floorplan.sh LEVEL DATABASE
set -e
if [ $# -ne 2 ]; then
  echo "usage: $0 tda_chain|tarn_tda|tda_chain_1k|tarn_tda_1k DATABASE" >&2
  exit 2
fi
if [ ! -f "$2" ]; then
  echo "FAIL  no database $2" >&2
  exit 1
fi
PROJECT_DIR=$(cd "$(dirname "$0")/.." && pwd)

# A derivative's block reads the views of its own partition (tarn_tda_1k, build/tda_chain_1k/views).
case $1 in
  tarn_tda_*) partition=tda_chain_${1#tarn_tda_} ;;
  *) partition=tda_chain ;;
esac

export PROJECT_DIR LEVEL="$1" DATABASE="$2"
export PARTITION_VIEWS="${PARTITION_VIEWS:-$PROJECT_DIR/build/$partition/views}"
exec openroad -exit -no_init -threads 4 "$PROJECT_DIR/scripts/check_floorplan.tcl"
