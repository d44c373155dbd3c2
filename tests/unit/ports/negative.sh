#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/ports}/negative

# slice edits the benches must catch, as file#text#replacement
edits=(
  "nopal_out_slice.sv#skid_valid <= ~load & fill;#skid_valid <= 1'b0;"
  "nopal_out_slice.sv#if (word_valid && word_ready) begin#if (word_valid) begin"
  "nopal_out_slice.sv#assign word_ready = ~skid_valid;#assign word_ready = ~skid_valid | m_axis_tready;"
  "nopal_out_slice.sv#assign load = ~m_axis_tvalid | m_axis_tready;#assign load = 1'b1;"
  "nopal_out_slice.sv#assign load = ~m_axis_tvalid | m_axis_tready;#assign load = m_axis_tready;"
  "nopal_out_slice.sv#(skid_valid || !word_valid) ? skid_word#skid_valid ? skid_word"
  "nopal_in_slice.sv#skid_valid <= skid_held | (skid_open & s_axis_tvalid);#skid_valid <= 1'b0;"
  "nopal_in_slice.sv#if (s_axis_tready) begin#if (1'b1) begin"
  "nopal_in_slice.sv#assign word_open = load & s_axis_tready;#assign word_open = load;"
  "nopal_in_slice.sv#s_axis_tready <= 1'b0;#s_axis_tready <= 1'b1;"
)

missed=0
for index in "${!edits[@]}"; do
  IFS='#' read -r file from to <<<"${edits[$index]}"
  work=$build/$index
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$root"/rtl/nopal_in_slice.sv "$root"/rtl/nopal_out_slice.sv "$work/rtl/"
  if ! python3 - "$work/rtl/$file" "$from" "$to" <<'EOF'
import pathlib, sys
path = pathlib.Path(sys.argv[1])
text = path.read_text()
if text.count(sys.argv[2]) != 1:
    sys.exit(1)
path.write_text(text.replace(sys.argv[2], sys.argv[3]))
EOF
  then
    echo "edit $index did not apply to $file"
    missed=$((missed + 1))
    continue
  fi
  # an edit counts only if a bench ran and failed, not if the copy did not build
  if ! make -s -C "$here" ROOT="$work" BUILD="$work" test >"$work/run.log" 2>&1 \
     && grep -q '^FAIL' "$work/run.log"; then
    echo "edit $index ($file) detected: $(grep -m1 '^FAIL' "$work/run.log")"
  else
    echo "edit $index ($file) was not detected"
    missed=$((missed + 1))
  fi
done

echo "negative: $(( ${#edits[@]} - missed )) passed, $missed failed"
[ "$missed" -eq 0 ]
