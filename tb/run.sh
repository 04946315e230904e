#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds the top-level testbench and runs its tests
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/tb
logs=$build/logs
period=1.25

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2 +composition=2"
  "+test=core_reset +seed=3"
  "+test=axi_reset +seed=4"
  "+test=joint_reset +seed=5"
  "+test=joint_reset +seed=6"
  "+test=registers +seed=7"
  "+test=enable +seed=8"
  "+test=invalid +seed=9"
  "+test=test_mode +seed=10"
  "+test=capacity +seed=11"
)

# A run is named after its plusargs, as the sign-off tool names it
run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design=()
if [ -f rtl/files.f ]; then
  design=(-f rtl/files.f)
else
  for folder in rtl/common rtl/partition rtl/top; do
    for file in "$folder"/*.sv "$folder"/*.v; do
      [ -f "$file" ] && design+=("$file")
    done
  done
fi

# Cell and macro models of the bench
models=()
for file in tb/models/*.v tb/models/*.sv; do
  [ -f "$file" ] && models+=("$file")
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$build" "$logs"
echo "building the bench"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps --top-module chubut_dm_tb \
       --Mdir "$build/obj" -o chubut_dm_tb \
       model/dm_model_pkg.sv "${design[@]}" "${models[@]}" tb/chubut_dm_tb.sv \
       > "$logs/build.log" 2>&1; then
  tail -n 30 "$logs/build.log"
  echo "0 passed, ${#runs[@]} failed (the bench does not build)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# Arguments, if any, pick runs whose name contains one of them
selected=()
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  if [ $# -eq 0 ]; then
    selected+=("$plusargs")
    continue
  fi
  for pattern in "$@"; do
    case "$name" in
      *"$pattern"*) selected+=("$plusargs"); break ;;
    esac
  done
done

passed=0
failed=0
start_all=$(date +%s.%N)
for plusargs in "${selected[@]}"; do
  name=$(run_name "$plusargs")
  log="$logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/chubut_dm_tb" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep "^FIGURE" "$log" | grep -v "FIGURE cycles" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf "%-40s %-5s %6.1f s  %s\n" "$name" "$result" "$seconds" "$figures"
  if [ "$result" = FAIL ]; then
    grep -m 3 -e "MISMATCH" -e "%Error" "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)

printf "wall time %.1f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
