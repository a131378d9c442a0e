#!/usr/bin/env bash
# Scan shift simulation
source "$(dirname "$0")/common.sh"

netlist=$(from_caller "${1:-}")
chains=8
out=$own_build/scan/shift/$(basename "${netlist:-none}" .v)
mkdir -p "$out"

# Find the tools and the kit models
[ -n "$netlist" ] || fail "usage: scan_shift.sh NETLIST"
[ -f "$netlist" ] || fail "missing netlist $netlist"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
kit_models "$out"
echo "scan_shift: netlist $netlist"

# Trace each chain from scan_out back to scan_in through buffers and scan data pins
echo "scan_shift: tracing $chains chains in the netlist"
python3 - "$netlist" "$chains" > "$out/chains.txt" <<'EOF' || fail "cannot read the netlist"
import re
import sys

netlist, chains = sys.argv[1], int(sys.argv[2])
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist).read(), flags=re.S)

# Index the drivers, the scan registers and the port assignments
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
instance = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)")
driver = {}
pins = {}
alias = {}
registers = set()
for statement in text.split(";"):
    statement = statement.strip()
    if statement.startswith("assign") and "=" in statement:
        left, right = statement[len("assign"):].split("=", 1)
        alias[left.strip()] = right.strip()
        continue
    match = instance.match(statement)
    if not match:
        continue
    cell, name = match.group(1), match.group(2).strip()
    pins[name] = (cell, {pin: (net or "").strip() for pin, net in connection.findall(match.group(3))})
    if cell.startswith("sg13g2_sdf"):
        registers.add(name)
    for pin, net in pins[name][1].items():
        if pin in outputs and net:
            driver[net] = name, pin

# Walk back from each scan_out, counting registers
on_chains = 0
for chain in range(chains):
    net = alias.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    length = 0
    inverted = False
    seen = set()
    problem = ""
    while not re.fullmatch(r"scan_in\[\d+\]", net):
        if net not in driver:
            problem = f"net {net or '(open)'} has no driver, {length} registers back from scan_out[{chain}]"
            break
        name, pin = driver[net]
        cell, connections = pins[name]
        if name in seen:
            problem = f"loops at {name}"
            break
        seen.add(name)
        if name in registers and pin in ("Q", "Q_N"):
            length += 1
            inverted ^= pin == "Q_N"
            net = connections.get("SCD", "")
        elif re.match(r"sg13g2_(buf|dlygate|dlyg)", cell):
            net = connections.get("A", "")
        elif cell.startswith("sg13g2_inv"):
            inverted = not inverted
            net = connections.get("A", "")
        else:
            problem = f"{cell} {name} drives the chain, {length} registers back from scan_out[{chain}]"
            break
    if not problem and net != f"scan_in[{chain}]":
        problem = f"scan_out[{chain}] traces back to {net}"
    if not problem and inverted:
        problem = "inverts"
    on_chains += length
    print(f"chain {chain} {length if not problem else 0} {length}")
    if problem:
        print(f"problem chain {chain} {problem}")
if on_chains != len(registers):
    print(f"problem {on_chains} of {len(registers)} scan registers were traced on the chains")
EOF

mapfile -t lengths < <(awk '$1 == "chain" {print $3}' "$out/chains.txt")
[ "${#lengths[@]}" -eq "$chains" ] || fail "traced ${#lengths[@]} of $chains chains"
plusargs=()
for chain in $(seq 0 $((chains - 1))); do
  traced=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain {print $4}' "$out/chains.txt")
  echo "scan_shift: chain $chain traced with $traced registers"
  plusargs+=("+length$chain=${lengths[$chain]}")
done
problems=$(sed -n 's/^problem //p' "$out/chains.txt")
[ -z "$problems" ] || echo "$problems" | sed 's/^/scan_shift: netlist: /'

# Compile; the kit models give 'sorry' notes about their specify blocks
echo "scan_shift: compiling"
if ! iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s tb_scan_shift \
    tests/own/tb_scan_shift.sv "$netlist" "${models[@]}" 2> "$out/compile.log"; then
  grep -v 'sorry:' "$out/compile.log" | head -20
  fail "the netlist does not compile in Icarus"
fi

# Shift; a chain traced as broken gets a length of 0, and the bench then checks it at its first matching delay
echo "scan_shift: simulating ${plusargs[*]}"
timeout 900 vvp -n "$out/sim.vvp" "${plusargs[@]}" | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "simulation stopped with status $status"

# Judge the trace and the simulation together
grep -q '^SCAN PASS\|^SCAN FAIL' "$out/sim.log" || fail "the simulation gave no verdict"
reasons=$( (echo "$problems"; sed -n 's/^scan_shift: \(chain [0-9]*: .*\(wrong\|unknown\|repeats\)\)/\1/p' "$out/sim.log") \
  | sed '/^$/d' | head -n 8 | paste -sd';' | sed 's/;/; /g')
[ -z "$reasons" ] || fail "$reasons (see $out/sim.log)"
grep -q '^SCAN PASS' "$out/sim.log" || fail "the bench failed without naming a chain (see $out/sim.log)"
echo "PASS chain lengths ${lengths[*]}"
