#!/usr/bin/env bash
# Hand-off views as the chip's integrator uses them
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-}
odb=${2:-}
out=${OWN_BUILD:-build}/views-check

fail() {
  echo "FAIL: $*"
  exit 1
}

[ -n "$views" ] && [ -n "$odb" ] || fail "usage: views_check.sh VIEWS ODB"
[ -d "$views" ] || fail "missing views folder $views (run make views)"
[ -f "$odb" ] || fail "missing layout $odb"
for tool in openroad python3; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
design=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "cannot read design.json"
rm -rf "$out"
mkdir -p "$out"

# Check the macros and the keep-out in the GDS
echo "views_check: GDS"
python3 scripts/views_gds.py "$views/$design.gds" "$views/$design.v" design.json | tee "$out/gds.log"
grep -qx PASS "$out/gds.log" || fail "the GDS check failed (see $out/gds.log)"

# Use the LEF, one Liberty and the SDC under a small top at the slow and fast corners
run_check() {
  local label=$1 corner=$2 lef=$3
  VIEWS=$views ODB=$odb CORNER=$corner OUT=$out/$label LEF=$lef \
    timeout 1800 openroad -exit -no_init -threads 4 scripts/integrator_check.tcl > "$out/$label.log" 2>&1
}
for corner in slow_1p08V_125C fast_1p32V_m40C; do
  echo "views_check: integrator check at $corner"
  run_check "$corner" "$corner" ""
  status=$?
  grep '^integrator_check\|^  [a-z]* \(in\|out\)put\|^PASS\|^FAIL' "$out/$corner.log"
  [ $status -eq 0 ] && grep -qx PASS "$out/$corner.log" || fail "the integrator check failed at $corner (see $out/$corner.log)"
done

# Break the LEF in three ways and expect the check to fail on each
awk -v removed_file="$out/pin_removed.txt" '
  $1 == "PIN" { pin = $2; block = $0; next }
  pin != "" {
    block = block "\n" $0
    if ($1 == "END" && $2 == pin) {
      if (removed == "" && block ~ /USE SIGNAL/) { removed = pin } else { print block }
      pin = ""
    }
    next
  }
  { print }
  END { print removed > removed_file }
' "$views/$design.lef" > "$out/pin_removed.lef"
removed=$(cat "$out/pin_removed.txt")
[ -n "$removed" ] || fail "could not remove a pin from $views/$design.lef"
awk '$1 == "SIZE" && $3 == "BY" { printf "  SIZE %.3f BY %s ;\n", $2 + 1, $4; next } { print }' "$views/$design.lef" > "$out/wide.lef"
cmp -s "$views/$design.lef" "$out/wide.lef" && fail "could not change the size in $views/$design.lef"
awk '{ print } $1 == "OBS" { print "    LAYER TopMetal2 ;"; print "     RECT  0 0 1 1 ;" }' "$views/$design.lef" > "$out/topmetal2.lef"
grep -q "LAYER TopMetal2" "$out/topmetal2.lef" || fail "could not add a TopMetal2 obstruction to $views/$design.lef"
for entry in "pin_removed:pin $removed removed" "wide:its width one micron too large" \
    "topmetal2:a TopMetal2 obstruction of 1 x 1 um"; do
  label=${entry%%:*}
  echo "views_check: integrator check on a LEF with ${entry#*:}, which must fail"
  run_check "$label" slow_1p08V_125C "$out/$label.lef"
  status=$?
  grep '^integrator_check: failed\|^  \S* is missing\|^PASS\|^FAIL' "$out/$label.log"
  [ $status -ne 0 ] && grep -qx FAIL "$out/$label.log" && grep -q '^integrator_check: failed' "$out/$label.log" \
    || fail "the integrator check did not reject the LEF with ${entry#*:} (see $out/$label.log)"
done
echo "PASS"
