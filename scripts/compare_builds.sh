#!/bin/sh
# Compares the 1.0 GHz grade's results of two build folders byte for byte:
# release 1.1's base (synthesized netlist, routed DEF and netlist, scan chains,
# LEF, GDS) and release 1.2's ECO layout (the same, from the ECO's folder).
# Prints a SHA-256 line for each file and fails on a missing file or a
# difference. The GDS writer stamps the library and each structure with the
# time of the run, so a GDS is compared record by record with those dates set
# aside (scripts/gds_compare.py).
# Usage: compare_builds.sh REFERENCE_BUILD NEW_BUILD
set -u
if [ $# -ne 2 ]; then
  echo "usage: compare_builds.sh REFERENCE_BUILD NEW_BUILD" >&2
  exit 2
fi
reference=$1
new=$2
files="synth/clutter_engine.v route/clutter_engine.def route/clutter_engine.v cts/scan_chains.tsv
  final/clutter_engine.lef final/clutter_engine.gds
  eco/synth/clutter_engine.v eco/route/clutter_engine.def eco/route/clutter_engine.v eco/route/scan_chains.tsv
  eco/final/clutter_engine.lef eco/final/clutter_engine.gds"
status=0
same=0
for file in $files; do
  if [ ! -s "$reference/$file" ] || [ ! -s "$new/$file" ]; then
    echo "missing  $file"
    status=1
    continue
  fi
  sum=$(sha256sum < "$new/$file" | cut -c1-16)
  if cmp -s "$reference/$file" "$new/$file"; then
    echo "same     $sum  $file"
    same=$((same + 1))
  elif [ "${file##*.}" = gds ] && result=$(python3 "$(dirname "$0")/gds_compare.py" "$reference/$file" "$new/$file"); then
    echo "same     $sum  $file ($result)"
    same=$((same + 1))
  else
    echo "differs  $sum  $file"
    status=1
  fi
done
echo "$same of 12 files the same"
exit $status
