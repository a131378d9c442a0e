# Gate-level power runs of the testbench

# A script sources this after common.sh and sets prefix, its name in progress lines, and out, its work folder.

# Check the tools and kit files, and read the bench files from the design description
power_setup() {
  local corner=$1
  for tool in verilator yosys sta python3; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
  done
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  cells_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  for file in "$cells_lib" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || fail "missing kit file $file"
  done
  mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design_json"'"))["bench"]["files"]))') \
    || fail "cannot read the bench files from $design_json"
  mkdir -p "$out"
}

# Build the testbench on the netlist
build_gate_bench() {
  local netlist=$1

  # Model the cells from Liberty: its flops update with nonblocking assignments, so flops behind a clock gate
  # sample before their data change, which the kit's zero-delay UDP models get wrong in Verilator. Liberty
  # leaves out the clock gates, whose models are in tests/own.
  echo "$prefix: writing cell models from Liberty"
  yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $cells_lib; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "yosys could not model the cells (see $out/cells.log)"

  # Trace every signal, including yosys's names that start with '_'
  echo "$prefix: building the gate-level testbench"
  if ! verilator --binary --timing --trace --trace-underscore -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      -Mdir "$out/obj" -o sim -y tb "${bench[@]}" tests/own/power_dump.sv "$netlist" \
      -v "$out/cells.v" -v tests/own/sg13g2_lgcp_1.sv -v tests/own/sg13g2_slgcp_1.sv \
      -v "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      > "$out/build.log" 2>&1; then
    grep '%Error' "$out/build.log" | head -10
    fail "the gate-level testbench does not build (see $out/build.log)"
  fi
}

# Simulate one run and cut its activity to the testbench's traffic window, in $out/RUN.window.vcd
simulate_run() {
  local run=$1
  echo "$prefix: simulating +test=$run"
  timeout 3600 "$out/obj/sim" "+test=$run" "+vcd=$out/$run.vcd" > "$out/$run.sim.log" 2>&1
  if grep -q "no test named $run" "$out/$run.sim.log"; then
    rm -f "$out/$run.vcd"
    fail "the testbench has no run $run (see $out/$run.sim.log)"
  fi
  grep -q '^BENCH PASS' "$out/$run.sim.log" || fail "the $run run did not pass on the netlist (see $out/$run.sim.log)"
  local start end
  start=$(sed -n 's/^FIGURE traffic_start_ns \([0-9]*\)$/\1/p' "$out/$run.sim.log" | tail -1)
  end=$(sed -n 's/^FIGURE traffic_end_ns \([0-9]*\)$/\1/p' "$out/$run.sim.log" | tail -1)
  [ -n "$start" ] && [ -n "$end" ] || fail "the $run run printed no traffic window"
  echo "$prefix: $run simulated in full, power averaged over its traffic window, $start to $end ns ($(( (end - start) * 1000 / 8333 )) core cycles)"
  python3 scripts/own/vcd_window.py "$out/$run.vcd" "$out/$run.window.vcd" "$start" "$end" \
    || fail "cannot cut the $run activity"
  rm -f "$out/$run.vcd"
}

# Report the power of one simulated run at one corner, with at least the given share of pins annotated.
# Sets power[GROUP,COLUMN] in watts for the groups total, sequential, combinational, clock, macro and pad and
# the columns internal, switching, leakage and total, and annotated_share in percent.
report_run_power() {
  local run=$1 netlist=$2 spef=$3 corner=$4 least_share=$5 label=$6
  local log=$out/$label.power.log
  echo "$prefix: reporting $label power ($run activity, $corner)"
  NETLIST=$netlist VCD=$out/$run.window.vcd SPEF=$spef POWER_CORNER=$corner SDC=constraints/bestla_ilp.sdc \
    sta -no_init -no_splash -exit scripts/own/power_report.tcl > "$log" 2>&1
  grep -q '^power_report: total' "$log" || fail "no power summary for $label (see $log)"

  local annotated missing
  annotated=$(awk '$1 == "vcd" {print $2}' "$log")
  missing=$(awk '$1 == "unannotated" {print $2}' "$log")
  [ -n "$annotated" ] && [ -n "$missing" ] || fail "no activity annotation report for $label (see $log)"
  annotated_share=$(python3 -c "print(f'{100 * $annotated / ($annotated + $missing):.2f}')")
  echo "$prefix: $label activity from the simulation on $annotated of $((annotated + missing)) pins ($annotated_share %)"
  python3 -c "import sys; sys.exit(0 if $annotated_share >= $least_share else 1)" \
    || fail "only $annotated_share % of the $label pins have simulated activity, less than $least_share %"

  unset power
  declare -gA power
  local group internal switching leakage total
  while read -r group internal switching leakage total; do
    power[$group,internal]=$internal
    power[$group,switching]=$switching
    power[$group,leakage]=$leakage
    power[$group,total]=$total
  done < <(sed -n 's/^power_report: group \(\S*\) internal \(\S*\) switching \(\S*\) leakage \(\S*\) total \(\S*\)$/\1 \2 \3 \4 \5/p' "$log")
  for group in total sequential combinational clock macro pad; do
    [ -n "${power[$group,total]:-}" ] || fail "no $group group in the power report for $label (see $log)"
  done
}
