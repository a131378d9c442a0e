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
