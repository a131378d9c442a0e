#!/usr/bin/env bash
# Scan test exit simulation
source "$(dirname "$0")/common.sh"

netlist=$(from_caller "${1:-}")
out=$own_build/scan/exit/$(basename "${netlist:-none}" .v)
mkdir -p "$out"

# Check the inputs and tools
[ -n "$netlist" ] || fail "usage: scan_exit.sh NETLIST"
[ -f "$netlist" ] || fail "missing netlist $netlist"
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
echo "scan_exit: netlist $netlist, revision ${ID_REVISION:-2}"

# Find the kit models
kit_models "$out"

# Compile; the kit models give 'sorry' notes about their specify blocks
echo "scan_exit: compiling"
if ! iverilog -g2012 -DFUNCTIONAL -Ptb_scan_exit.REVISION="${ID_REVISION:-2}" -o "$out/sim.vvp" -s tb_scan_exit \
    tests/own/tb_scan_exit.sv "$netlist" "${models[@]}" 2> "$out/compile.log"; then
  grep -v 'sorry:' "$out/compile.log" | head -20
  fail "the netlist does not compile in Icarus"
fi

# Run one exit sequence and print its verdict: pass, fail or none
run_exit() {
  local name=$1
  shift
  echo "scan_exit: simulating $name" >&2
  timeout 900 vvp -n "$out/sim.vvp" "$@" > "$out/$name.log"
  local status=$?
  grep '^\[' "$out/$name.log" | sed 's/^/  /' >&2
  if [ $status -ne 0 ]; then
    echo none
  elif grep -q '^SCANEXIT PASS' "$out/$name.log"; then
    echo pass
  elif grep -q '^SCANEXIT FAIL' "$out/$name.log"; then
    echo fail
  else
    echo none
  fi
}

# Follow the interface's rule after ones and after zeros in every register
for fill in ones zeros; do
  plusargs=()
  [ "$fill" = zeros ] && plusargs+=(+fill_zeros)
  verdict=$(run_exit "rule_$fill" "${plusargs[@]}")
  [ "$verdict" = pass ] || fail "resets held low as test_mode falls, registers at $fill: $verdict (see $out/rule_$fill.log)"
  echo "scan_exit: resets held low as test_mode falls, registers at $fill: pass"
done

# Break the rule, which the check must see: the block then keeps the scan values
verdict=$(run_exit broken +released_with_test_mode)
[ "$verdict" = fail ] || fail "resets high as test_mode falls, registers at ones: $verdict, where the check must fail (see $out/broken.log)"
echo "scan_exit: resets high as test_mode falls: fails as it must, $(sed -n 's/^SCANEXIT FAIL //p' "$out/broken.log")"
echo "PASS"
