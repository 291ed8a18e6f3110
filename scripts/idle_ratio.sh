#!/bin/bash
# Idle ratio: standard-cell power with the sites armed and idle, against full load, from gate-level activity
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 TOP_NETLIST SITE_NETLIST TOP_SPEF SITE_SPEF OUT_DIR" >&2
  exit 2
fi
top_netlist=$1
site_netlist=$2
top_spef=$3
site_spef=$4
out=$5
for file in "$top_netlist" "$site_netlist" "$top_spef" "$site_spef"; do
  if [ ! -s "$file" ]; then
    echo "IDLE_RATIO FAIL: $file is missing or empty" >&2
    exit 1
  fi
done
mkdir -p "$out"
rm -f "$out"/*.vcd "$out"/*.log "$out"/*.txt

# Cell and macro models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 scripts/sim_cell_models.py "$cells/sg13g2_stdcell.v" "$out/sg13g2_stdcell.v"

# Gate-level bench
# The SRAM models hold their behaviour under FUNCTIONAL. Nothing is kept out of the trace by file: an instance
# declared where tracing is off loses its whole module, the top's nets with it. The bench's large arrays stay out
# by the trace's array limit, and the cells' insides by their models.
echo "building the gate-level bench"
verilator --binary --timing --trace --trace-underscore -DFUNCTIONAL -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --Mdir "$out/obj" -o gate_bench \
  "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$site_netlist" "$top_netlist" \
  "$PWD/tb/donghae_seq_tb.sv" "$PWD/scripts/idle_ratio_window.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "IDLE_RATIO FAIL: the gate-level bench does not build" >&2
  exit 1
}
bench=$out/obj/gate_bench

# Whole workload run, for its verdict and its windows
echo "running the workload on the netlists"
"$bench" +test=workload > "$out/workload.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$out/workload.log" || grep -q "BENCH FAIL" "$out/workload.log"; then
  grep -m 5 "BENCH FAIL" "$out/workload.log" || tail -5 "$out/workload.log"
  echo "IDLE_RATIO FAIL: the workload does not pass on the netlists" >&2
  exit 1
fi
figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/workload.log")
  if [ -z "$value" ]; then
    echo "IDLE_RATIO FAIL: the workload printed no FIGURE $1" >&2
    exit 1
  fi
  echo "$value"
}
workload_start=$(figure workload_start_ns)
workload_end=$(figure workload_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)

# Windows
# The full-load window has the idle window's length and sits in the middle of the run of all four sites.
read -r load_start load_end < <(awk -v ws="$workload_start" -v we="$workload_end" -v is="$idle_start" -v ie="$idle_end" \
  'BEGIN { length_ns = ie - is; if (we - ws < length_ns) exit 1; start = ws + (we - ws - length_ns) / 2;
           printf "%.1f %.1f\n", start, start + length_ns }') || {
  echo "IDLE_RATIO FAIL: the workload ($workload_start to $workload_end ns) is shorter than the idle window" >&2
  exit 1
}
echo "idle window $idle_start to $idle_end ns, full-load window $load_start to $load_end ns"

# Dumps of both windows, side by side
"$bench" +test=workload +dump_file="$out/idle.vcd" +dump_from_ns="$idle_start" +dump_to_ns="$idle_end" \
  > "$out/idle_dump.log" 2>&1 &
idle_job=$!
"$bench" +test=workload +dump_file="$out/load.vcd" +dump_from_ns="$load_start" +dump_to_ns="$load_end" \
  > "$out/load_dump.log" 2>&1 &
load_job=$!
wait $idle_job || true
wait $load_job || true
for window in idle load; do
  if ! grep -q "^IDLE_RATIO window" "$out/${window}_dump.log" || [ ! -s "$out/$window.vcd" ]; then
    tail -5 "$out/${window}_dump.log"
    echo "IDLE_RATIO FAIL: no dump of the $window window" >&2
    exit 1
  fi
  if grep -q "BENCH FAIL" "$out/${window}_dump.log"; then
    grep -m 5 "BENCH FAIL" "$out/${window}_dump.log"
    echo "IDLE_RATIO FAIL: the bench failed while dumping the $window window" >&2
    exit 1
  fi
done

# Power of each window
echo "power of both windows"
TOP_NETLIST=$top_netlist SITE_NETLIST=$site_netlist TOP_SPEF=$top_spef SITE_SPEF=$site_spef OUT_DIR=$out \
  sta -no_init -threads 4 -exit scripts/idle_ratio_power.tcl > "$out/power.log" 2>&1 || {
  tail -20 "$out/power.log"
  echo "IDLE_RATIO FAIL: the power session failed" >&2
  exit 1
}
cat "$out/idle_ratio.txt"

# The specification's limit
limit_pct=15
awk -v limit="$limit_pct" '$1 == "idle_ratio_pct" { found = 1; if ($2 > limit) exit 1 } END { if (!found) exit 1 }' \
  "$out/idle_ratio.txt" || {
  echo "IDLE_RATIO FAIL: above $limit_pct% or not measured" >&2
  exit 1
}
echo "IDLE_RATIO PASS"
