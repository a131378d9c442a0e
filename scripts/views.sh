#!/usr/bin/env bash
# Hand-off views from the final database
set -uo pipefail
cd "$(dirname "$0")/.."

results=${1:-}
sdc=${2:-}
views=${3:-}
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
modes=(func scan_shift)

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -n "$results" ] && [ -n "$sdc" ] && [ -n "$views" ] || fail "usage: views.sh RESULTS SDC VIEWS"
for file in "$results/6_final.odb" "$results/6_final.spef" "$results/6_final.gds" "$sdc"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v openroad >/dev/null 2>&1 || fail "openroad is not installed"
design=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "cannot read design.json"
start=$(date +%s)
rm -rf "$views"
mkdir -p "$views/logs"

# Derive the corner parasitics from the final extraction: capacitance times 1.12 at the slow corner and 0.88 at the
# fast one, which is how sign-off derives its corners from the kit's nominal rules
for corner in "${corners[@]}"; do
  case $corner in
    slow_*) scale=1.12 ;;
    fast_*) scale=0.88 ;;
    *) scale=1 ;;
  esac
  sed "s/^\*C_UNIT 1 PF$/*C_UNIT $scale PF/" "$results/6_final.spef" > "$views/${design}_$corner.spef"
  grep -q "^\*C_UNIT $scale PF$" "$views/${design}_$corner.spef" || fail "$results/6_final.spef has no '*C_UNIT 1 PF' line"
  echo "views: ${design}_$corner.spef, capacitance times $scale"
done

# Write each corner's Liberty in a session of its own, since with several corners loaded the fast view takes the
# slow corner's delays; the typical session writes the LEF and the netlists too
for corner in "${corners[@]}"; do
  ODB=$results/6_final.odb CORNER=$corner SPEF=$views/${design}_$corner.spef OUT=$views SDC=$sdc \
    timeout 1800 openroad -exit -no_init -threads 4 scripts/views.tcl > "$views/logs/$corner.log" 2>&1
  status=$?
  grep '^views:' "$views/logs/$corner.log"
  [ $status -eq 0 ] || fail "the $corner session failed (see $views/logs/$corner.log)"
done

# Write the constraints of each mode as the block's users read them
for mode in "${modes[@]}"; do
  ODB=$results/6_final.odb MODE=$mode OUT=$views SDC=$sdc \
    timeout 600 openroad -exit -no_init -threads 4 scripts/views_sdc.tcl > "$views/logs/sdc_$mode.log" 2>&1
  status=$?
  grep '^views_sdc:' "$views/logs/sdc_$mode.log"
  [ $status -eq 0 ] || fail "the $mode constraints failed (see $views/logs/sdc_$mode.log)"
done

# Take the GDS as the flow merged it with the macro layouts
cp "$results/6_final.gds" "$views/$design.gds"

# List what was written
expected=("$design.gds" "$design.lef" "$design.v" "${design}_supplies.v")
for corner in "${corners[@]}"; do
  expected+=("${design}_$corner.lib" "${design}_$corner.spef")
done
for mode in "${modes[@]}"; do
  expected+=("${design}_$mode.sdc")
done
missing=()
for name in "${expected[@]}"; do
  if [ -s "$views/$name" ]; then
    echo "views: $name, $(du -h "$views/$name" | cut -f1)"
  else
    missing+=("$name")
  fi
done
[ ${#missing[@]} -eq 0 ] || fail "views not written: ${missing[*]}"
echo "views: done in $(( $(date +%s) - start )) s"
