#!/usr/bin/env bash
# Four-state reset simulation
source "$(dirname "$0")/common.sh"

netlist=$(from_caller "${1:-}")
out=$own_build/own/fourstate
mkdir -p "$out"

# Find the tools and the kit models
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
kit_models "$out"

# Pick the design: RTL from design.json, or the given netlist
if [ -z "$netlist" ]; then
  name=rtl
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design_json"'"))["files"]))') \
    || fail "cannot read $design_json"
  [ "${#design[@]}" -gt 0 ] || fail "$design_json lists no RTL"
  models[0]=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  name=netlist
  design=("$netlist")
fi
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "missing design file $file"
done
echo "fourstate: $name, ${#design[@]} design files"

# Compile; the kit models give 'sorry' notes about their specify blocks and Icarus about constant selects
echo "fourstate: compiling"
if ! iverilog -g2012 -DFUNCTIONAL -Ptb_fourstate.REVISION="${ID_REVISION:-2}" -o "$out/$name.vvp" -s tb_fourstate \
    tests/own/tb_fourstate.sv "${design[@]}" "${models[@]}" 2> "$out/$name.compile.log"; then
  grep -v 'sorry:' "$out/$name.compile.log" | head -20
  fail "the $name does not compile in Icarus"
fi

# Simulate
echo "fourstate: simulating"
timeout 1800 vvp -n "$out/$name.vvp" | tee "$out/$name.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation stopped with status $status"

if grep -q '^FOURSTATE PASS' "$out/$name.log"; then
  echo "PASS"
  exit 0
fi
unknown=$(sed -n 's/^fourstate: \([a-z_]*\) unknown in .*/\1/p' "$out/$name.log" | paste -sd' ')
grep -q '^FOURSTATE FAIL' "$out/$name.log" || fail "the $name simulation gave no verdict"
fail "unknown control outputs after reset: ${unknown:-none}; see $out/$name.log"
