#!/usr/bin/env bash
# Power figures table
source "$(dirname "$0")/own/common.sh"
source scripts/own/power_runs.sh

netlist=$(from_caller "${1:-}")
spef=$(from_caller "${2:-}")
shift 2 2>/dev/null
runs=("$@")
corner=typ_1p20V_25C
slow_corner=slow_1p08V_125C
slow_scale=1.12
annotated_limit=95
prefix=power_table
out=$own_build/power

# Check the inputs
[ -n "$netlist" ] && [ -n "$spef" ] && [ ${#runs[@]} -gt 0 ] || fail "usage: power_table.sh NETLIST SPEF RUN..."
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$spef" ] || fail "missing SPEF $spef"
[[ " ${runs[*]} " == *" workload "* ]] || fail "the runs must include workload, the full load that the others are compared with"
power_setup "$corner"
rm -f "$out/power_table.rst"
echo "power_table: netlist $netlist"
echo "power_table: parasitics $spef, runs ${runs[*]}"

build_gate_bench "$netlist"

# Simulate every run before any report, so that a run missing from the testbench stops the table early
for run in "${runs[@]}"; do
  simulate_run "$run"
done

# Scale every capacitance by 1.12 for the slow corner, as sign-off derives its slow corner from the nominal extraction
sed "s/^\*C_UNIT 1 PF$/*C_UNIT $slow_scale PF/" "$spef" > "$out/slow.spef"
grep -q "^\*C_UNIT $slow_scale PF$" "$out/slow.spef" || fail "$spef has no '*C_UNIT 1 PF' line to scale"

# Report each row and split it into the table's columns
declare -A labels=(
  [workload]="Full load"
  [idle]="Idle"
  [partial]="Partial load, residual prediction control off"
  [partial_on]="Partial load, residual prediction control on"
)
rows=()
for entry in "${runs[@]/%/:$corner}" "workload:$slow_corner"; do
  run=${entry%%:*}
  row_corner=${entry#*:}
  row_spef=$spef
  label=$run
  if [ "$row_corner" = "$slow_corner" ]; then
    row_spef=$out/slow.spef
    label=${run}_slow
  fi
  report_run_power "$run" "$netlist" "$row_spef" "$row_corner" "$annotated_limit" "$label"
  python3 -c "import sys; sys.exit(0 if ${power[pad,total]} == 0 else 1)" \
    || fail "$label has pad power, which the table has no column for"

  # Sum the groups back to the total, to catch a group that the report left out
  read -r clock registers logic srams leakage total < <(python3 -c "
p = {'clock': (${power[clock,internal]}, ${power[clock,switching]}),
     'sequential': (${power[sequential,internal]}, ${power[sequential,switching]}),
     'combinational': (${power[combinational,internal]}, ${power[combinational,switching]}),
     'macro': (${power[macro,internal]}, ${power[macro,switching]})}
leakage = ${power[total,leakage]}
total = ${power[total,total]}
parts = [sum(p[group]) for group in ('clock', 'sequential', 'combinational', 'macro')]
if abs(sum(parts) + leakage - total) > 1e-3 * total:
    raise SystemExit(1)
print(' '.join(f'{1e3 * value:.3f}' for value in parts + [leakage, total]))
") || fail "the groups of $label do not add up to its total"
  [ "$run:$row_corner" = "workload:$corner" ] && full_total=$total
  rows+=("${labels[$run]:-+test=$run}|${row_corner}|$clock|$registers|$logic|$srams|$leakage|$total|$annotated_share %")
  echo "power_table: $label $total mW: clock $clock, registers $registers, logic $logic, SRAMs $srams, leakage $leakage mW"
done

# Write the table
{
  echo "Power of \`\`$(basename "$netlist")\`\` with the parasitics of \`\`$(basename "$spef")\`\`, averaged over each run's traffic window of the testbench, in mW."
  echo
  echo ".. list-table::"
  echo "   :header-rows: 1"
  echo
  echo "   * - Run"
  for heading in Corner "Clock network" Registers "Combinational logic" "SRAMs (estimate)" Leakage Total "Of full load" "Pins annotated"; do
    echo "     - $heading"
  done
  for row in "${rows[@]}"; do
    IFS='|' read -r -a cells <<< "$row"
    echo "   * - ${cells[0]}"
    for cell in "${cells[@]:1:7}"; do
      echo "     - $cell"
    done
    python3 -c "print(f'     - {100 * ${cells[7]} / $full_total:.1f} %')"
    echo "     - ${cells[8]}"
  done
  echo
  echo "The columns come from OpenSTA's report_power groups. Clock network is the Clock group (tree buffers and"
  echo "clock gates), Registers the Sequential group, Combinational logic the Combinational group and SRAMs the"
  echo "Macro group, each as internal plus switching power. Leakage is the leakage of every group, the SRAMs' included."
  echo "The Pad group is empty, and the script stops if it is not. The SRAM figures are estimates, because they rest"
  echo "on the macro's own Liberty power tables and the macro has no parasitics of its own."
  echo "The slow corner uses the same activity with every capacitance scaled by $slow_scale."
} > "$out/power_table.rst"
echo "power_table: wrote $out/power_table.rst"
echo
cat "$out/power_table.rst"
