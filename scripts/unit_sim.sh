#!/usr/bin/env bash
# Unit benches on the RTL in Verilator: the clamp enable copies against power control, and one site at its ports
# usage, from the project's root: scripts/unit_sim.sh [WORK_DIR]
set -euo pipefail

work=${1:-build/unit_sim}
time_limit=${UNIT_SIM_TIME_LIMIT:-300}

for tool in verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "UNIT SIM FAIL: $tool is not installed" >&2
    exit 1
  fi
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Same switches as the sign-off bench build
verilator_flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j "${UNIT_SIM_JOBS:-6}" --x-initial unique --x-assign unique)

# Clamp enable bench
echo "building clamp_enable_tb"
verilator "${verilator_flags[@]}" --Mdir "$work/clamp_enable" --top-module clamp_enable_tb -o bench \
  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/iso_enable.sv rtl/top_power.sv tb/clamp_enable_tb.sv \
  > "$work/clamp_enable_build.log" 2>&1 || {
  grep -m 10 "%Error" "$work/clamp_enable_build.log" || tail -10 "$work/clamp_enable_build.log"
  echo "UNIT SIM FAIL: clamp_enable_tb does not build, see $work/clamp_enable_build.log"
  exit 1
}

# Site bench
# The site's RTL instantiates the kit's clock gate cell, whose model comes from the kit's cell library.
echo "building seq_site_tb"
python3 scripts/sim_cell_models.py "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell.v" > /dev/null
site_files=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/seq_site.json'))['files'] if f.endswith('.sv')))")
# shellcheck disable=SC2086
verilator "${verilator_flags[@]}" --Mdir "$work/seq_site" --top-module seq_site_tb -o bench \
  "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $site_files tb/seq_site_tb.sv > "$work/seq_site_build.log" 2>&1 || {
  grep -m 10 "%Error" "$work/seq_site_build.log" || tail -10 "$work/seq_site_build.log"
  echo "UNIT SIM FAIL: seq_site_tb does not build, see $work/seq_site_build.log"
  exit 1
}

# Runs
# A run passes when its last printed line is BENCH PASS and no line says BENCH FAIL, as sign-off judges a bench run.
failed=0

run() {
  local name=$1
  local bench=$2
  shift 2
  local log=$work/$name.log
  local status=0
  timeout "$time_limit" "$bench" "$@" > "$log" 2>&1 || status=$?
  local last
  last=$(grep -v "^- \|^$" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (exit $status): $(grep -m 1 "BENCH FAIL" "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
}

run clamp_enable "$work/clamp_enable/bench"
run site_requests "$work/seq_site/bench" +test=requests +period_ns=8.574
run site_refill_max "$work/seq_site/bench" +test=refill_max +period_ns=8.574
run site_walk_start "$work/seq_site/bench" +test=walk_start +period_ns=8.574
run site_demand_during_walk "$work/seq_site/bench" +test=demand_during_walk +period_ns=8.574

echo "unit sim time $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
  echo "UNIT SIM FAIL: $failed of 5 runs failed, logs in $work"
  exit 1
fi
echo "UNIT SIM PASS"
