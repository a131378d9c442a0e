#!/usr/bin/env bash
# Run the unit testbenches of the storage, clock, reset, BIST and register units
set -euo pipefail
cd "$(dirname "$0")/../.."

STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUT=${UNIT_BUILD:-build/units}
mkdir -p "$OUT"

# Take the RTL from another folder, such as a patched copy, when UNIT_RTL names one
RTL=${UNIT_RTL:-rtl}

CELLS=("$STDCELL/sg13g2_stdcell.v" "$STDCELL/sg13g2_udp.v")
MACRO=("$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

declare -A SOURCES=(
  [tb_ilp_clock_reset]="$RTL/ilp_clock_gate.sv $RTL/ilp_reset_sync.sv"
  [tb_ilp_fifo]="$RTL/ilp_clock_gate.sv $RTL/ilp_fifo.sv"
  [tb_ilp_stage]="$RTL/ilp_clock_gate.sv $RTL/ilp_stage.sv"
  [tb_ilp_sram]="$RTL/ilp_clock_gate.sv $RTL/ilp_reset_sync.sv $RTL/ilp_sram_512x64.sv $RTL/ilp_bist.sv"
  [tb_ilp_axi_regs]="$RTL/ilp_clock_gate.sv $RTL/ilp_reset_sync.sv $RTL/ilp_axi_regs.sv"
)

benches=("$@")
if [ "${#benches[@]}" -eq 0 ]; then
  benches=(tb_ilp_clock_reset tb_ilp_fifo tb_ilp_stage tb_ilp_sram tb_ilp_axi_regs)
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
  echo "unit: $bench"
  # Kit models give 'sorry' notes about their specify blocks; keep only real messages
  read -r -a sources <<< "${SOURCES[$bench]}"
  if ! iverilog -g2012 -DFUNCTIONAL -o "$OUT/$bench.vvp" -s "$bench" \
      "tests/unit/$bench.sv" "${sources[@]}" "${CELLS[@]}" "${MACRO[@]}" \
      2> >(grep -v "sorry: ifnone" >&2); then
    echo "unit: $bench does not compile"
    failed=$((failed + 1))
    continue
  fi
  if vvp -n "$OUT/$bench.vvp" | tee "$OUT/$bench.log" | grep -q "^$bench: 1 passed, 0 failed"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
