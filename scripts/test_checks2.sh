#!/usr/bin/env bash
# ============================================================================
# test_checks2.sh : flat timing and idle power reject their bad inputs
# ============================================================================

set -u -o pipefail

out_dir=${1:-build/checks2/test}
top_netlist=${2:-build/signoff/bwca/layout/final.v}
lane_netlist=${3:-build/signoff/bwca_lane/layout/final.v}
top_spef=${4:-}
lane_spef=${5:-}
clocks=${6:-propagated}
power_top=${7:-build/bwca/results/asap7/bwca/base/6_final}
power_lane=${8:-build/bwca_lane/results/asap7/bwca_lane/base/6_final}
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
    echo "test_checks2: $name rejected as expected"
  else
    echo "test_checks2: WRONG: $name: $reason"
    wrong=$((wrong + 1))
  fi
}

# A copy of a netlist changed by a Perl substitution, which must change it
mutate() {
  local source=$1 target=$2 program=$3
  perl -0pe "$program" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "test_checks2: WRONG: $target: the substitution changed nothing"
    wrong=$((wrong + 1))
    return 1
  fi
}

for netlist in "$top_netlist" "$lane_netlist" "$power_top.v" "$power_lane.v"; do
  if [[ ! -f $netlist ]]; then
    echo "test_checks2: FAIL: netlist $netlist not found"
    exit 1
  fi
done

# ---------------------------------------------------------------- flat timing
flat=(python3 scripts/check_flat_timing.py --corners SS --clocks "$clocks")

expect_failure flat_tight_clock "FAIL: func_SS: worst setup slack|PASS: func_SS: worst hold slack" "" \
  "${flat[@]}" --top-netlist "$top_netlist" --lane-netlist "$lane_netlist" \
  --top-spef "$top_spef" --lane-spef "$lane_spef" \
  --sdc func=$cases/flat_tight_clock.sdc --out "$out_dir/flat_tight_clock"

# Lane 2 loses its clock, so its registers are timed by no clock. The
# parasitics no longer fit the netlist and are left out.
if mutate "$top_netlist" "$out_dir/bwca_lane2_unclocked.v" \
    's/(bwca_lane u_lane2 \((?:(?!\);).)*?\.clk_core\()[^)]*\)/$1)/s'; then
  expect_failure flat_lane_clock "FAIL: func_SS: u_lane2 has 0 of|PASS: func_SS: u_lane1 has" \
    "FAIL: func_SS: u_lane[013]" \
    "${flat[@]}" --top-netlist "$out_dir/bwca_lane2_unclocked.v" --lane-netlist "$lane_netlist" \
    --sdc func=flow/sdc/bwca_func.sdc --out "$out_dir/flat_lane_clock"
fi

expect_failure flat_missing "not found" "PASS" \
  "${flat[@]}" --top-netlist "$out_dir/missing.v" --lane-netlist "$lane_netlist" \
  --sdc func=flow/sdc/bwca_func.sdc --out "$out_dir/flat_missing"

# ---------------------------------------------------------------- idle power
# Clock gates cannot be held open in a netlist without breaking its function,
# because synthesis turned register enables into gates. A block that never
# idles is given instead: the idle run takes the workload's own activity.
idle=(python3 scripts/check_idle_power.py --top-netlist "$power_top.v" --lane-netlist "$power_lane.v"
      --sdc flow/sdc/bwca_func.sdc --out "$out_dir/idle_reference")
"${idle[@]}" --top-spef "$power_top.spef" --lane-spef "$power_lane.spef" > "$out_dir/idle_reference.log" 2>&1
if [[ -f $out_dir/idle_reference/workload_activity.tsv ]]; then
  cp "$out_dir/idle_reference/workload_activity.tsv" "$out_dir/idle_never_gated.tsv"
  expect_failure idle_never_gated "FAIL: idle standard-cell power|is 100.0% of the workload's" "" \
    "${idle[@]}" --top-spef "$power_top.spef" --lane-spef "$power_lane.spef" \
    --activity idle="$out_dir/idle_never_gated.tsv"

  # The top's SPEF cut after its first net leaves the other top nets
  # without wires.
  awk '/^\*D_NET/ { nets++ } nets < 2' "$power_top.spef" > "$out_dir/idle_one_net.spef"
  expect_failure idle_one_net "drivers of loaded nets have no parasitics" "PASS" \
    "${idle[@]}" --top-spef "$out_dir/idle_one_net.spef" --lane-spef "$power_lane.spef" \
    --activity workload="$out_dir/idle_reference/workload_activity.tsv" \
    --activity idle="$out_dir/idle_reference/idle_activity.tsv"
else
  echo "test_checks2: WRONG: idle_never_gated: no workload activity, see $out_dir/idle_reference.log"
  wrong=$((wrong + 1))
fi

expect_failure idle_missing "not found" "PASS" \
  python3 scripts/check_idle_power.py --top-netlist "$power_top.v" --lane-netlist "$out_dir/missing.v" \
  --sdc flow/sdc/bwca_func.sdc --out "$out_dir/idle_missing"

# ---------------------------------------------------------------- verdict
if [[ $wrong -ne 0 ]]; then
  echo "test_checks2: FAIL: $wrong checks did not reject their bad input as expected"
  exit 1
fi
echo "test_checks2: PASS: every check rejected its bad input"
