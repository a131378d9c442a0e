# Shared shell settings of the own checks

set -uo pipefail
caller=$PWD
cd "$(dirname "${BASH_SOURCE[0]}")/../.."

# Design description and output folder, set apart for a revision of the design
design_json=${DESIGN_JSON:-design.json}
own_build=${OWN_BUILD:-build}

# Print the verdict line and stop
fail() {
  echo "FAIL: $*"
  exit 1
}

# Resolve a path given on the command line against the caller's folder
from_caller() {
  case $1 in
    "" | /*) echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}

# Find the kit's cell and SRAM models for Icarus, with 100 ps on every flop output in a copy under the given
# folder. The kit's models have zero delay, and without it a flop behind a clock gate or a clock buffer takes
# the new data in the same step.
kit_models() {
  local out=$1
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  local cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  local srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
          "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  local model
  for model in "${models[@]}"; do
    [ -f "$model" ] || fail "missing kit model $model"
  done
  sed -E 's/^([[:space:]]*)(ihp_dff[a-z0-9_]*)[[:space:]]*\(/\1\2 #0.1 (/' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_qdelay.v"
  grep -q 'ihp_dff_r #0.1' "$out/sg13g2_stdcell_qdelay.v" || fail "could not add the flop output delay to the cell models"
  models[0]=$out/sg13g2_stdcell_qdelay.v
}
