#!/usr/bin/env bash
# ============================================================================
# check_view_sdc.sh : hand-off SDC read alone by sta
# ============================================================================

set -u -o pipefail

sdc=$1
netlist=$2
design=$3
log=$4
shift 4

fail() {
  echo "check_view_sdc: FAIL: $sdc: $*"
  exit 1
}

# ---------------------------------------------------------------- inputs
[[ -s $sdc ]] || fail "missing or empty"
[[ -s $netlist ]] || fail "netlist $netlist missing or empty"
(( $# > 0 )) || fail "no Liberty given"
for lib in "$@"; do
  [[ -s $lib ]] || fail "Liberty $lib missing or empty"
done
command -v sta > /dev/null || fail "sta is not on PATH"

# ---------------------------------------------------------------- text
# Pin names carry a dollar sign, so Tcl variables are left to the reader,
# which stops on any that is not set.
if grep -nE '(^|[[:space:];[])(source|exec)[[:space:]]|/opt/|signoff|env\(|getenv|at_mean_arrival|mean_clock_arrival|clock_arrival' "$sdc"; then
  fail "sources a file, names an installation or the environment, or calls a sign-off procedure"
fi

# ---------------------------------------------------------------- read
mkdir -p "$(dirname "$log")"
VIEW_LIBS="$*" VIEW_NETLIST=$netlist VIEW_DESIGN=$design VIEW_SDC=$sdc \
  timeout 900 sta -no_init -no_splash -exit scripts/check_view_sdc.tcl > "$log" 2>&1
status=$?
(( status == 0 )) || fail "sta ended with status $status, see $log"
grep -q '^check_view_sdc: read' "$log" || fail "sta did not report the read, see $log"

# The netlist's physical cells have no Liberty, so only messages from the
# SDC's read count.
if sed -n '/^check_view_sdc: reading/,$p' "$log" | grep -E '^(Warning|Error)'; then
  fail "warnings or errors while reading, see $log"
fi

grep '^check_view_sdc: read' "$log"
echo "check_view_sdc: PASS: $sdc"
