#!/bin/bash
# Stricter antenna check of a GDS: the kit's antenna deck without its credit for a driver that only
# a higher metal joins, so that nets into a partition's inputs count their gates
#   scripts/strict_antenna.sh [GDS [TOPCELL [FOLDER]]]   default: the routed top
set -euo pipefail
cd "$(dirname "$0")/.."

gds=${1:-build/tarn_tda/final/tarn_tda.gds}
top=${2:-tarn_tda}
out=${3:-build/scripts_checks/strict_antenna/$top}
[[ $out = /* ]] || out=$PWD/$out
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
limit=${STRICT_ANTENNA_MINUTES:-90}

[ -r "$gds" ] || { echo "strict_antenna: FAIL missing $gds"; exit 1; }
[ -r "$decks/antenna.drc" ] || { echo "strict_antenna: FAIL missing $decks/antenna.drc"; exit 1; }
mkdir -p "$out"

# The deck is rewritten at run time from the kit's own, which stays outside the repository.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
if [ "$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>')" -ne 4 ]; then
  echo "strict_antenna: FAIL the kit's antenna deck no longer has the four lines this check rewrites"
  exit 1
fi

# STRICT_ANTENNA_REPORT judges a report that exists already, in place of a new run.
report=${STRICT_ANTENNA_REPORT:-$out/antenna.lyrdb}
start=$(date +%s)
[ -n "${STRICT_ANTENNA_REPORT:-}" ] || rm -f "$report"
if [ -z "${STRICT_ANTENNA_REPORT:-}" ] && ! timeout "${limit}m" klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$report" > "$out/klayout.log" 2>&1; then
  tail -5 "$out/klayout.log"
  echo "strict_antenna: FAIL klayout did not finish within $limit minutes or stopped ($out/klayout.log)"
  exit 1
fi
[ -r "$report" ] || { echo "strict_antenna: FAIL no report $report"; exit 1; }

# markers by rule
status=0
python3 - "$report" <<'PY' || status=$?
import sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category in sorted(counts):
    print(f"strict_antenna: {category} {counts[category]} markers")
print(f"strict_antenna: {sum(counts.values())} markers in all")
sys.exit(1 if counts else 0)
PY
echo "strict_antenna: run time $(( $(date +%s) - start )) s, report $report"
if [ $status -eq 0 ]; then echo "STRICT_ANTENNA PASS"; else echo "STRICT_ANTENNA FAIL"; fi
exit $status
