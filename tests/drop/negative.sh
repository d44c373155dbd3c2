#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
def=$1
chains=$2
work=$3
make=${MAKE:-make}
mkdir -p "$work"

# a DEF without one VDD tap, a feed that leaves one VDD tap out, and a chain expected one flop longer
awk '
  /^PINS [0-9]+ ;/ { sub(/[0-9]+/, $2 - 1) }
  /^ *- VDD_north_1 / { skip = 1 }
  skip && /;$/ { skip = 0; next }
  !skip { print }
' "$def" > "$work/one_tap_less.def"
awk '$1 == 3 { $3 = $3 + 1 } 1' "$chains" > "$work/chains_long.txt"

cases=(
  "tap|SHIFT_DROP_DEF=$work/one_tap_less.def|taps of VDD"
  "feed|SHIFT_DROP_FEED_SKIP=VDD_south_0|taps of VDD"
  "chain|SHIFT_DROP_CHAINS=$work/chains_long.txt|chain check"
)

if cmp -s "$def" "$work/one_tap_less.def" || cmp -s "$chains" "$work/chains_long.txt"; then
  echo "the edits did not apply"
  exit 1
fi

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name setting expected <<<"$entry"
  rm -rf "$work/$name"
  if $make -s -C "$root" shift-drop "$setting" SHIFT_DROP_DIR="$work/$name" > "$work/$name.out" 2>&1; then
    echo "$name: not detected"
    missed=$((missed + 1))
  elif ! grep -q "^FAIL $expected" "$work/$name/report.txt" 2>/dev/null; then
    echo "$name: failed for another reason, see $work/$name.out"
    missed=$((missed + 1))
  else
    echo "$name: detected, $(grep "^FAIL $expected" "$work/$name/report.txt" | head -1)"
  fi
done
echo "bad inputs: $((${#cases[@]} - missed)) detected, $missed missed"
test $missed -eq 0
