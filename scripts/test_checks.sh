#!/usr/bin/env bash
# ============================================================================
# test_checks.sh : every project check rejects its bad input
# ============================================================================

set -u -o pipefail

out_dir=${1:-build/checks/test}
cases=tests/cases/checks
mkdir -p "$out_dir"
wrong=0

# Runs a check that must fail, and passes when it exits non-zero and its
# output holds every expected line and none of the forbidden ones.
expect_failure() {
  local name=$1 expected=$2 forbidden=$3
  shift 3
  local log=$out_dir/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  sed 's/^/  /' "$log" | tail -12
  local reason=""
  [[ $status -ne 0 ]] || reason="it passed"
  local pattern
  IFS='|' read -r -a patterns <<< "$expected"
  for pattern in "${patterns[@]}"; do
    grep -q -F -- "$pattern" "$log" || reason="${reason:+$reason, }'$pattern' missing"
  done
  if [[ -n $forbidden ]] && grep -q -E -- "$forbidden" "$log"; then
    reason="${reason:+$reason, }'$(grep -m1 -E -- "$forbidden" "$log")' seen"
  fi
  if [[ -z $reason ]]; then
    echo "test_checks: $name rejected as expected"
  else
    echo "test_checks: WRONG: $name: $reason"
    wrong=$((wrong + 1))
  fi
}

# ---------------------------------------------------------------- reset from X
# A copy of the RTL in which the serializer's busy flag is not reset
xreset_rtl=$out_dir/xreset_rtl
rm -rf "$xreset_rtl"
mkdir -p "$xreset_rtl"
cp rtl/*.sv "$xreset_rtl"/
sed -i -f $cases/xreset_serializer_busy.sed "$xreset_rtl/bwca_serializer.sv"
if cmp -s rtl/bwca_serializer.sv "$xreset_rtl/bwca_serializer.sv"; then
  echo "test_checks: WRONG: xreset: $cases/xreset_serializer_busy.sed changed nothing"
  wrong=$((wrong + 1))
else
  expect_failure xreset "XRESET FAIL|m_axis_tvalid is x" "" \
    scripts/check_xreset.sh "$xreset_rtl" "$out_dir/xreset"
fi
expect_failure xreset_missing "not found" "" \
  scripts/check_xreset.sh "$out_dir/no_rtl" "$out_dir/xreset_missing"

# ---------------------------------------------------------------- SLVT share
expect_failure slvt "FAIL: slvt_over|40.00%" "" \
  python3 scripts/check_slvt.py $cases/slvt_over.v
expect_failure slvt_unreadable "FAIL: $cases/slvt_unreadable.v:" "PASS" \
  python3 scripts/check_slvt.py $cases/slvt_unreadable.v
expect_failure slvt_missing "not found" "PASS" \
  python3 scripts/check_slvt.py "$out_dir/missing.odb"

# ---------------------------------------------------------------- outline
outline=$cases/outline_aspect
expect_failure outline "FAIL: aspect ratio 1.1995|PASS: starting utilization" "FAIL: [^a]" \
  python3 scripts/check_outline.py --no-pending --top $outline/bwca.def --lane $outline/bwca_lane.def \
  --top-synth $outline/bwca.def --lane-synth $outline/bwca_lane.def --lef $outline/bwca_lane.lef
sparse=$cases/outline_sparse_synthesis
expect_failure outline_synthesis "PASS: aspect ratio 1.6000|FAIL: starting utilization 35.01% of the synthesized" \
  "FAIL: [^s]" \
  python3 scripts/check_outline.py --no-pending --top $sparse/bwca.def --lane $outline/bwca_lane.def \
  --top-synth $sparse/bwca_synth.def --lane-synth $outline/bwca_lane.def --lef $outline/bwca_lane.lef
echo "check_outline.bwca.utilization  a row over a passing item" > "$out_dir/outline_pending"
expect_failure outline_pending "FAIL: starting utilization|covers nothing that fails" "" \
  python3 scripts/check_outline.py --pending "$out_dir/outline_pending" --top $outline/bwca.def \
  --lane $outline/bwca_lane.def --top-synth $outline/bwca.def --lane-synth $outline/bwca_lane.def \
  --lef $outline/bwca_lane.lef
expect_failure outline_missing "not found" "PASS" \
  python3 scripts/check_outline.py --no-pending --top "$out_dir/missing.odb" --lane $outline/bwca_lane.def \
  --top-synth $outline/bwca.def --lane-synth $outline/bwca_lane.def --lef $outline/bwca_lane.lef
expect_failure outline_missing_synthesis "not found" "PASS" \
  python3 scripts/check_outline.py --no-pending --top $outline/bwca.def --lane $outline/bwca_lane.def \
  --top-synth "$out_dir/missing_synth.odb" --lane-synth $outline/bwca_lane.def --lef $outline/bwca_lane.lef

# ---------------------------------------------------------------- scan shift
scan=$cases/scan_broken
expect_failure scan_shift "PASS: chain  0|PASS: chain  2|FAIL: chain  1 on clk_core: pattern emerges after 3 cycles" "" \
  python3 scripts/check_scan_shift.py $scan/netlist.v --chains $scan/scan_chains.txt \
  --out "$out_dir/scan_shift"
expect_failure scan_shift_missing "not found" "PASS" \
  python3 scripts/check_scan_shift.py $scan/netlist.v --chains "$out_dir/missing_chains.txt" \
  --out "$out_dir/scan_shift_missing"

# ---------------------------------------------------------------- verdict
if [[ $wrong -ne 0 ]]; then
  echo "test_checks: FAIL: $wrong checks did not reject their bad input as expected"
  exit 1
fi
echo "test_checks: PASS: every check rejected its bad input"
