#!/usr/bin/env bash
# Run the revision 3 register unit testbench on an RTL folder
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=$(cd "${1:-$ROOT/build/rev3/rtl}" && pwd)
cd "$ROOT"

OUT=${UNIT_BUILD:-build/units}
mkdir -p "$OUT"

# Build against the folder's clock gate wrapper and the own cell model
echo "unit: tb_ilp_axi_regs_rev3 on $RTL"
if ! iverilog -g2012 -o "$OUT/tb_ilp_axi_regs_rev3.vvp" -s tb_ilp_axi_regs_rev3 \
    tests/unit/tb_ilp_axi_regs_rev3.sv "$RTL/ilp_axi_regs.sv" "$RTL/ilp_clock_gate.sv" \
    tests/own/sg13g2_slgcp_1.sv; then
  echo "unit: tb_ilp_axi_regs_rev3 does not compile"
  echo "FAIL"
  exit 1
fi

# Run and judge by the bench's own summary line
vvp -n "$OUT/tb_ilp_axi_regs_rev3.vvp" | tee "$OUT/tb_ilp_axi_regs_rev3.log"
if grep -q "^tb_ilp_axi_regs_rev3: [0-9]* passed, 0 failed" "$OUT/tb_ilp_axi_regs_rev3.log"; then
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
