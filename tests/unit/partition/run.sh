#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the partition unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/partition}
here=tests/unit/partition

sources=(
  model/dm_model_pkg.sv
  tb/models/fakeram_256x64.v
  $here/ICGx1_ASAP7_75t_L.sv
  rtl/common/dm_clock_gate.sv
  rtl/partition/dm_sram_256x64.sv
  rtl/partition/dm_table.sv
  rtl/partition/dm_queue.sv
  rtl/partition/dm_matcher.sv
  rtl/partition/dm_dematcher.sv
  rtl/partition/dm_part_port.sv
  rtl/partition/dm_partition.sv
  $here/dm_partition_tb.sv
)

# ----------------------------------------------------------------------------
# Runs of each build
# ----------------------------------------------------------------------------

runs_two=(
  "+test=traffic +seed=1"
  "+test=traffic +seed=2"
  "+test=workload +seed=3"
  "+test=boundary +seed=4"
  "+test=reset +seed=5"
  "+test=compositions +seed=6"
  "+test=errors +seed=7"
  "+test=tables +seed=8"
)

runs_one=(
  "+test=traffic +seed=11"
  "+test=workload +seed=12"
  "+test=boundary +seed=13"
)

failed=0

# The testbench takes the partition at its default size. Other sizes build
# from a copy that sets the parameter on both.
build() {
  local pairs=$1
  local files=("${sources[@]}")
  mkdir -p "$work/pairs$pairs"
  if [ "$pairs" != 2 ]; then
    sed "s/^  dm_partition dut (/  dm_partition #(.ENGINE_PAIRS($pairs)) dut (/" \
      "$root/$here/dm_partition_tb.sv" > "$work/pairs$pairs/dm_partition_tb.sv"
    files[${#files[@]}-1]="$work/pairs$pairs/dm_partition_tb.sv"
  fi
  (cd "$root" && verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
      --top-module dm_partition_tb -GENGINE_PAIRS="$pairs" \
      --Mdir "$work/pairs$pairs/obj" -o "$work/pairs$pairs/sim" \
      "${files[@]}" > "$work/pairs$pairs/build.log" 2>&1) || {
    echo "FAIL build ENGINE_PAIRS=$pairs (see $work/pairs$pairs/build.log)"
    exit 1
  }
}

run() {
  local pairs=$1
  local plusargs=$2
  local name
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  local log="$work/pairs$pairs/$name.log"
  # shellcheck disable=SC2086
  (cd "$root" && timeout 120 "$work/pairs$pairs/sim" $plusargs +period_ns=1.25 > "$log" 2>&1) || true
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass ENGINE_PAIRS=$pairs $plusargs: $(grep -E '^[a-z]+: ' "$log" | tail -n 1)"
    grep '^FIGURE' "$log" | sed 's/^/     /' || true
  else
    echo "FAIL ENGINE_PAIRS=$pairs $plusargs (see $log)"
    grep -E "ERROR|Assertion|%Error" "$log" | head -n 5 | sed 's/^/     /' || true
    failed=1
  fi
}

# ----------------------------------------------------------------------------
# Both engine counts
# ----------------------------------------------------------------------------

build 2
for plusargs in "${runs_two[@]}"; do
  run 2 "$plusargs"
done

build 1
for plusargs in "${runs_one[@]}"; do
  run 1 "$plusargs"
done

exit $failed
