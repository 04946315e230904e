#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh
# Four-state reset check of chubut_dm in Icarus
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

work=$root/build/checks/reset_xcheck
top_netlist=""
part_netlist=""
patch_file=""

usage() {
  echo "usage: $0 [--netlist TOP.v PARTITION.v] [--patch FILE] [--work DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) top_netlist=${2:-}; part_netlist=${3:-}; shift 3 || usage ;;
    --patch)   patch_file=${2:-}; shift 2 || usage ;;
    --work)    work=${2:-}; shift 2 || usage ;;
    *)         usage ;;
  esac
done

# Paths given on the command line count from the caller's folder.
[ -n "$top_netlist" ]  && top_netlist=$(realpath -m "$top_netlist")
[ -n "$part_netlist" ] && part_netlist=$(realpath -m "$part_netlist")
[ -n "$patch_file" ]   && patch_file=$(realpath -m "$patch_file")
work=$(realpath -m "$work")
cd "$root"

fail() {
  echo "FAIL: $*"
  echo "RESET XCHECK FAIL (did not run)"
  exit 1
}

mkdir -p "$work"
rm -rf "$work/rtl" "$work"/*.log "$work"/*.v "$work/sim.vvp"

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------

sources=()
if [ -n "$top_netlist" ]; then
  [ -f "$top_netlist" ]  || fail "top netlist $top_netlist is missing"
  [ -f "$part_netlist" ] || fail "partition netlist $part_netlist is missing"
  cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  models=("$cells"/asap7sc7p5t_*_RVT_TT_*.v)
  [ -f "${models[0]}" ] || fail "no kit cell models in $cells"

  # The kit has models for RVT cells only. Every flavour has the same
  # function, so the netlist cells are renamed to RVT for simulation.
  for netlist in "$top_netlist" "$part_netlist"; do
    sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$work/$(basename "$netlist")"
    sources+=("$work/$(basename "$netlist")")
  done
  sources+=("${models[@]}" "$cells/empty.v" tb/models/fakeram_256x64.v)
  design="netlists $top_netlist and $part_netlist"
else
  rtl=rtl
  if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "patch $patch_file is missing"
    cp -r rtl "$work/rtl"
    patch -s -p1 -d "$work" < "$patch_file" || fail "patch $patch_file does not apply"
    rtl=$work/rtl
  fi
  while read -r file; do
    [ -n "$file" ] && sources+=("$rtl/${file#rtl/}")
  done < rtl/files.f
  sources+=(tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.sv)
  design="RTL${patch_file:+ with $patch_file}"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

echo "reset check on $design"
if ! iverilog -g2012 -gsupported-assertions -s reset_xcheck_tb -o "$work/sim.vvp" \
       "${sources[@]}" scripts/reset_xcheck_tb.sv > "$work/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/build.log" | head -n 20
  fail "Icarus does not build the testbench (see $work/build.log)"
fi

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven,
# so no kit flop ever switches. Icarus 13 drives them.
if grep -q "will not be driven" "$work/build.log"; then
  fail "this Icarus leaves the kit flops' delayed clock undriven (see $work/build.log)"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each reset is asserted early and late in a clk cycle, before an axi_clk
# edge and before a plain clk edge.
runs=(
  "+parity=1 +offset_ps=400"
  "+parity=1 +offset_ps=1100"
  "+parity=0 +offset_ps=400"
  "+parity=0 +offset_ps=1100"
)

total=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
  log=$work/$name.log
  # shellcheck disable=SC2086
  timeout 1800 vvp -n "$work/sim.vvp" $plusargs > "$log" 2>&1
  status=$?
  figure=$(sed -n 's/^FIGURE reset_xcheck_failures \([0-9]*\)$/\1/p' "$log")
  if [ $status -ne 0 ] || [ -z "$figure" ]; then
    echo "FAIL $plusargs: the run ended without its result (exit $status, see $log)"
    tail -n 5 "$log" | sed 's/^/     /'
    failed=$((failed + 1))
    total=$((total + 1))
    continue
  fi
  total=$((total + figure))
  # The testbench counts its own failures. Any other error or assertion
  # message comes from the design or the simulator and fails the run too.
  others=$(grep -Eiv "^(ERROR [0-9.]+ ns|SIGNAL )" "$log" | grep -Eic "error|assert|fatal")
  if grep -qx "RESET XCHECK PASS" "$log" && [ "$figure" -eq 0 ] && [ "$others" -eq 0 ]; then
    echo "pass $plusargs: $(grep '^checked' "$log")"
  else
    echo "FAIL $plusargs: $figure failing samples, $others other messages (see $log)"
    grep '^SIGNAL' "$log" | sed 's/^SIGNAL /     /'
    grep -Eiv "^(ERROR [0-9.]+ ns|SIGNAL )" "$log" | grep -Ei "error|assert|fatal" | head -n 5 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
done

echo "FIGURE reset_xcheck_failures $total"
if [ $failed -eq 0 ]; then
  echo "RESET XCHECK PASS"
else
  echo "RESET XCHECK FAIL"
  exit 1
fi
