#!/bin/bash
# Files are compared byte for byte, GDS files with their dates zeroed. A
# missing file counts as a difference.
set -o pipefail
first=$1
second=$2
shift 2
files=("$@")
if [ ${#files[@]} -eq 0 ]; then
  files=(5_eco_edits.tcl 5_eco_patched.v 5_eco_applied.odb 5_eco_timed.v 5_eco_round_route.odb
    5_eco_round_swap.odb 6_final.odb 6_final.def 6_final.v 6_final.gds)
fi
same=0
different=0
for file in "${files[@]}"; do
  if [ ! -f "$first/$file" ] || [ ! -f "$second/$file" ]; then
    echo "missing  $file"
    different=$((different + 1))
    continue
  fi
  if [[ $file == *.gds ]]; then
    a=$(python3 "$(dirname "$0")/gds_sum.py" "$first/$file" | cut -d' ' -f1)
    b=$(python3 "$(dirname "$0")/gds_sum.py" "$second/$file" | cut -d' ' -f1)
  else
    a=$(sha256sum < "$first/$file" | cut -d' ' -f1)
    b=$(sha256sum < "$second/$file" | cut -d' ' -f1)
  fi
  if [ -n "$a" ] && [ "$a" = "$b" ]; then
    echo "same     $file ${a:0:16}"
    same=$((same + 1))
  else
    echo "differs  $file ${a:0:16} ${b:0:16}"
    different=$((different + 1))
  fi
done
echo "$same passed, $different failed"
[ $different -eq 0 ]
