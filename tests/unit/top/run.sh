#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the run-control testbench of the top
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/top}
cd "$root"

runs=(
  "+test=drain +seed=1"
  "+test=hold +seed=2"
  "+test=pending +seed=3"
  "+test=sweep +seed=4"
  "+test=partial +seed=6"
  "+test=saturation +seed=5"
)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$work"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps --top-module chubut_dm_control_tb \
       --Mdir "$work/obj" -o chubut_dm_control_tb \
       model/dm_model_pkg.sv $(cat rtl/files.f) tb/models/*.v tb/models/*.sv \
       tests/unit/top/chubut_dm_control_tb.sv > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "the testbench does not build"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$work/$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$work/obj/chubut_dm_control_tb" $plusargs +period_ns=1.25 > "$log" 2>&1
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    echo "$name pass"
  else
    echo "$name FAIL"
    grep -m 3 -e "MISMATCH" -e "%Error" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
