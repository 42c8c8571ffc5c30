#!/usr/bin/env bash
# ============================================================================
# check_xreset.sh : four-state reset check of the RTL top
# ============================================================================

set -u -o pipefail

rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/xreset}
bench=tb/bwca_xreset_tb.sv

fail() {
  echo "check_xreset: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------- sources
[[ -f $rtl_dir/bwca_pkg.sv ]] || fail "$rtl_dir/bwca_pkg.sv not found"
[[ -f $bench ]] || fail "$bench not found"
macros=(tb/macros/*.v)
[[ -f ${macros[0]} ]] || fail "no macro models in tb/macros"

sources=("$rtl_dir/bwca_pkg.sv")
for file in $(ls "$rtl_dir"/*.sv | sort); do
  [[ $file == "$rtl_dir/bwca_pkg.sv" ]] || sources+=("$file")
done
sources+=("${macros[@]}" "$bench")

mkdir -p "$out_dir"
rm -f "$out_dir"/xreset.vvp "$out_dir"/compile.log "$out_dir"/run.log

# ---------------------------------------------------------------- compile
# Concurrent assertions are left out, because Icarus does not support them
# and they judge nothing about unknown values.
iverilog -g2012 -gsupported-assertions -s bwca_xreset_tb \
  -o "$out_dir/xreset.vvp" "${sources[@]}" > "$out_dir/compile.log" 2>&1
status=$?

# A process sensitive to a whole vector instead of a constant part of it
# simulates the same values, so that notice is the only one accepted.
problems=$(grep -v -E 'sorry: constant selects in always_\* processes are not fully supported' \
  "$out_dir/compile.log" | grep -E ': error|sorry:|syntax error|assert:|Abort|give up|error\(s\)' || true)
if [[ $status -ne 0 || -n $problems || ! -f $out_dir/xreset.vvp ]]; then
  echo "check_xreset: Icarus did not build the RTL (exit $status). Its messages:"
  grep -v -E 'sorry: constant selects in always_\* processes' "$out_dir/compile.log" | head -20
  fail "RTL not compiled, see $out_dir/compile.log"
fi

# ---------------------------------------------------------------- run
vvp -n "$out_dir/xreset.vvp" > "$out_dir/run.log" 2>&1
status=$?
grep -E '^xreset:' "$out_dir/run.log" | head -10

# Messages of the RTL's own assertions are shown but judged by the testbench
grep -v -E '^(xreset:|XRESET )|\$finish called' "$out_dir/run.log" | head -10 | sed 's/^/check_xreset: note: /'
verdict=$(grep -E '^XRESET (PASS|FAIL)' "$out_dir/run.log" || true)
[[ -n $verdict ]] || fail "simulation gave no verdict (exit $status), see $out_dir/run.log"
echo "check_xreset: $verdict"
[[ $status -eq 0 && $verdict == "XRESET PASS"* ]] || exit 1
exit 0
