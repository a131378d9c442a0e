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
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
        "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# Pick the design: RTL from design.json, or the given netlist
if [ -z "$netlist" ]; then
  name=rtl
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design_json"'"))["files"]))') \
    || fail "cannot read $design_json"
  [ "${#design[@]}" -gt 0 ] || fail "$design_json lists no RTL"
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  name=netlist
  design=("$netlist")

  # Give flop outputs 100 ps, so that a flop behind a clock gate or a clock buffer samples its data before the
  # data change. The kit's models have zero delay, and without it such flops take the new value in the same step.
  sed -E 's/^([[:space:]]*)(ihp_dff[a-z0-9_]*)[[:space:]]*\(/\1\2 #0.1 (/' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_qdelay.v"
  grep -q 'ihp_dff_r #0.1' "$out/sg13g2_stdcell_qdelay.v" || fail "could not add the flop output delay to the cell models"
  models[0]=$out/sg13g2_stdcell_qdelay.v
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
