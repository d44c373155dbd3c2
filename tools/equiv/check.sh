#!/usr/bin/env bash
# usage: check.sh NAME NETLIST [--remove-port PORT].. [--constant INPUT=VALUE]..
# run from the repository root with the variables that tools/equiv.mk exports
set -euo pipefail

name=$1
netlist=$2
shift 2
remove_ports=()
constants=()
while (($#)); do
  case $1 in
    --remove-port) remove_ports+=("$2"); shift 2 ;;
    --constant) constants+=("$2"); shift 2 ;;
    *) echo "check.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

root=$PWD
for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || { echo "equiv $name: $tool not found" >&2; exit 1; }
done
[[ -s $netlist ]] || { echo "equiv $name: no netlist $netlist" >&2; exit 1; }
[[ -s $EQUIV_STAGES/hints.lec ]] || { echo "equiv $name: no synthesis stages in $EQUIV_STAGES" >&2; exit 1; }

# the checker refuses paths through links and inputs beside the job
mkdir -p "$EQUIV_DIR/$name"
run_dir=$(realpath "$EQUIV_DIR/$name")
rm -rf "$run_dir"/*
mkdir -p "$run_dir/in"

# reference from the RTL
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
sources=()
for file in $DESIGN_FILES; do
  sources+=("$root/$file")
done
ref_options=()
for port in "${remove_ports[@]}"; do
  ref_options+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" -G NUM_COMPONENTS="$NUM_COMPONENTS" "${ref_options[@]}" \
  --findings "$run_dir/ref.found" -o "$run_dir/in/ref.v" "${sources[@]}" > "$run_dir/ref.log" 2>&1 \
  || { tail -20 "$run_dir/ref.log"; echo "equiv $name: reference not written" >&2; exit 1; }

# candidate netlist and hints
python3 "$root/tools/equiv/prepare_netlist.py" "$netlist" "$run_dir/in/net.v" --top "$DESIGN_TOP" \
  "${ref_options[@]}" | tee "$run_dir/netlist.txt"
cp -r "$EQUIV_STAGES" "$run_dir/in/stages"

# job
quoted_libs=$(printf "'%s', " $EQUIV_LIBS)
quoted_clocks=$(printf "'%s', " $EQUIV_CLOCKS)
sed -e "s|@TOP@|$DESIGN_TOP|" \
    -e "s|@LIBERTY@|${quoted_libs%, }|" \
    -e "s|@CLOCKS@|${quoted_clocks%, }|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    "$root/tools/equiv/job.yaml.in" > "$run_dir/job.yaml"
if ((${#constants[@]})); then
  held=$(printf "%s, " "${constants[@]}")
  echo "constants: {${held%, }}" | sed 's/=/: /g' >> "$run_dir/job.yaml"
fi

# only exit 0 with a verdict of EQUIVALENT passes
cd "$run_dir"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(($(date +%s) - start))
verdict=$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2> /dev/null || echo NONE)
grep -h 'Verdict:' run.log | tail -1 | sed 's/^.*Verdict: /  /' || tail -5 run.log
python3 -c 'import json; why = json.load(open("report.json"))["why"]; why and print("  " + why)' 2> /dev/null || true
echo "equiv $name: $verdict, exit $status, $seconds s ($EQUIV_DIR/$name)"
[[ $status -eq 0 && $verdict == EQUIVALENT ]]
