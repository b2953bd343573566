#!/usr/bin/env bash
# usage: scripts/fourstate.sh [FILE_LIST]
# FILE_LIST names the netlists of the top and the partitions, one a line. Without it the RTL is simulated.
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/checks/fourstate
mkdir -p "$out"

# sources
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_*.v)
if [[ ! -f ${kit_models[0]} ]]; then
  echo "FOURSTATE FAIL: no cell models in $kit"
  exit 1
fi
python3 tests/fourstate/flavour_cells.py "${kit_models[@]}" > "$out/flavour_cells.v"

if [[ $# -ge 1 ]]; then
  design=()
  while read -r line; do
    line=${line%%#*}
    [[ -n ${line// } ]] && design+=("$line")
  done < "$1"
  if [[ ${#design[@]} -eq 0 ]]; then
    echo "FOURSTATE FAIL: no files in $1"
    exit 1
  fi
else
  read -r -a design <<< "$(python3 scripts/design_files.py designs/cmp_top.json)"
fi
for file in "${design[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FOURSTATE FAIL: missing $file"
    exit 1
  fi
done

# elaboration
# Icarus reports the kit's specify blocks and some always_comb selects as unsupported ("sorry"),
# neither of which changes the result here, so those lines are left in the log only
if ! iverilog -g2012 -s cmp_fourstate_tb -o "$out/fourstate.vvp" \
    tests/fourstate/cmp_fourstate_tb.sv "${design[@]}" macros/*.v \
    "$out/flavour_cells.v" "${kit_models[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry:" "$out/compile.log" | sed -n 1,40p || true
  echo "FOURSTATE FAIL: elaboration"
  exit 1
fi

# simulation
status=0
timeout 1200 vvp -n "$out/fourstate.vvp" +case=tests/cases/short > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [[ $status -ne 0 ]] || ! grep -q "^FOURSTATE PASS" "$out/sim.log"; then
  [[ $status -eq 124 ]] && echo "FOURSTATE FAIL: simulation timed out"
  grep -q "^FOURSTATE FAIL" "$out/sim.log" || echo "FOURSTATE FAIL: simulation ended with status $status"
  exit 1
fi
