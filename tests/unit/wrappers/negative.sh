#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/wrappers/negative

# wrapper edits the testbench must catch
edits=(
  "nopal_sram_1p_256x64.sv|.A_BM        (wmask)|.A_BM        ({64{1'b1}})"
  "nopal_sram_1p_256x32.sv|read_pending <= en & ~we;|read_pending <= 1'b0;"
  "nopal_sram_2p_256x32.sv|.B_REN       (rd_en)|.B_REN       (1'b0)"
  "nopal_clamp.sv|.B (iso_en_n)|.B (1'b1)"
  "nopal_clock_gate.sv|.SCE  (test_enable)|.SCE  (1'b0)"
  "nopal_sync.sv|stable <= meta;|stable <= d;"
  "nopal_reset_sync.sv|stable <= meta;|stable <= 1'b1;"
)

missed=0
for index in "${!edits[@]}"; do
  IFS='|' read -r file from to <<<"${edits[$index]}"
  work=$build/$index
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$root"/rtl/nopal_sram_*.sv "$root"/rtl/nopal_clock_gate.sv "$root"/rtl/nopal_clamp.sv \
     "$root"/rtl/nopal_sync.sv "$root"/rtl/nopal_reset_sync.sv "$work/rtl/"
  before=$(md5sum <"$work/rtl/$file")
  sed -i "s/$(printf '%s' "$from" | sed 's/[][\/.*^$]/\\&/g')/$to/" "$work/rtl/$file"
  if [ "$before" = "$(md5sum <"$work/rtl/$file")" ]; then
    echo "edit $index did not apply to $file"
    missed=$((missed + 1))
    continue
  fi
  if make -s -C "$here" ROOT="$work" BUILD="$work" test >"$work/run.log" 2>&1; then
    echo "edit $index ($file) was not detected"
    missed=$((missed + 1))
  else
    echo "edit $index ($file) detected: $(grep -m1 FAIL "$work/run.log")"
  fi
done

# a read of the word being written must trip the two-port wrapper's assertion
if make -s -C "$here" test SEED=1 PLUSARGS=+collide >"$build/collide.log" 2>&1; then
  echo "collision was not detected"
  missed=$((missed + 1))
else
  echo "collision detected: $(grep -m1 -i "read and write" "$build/collide.log")"
fi

echo "negative: $(( ${#edits[@]} + 1 - missed )) passed, $missed failed"
[ "$missed" -eq 0 ]
