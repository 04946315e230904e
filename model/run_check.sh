#!/usr/bin/env bash
# =============================================================================
# run_check.sh
# Builds and runs the reference model check
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
sources=("$root/model/dm_model_pkg.sv" "$root/model/dm_model_check.sv")

usage="usage: $0 [--bad-table] [--icarus] [+seed=N] [+count=N] [+trials=N] [+frames=N]"
simulator=verilator
plusargs=()
for argument in "$@"; do
  case $argument in
    --bad-table) plusargs+=(+bad_table) ;;
    --icarus)    simulator=icarus ;;
    +*)          plusargs+=("$argument") ;;
    *)           echo "$usage" >&2; exit 2 ;;
  esac
done

mkdir -p "$build"
log=$build/check_$simulator.log
rm -f "$log"

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

# Loops stay rolled. Unrolled, the check takes about 17 s to build instead of 5.
if [ "$simulator" = verilator ]; then
  if ! verilator --binary --timing -j 4 --unroll-count 1 --top-module dm_model_check \
         -Mdir "$build/verilator" "${sources[@]}" > "$build/verilator_build.log" 2>&1; then
    tail -n 30 "$build/verilator_build.log" >&2
    exit 1
  fi
  "$build/verilator/Vdm_model_check" +verilator+quiet "${plusargs[@]}" | tee "$log"
fi

# -----------------------------------------------------------------------------
# Icarus Verilog
# -----------------------------------------------------------------------------

# Icarus is about 100 times slower, so its default counts are smaller. A
# plusarg given on the command line comes first and wins.
if [ "$simulator" = icarus ]; then
  iverilog -g2012 -s dm_model_check -o "$build/dm_model_check.vvp" "${sources[@]}"
  vvp -n "$build/dm_model_check.vvp" "${plusargs[@]}" +count=1000 +trials=200 +frames=20 \
    | tee "$log"
fi

[ "$(tail -n 1 "$log")" = "BENCH PASS" ]
