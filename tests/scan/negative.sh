#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
chains=$2
work=$3
make=${MAKE:-make}
mkdir -p "$work"

# a wrong expected length, a chain cut at its head, and pctl_req left undriven
awk '$1 == 3 { $3 = $3 + 1 } 1' "$chains" > "$work/chains_long.txt"
# the chain's head is the first flop's scan input or, where the port is buffered, the buffer's input
sed 's/\.\(SCD\|A\)(scan_in\[7\])/.\1(1'"'"'b0)/' "$netlist" > "$work/cut_chain.v"
sed 's/\.X(pctl_req)/.X(pctl_req_open)/' "$netlist" > "$work/open_request.v"

cases=(
  "length|$netlist|$work/chains_long.txt"
  "cut|$work/cut_chain.v|$chains"
  "request|$work/open_request.v|$chains"
)

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name case_netlist case_chains <<<"$entry"
  if [ "$case_chains" = "$chains" ] && cmp -s "$case_netlist" "$netlist"; then
    echo "$name: the edit did not apply"
    missed=$((missed + 1))
    continue
  fi
  rm -f "$work/$name.log"
  if $make -s -C "$root" scan-sim SCAN_NETLIST="$case_netlist" SCAN_CHAINS="$case_chains" \
       SCAN_LOG="$work/$name.log" > "$work/$name.out" 2>&1; then
    echo "$name: not detected"
    missed=$((missed + 1))
  elif ! tail -1 "$work/$name.log" 2>/dev/null | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$'; then
    echo "$name: the simulation did not run, see $work/$name.out"
    missed=$((missed + 1))
  else
    echo "$name: detected, $(grep -m1 '^FAIL' "$work/$name.log")"
  fi
done
echo "bad inputs: $((${#cases[@]} - missed)) detected, $missed missed"
test $missed -eq 0
