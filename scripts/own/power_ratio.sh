#!/usr/bin/env bash
# Idle and partial-load power ratios
source "$(dirname "$0")/common.sh"
source scripts/own/power_runs.sh

netlist=$(from_caller "${1:-}")
spef=$(from_caller "${2:-}")
corner=${POWER_CORNER:-typ_1p20V_25C}
case $corner in
  typ_1p20V_25C | slow_1p08V_125C) ;;
  *) fail "POWER_CORNER must be typ_1p20V_25C or slow_1p08V_125C, not $corner" ;;
esac
idle_limit=15
partial_limit=55
annotated_limit=99
prefix=power_ratio
out=$own_build/own/power

# Check the inputs and tools
[ -n "$netlist" ] || fail "usage: power_ratio.sh NETLIST [SPEF]"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing SPEF $spef"
power_setup "$corner"
echo "power_ratio: netlist $netlist"
echo "power_ratio: $corner Liberty (POWER_CORNER), parasitics ${spef:-not annotated (pin loads only, no SPEF given)}"

build_gate_bench "$netlist"

# Simulate each run, cut its activity to the testbench's traffic window and report its power
declare -A total
declare -A cells
for run in workload partial partial_on idle; do
  simulate_run "$run"
  report_run_power "$run" "$netlist" "$spef" "$corner" "$annotated_limit" "$run"
  total[$run]=${power[total,total]}
  cells[$run]=$(python3 -c "print(${power[total,total]} - ${power[macro,total]} - ${power[pad,total]})")
  python3 -c "print(f'power_ratio: $run {1e3 * ${total[$run]}:.3f} mW, standard cells {1e3 * ${cells[$run]}:.3f} mW, SRAMs {1e3 * ${power[macro,total]}:.3f} mW')"
done

# Judge the ratios
read -r idle_pct partial_pct partial_on_pct < <(python3 -c \
  "print(f'{100 * ${cells[idle]} / ${cells[workload]}:.2f} {100 * ${total[partial]} / ${total[workload]}:.2f} {100 * ${total[partial_on]} / ${total[workload]}:.2f}')")
echo "power_ratio: idle / full load, standard cells: $idle_pct % (limit $idle_limit %)"
echo "power_ratio: partial load, residual prediction control off / full load, total: $partial_pct % (limit $partial_limit %)"
echo "power_ratio: partial load, residual prediction control on / full load, total: $partial_on_pct % (limit $partial_limit %)"
problems=""
python3 -c "import sys; sys.exit(0 if $idle_pct <= $idle_limit else 1)" \
  || problems="idle at $idle_pct % of full load; "
python3 -c "import sys; sys.exit(0 if $partial_pct <= $partial_limit else 1)" \
  || problems+="partial load with the control off at $partial_pct % of full load; "
python3 -c "import sys; sys.exit(0 if $partial_on_pct <= $partial_limit else 1)" \
  || problems+="partial load with the control on at $partial_on_pct % of full load; "
[ -z "$problems" ] || fail "${problems%; }"
echo "PASS"
