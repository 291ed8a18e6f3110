#!/usr/bin/env bash
# Scan shift simulation of the top and site netlists in Icarus
# usage: scripts/scan_shift.sh TOP_NETLIST SITE_NETLIST TOP_CHAINS SITE_CHAINS [WORK_DIR]
set -euo pipefail

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "usage: $0 TOP_NETLIST SITE_NETLIST TOP_CHAINS SITE_CHAINS [WORK_DIR]" >&2
  exit 2
fi
top_netlist=$1
site_netlist=$2
top_chains=$3
site_chains=$4
work=${5:-build/scan_shift}
time_limit=${SCAN_SHIFT_TIME_LIMIT:-1800}

for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN SHIFT FAIL: $tool is not installed" >&2
    exit 1
  fi
done
for file in "$top_netlist" "$site_netlist" "$top_chains" "$site_chains" tb/scan_shift_tb.sv; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL: no file $file" >&2
    exit 1
  fi
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
mkdir -p "$work"

# Cell models and chain lengths
# Icarus cannot read the kit's specify blocks, so the models are rewritten without them and each delayed_
# timing net is tied to its pin. Flop outputs get 100 ps, because with zero-delay outputs a flop late on the
# clock tree takes the new value of the flop before it and a bit is lost.
# Chains 0 to 7 are the top's own, and site k holds chains 8k+8 to 8k+15, each as long as the site's chain.
python3 - "$cells/sg13g2_stdcell.v" "$top_chains" "$site_chains" "$work" <<'PYTHON'
import re
import sys

cell_file, top_chains, site_chains, work = sys.argv[1:5]

text = open(cell_file).read()
text = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", text, flags=re.S)

def tie_delayed(match):
    names = [name.strip() for name in match.group(1).split(",")]
    ties = "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)
    return match.group(0) + ties

text, ties = re.subn(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie_delayed, text)
text, delays = re.subn(r"buf \((Q|Q_N), ", r"buf #(0.1) (\1, ", text)
if "specify" in text or ties == 0 or delays == 0:
    sys.exit("SCAN SHIFT FAIL: the cell models did not take the expected rewrite")
open(f"{work}/cells.v", "w").write(text)

def lengths(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit() or int(fields[1]) != len(fields) - 2:
            sys.exit(f"SCAN SHIFT FAIL: {path} line {number} is not 'index length flops'")
        found[int(fields[0])] = int(fields[1])
    if sorted(found) != list(range(8)):
        sys.exit(f"SCAN SHIFT FAIL: {path} has chains {sorted(found)}, not 0 to 7")
    return [found[chain] for chain in range(8)]

chains = lengths(top_chains) + 4 * lengths(site_chains)
lines = [f"// Written by scripts/scan_shift.sh from {top_chains} and {site_chains}", ""]
lines.append(f"localparam int CHAINS = {len(chains)};")
lines.append("")
lines.append("function automatic int chain_length(input int chain);")
lines.append("  case (chain)")
for chain, length in enumerate(chains):
    lines.append(f"    {chain}: chain_length = {length};")
lines.append("    default: chain_length = 0;")
lines.append("  endcase")
lines.append("endfunction")
open(f"{work}/scan_chains.svh", "w").write("\n".join(lines) + "\n")
print(f"chain lengths: top {chains[:8]}, site {chains[8:16]}")
PYTHON

# Build
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$top_netlist" "$site_netlist" "$work/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  2>&1 | tee "$work/build.log"

# Run
start=$(date +%s)
status=0
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1 || status=$?
echo "run time $(( $(date +%s) - start )) s" | tee -a "$work/run.log"
grep -E "^(SCAN SHIFT|chains:)" "$work/run.log" | head -60 || true

if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: vvp exited with $status (124 is the $time_limit s limit)"
  exit 1
fi
if [ "$(grep -c '^SCAN SHIFT PASS$' "$work/run.log")" -ne 1 ] || grep -q "^SCAN SHIFT \(FAIL\|ERROR\|MISMATCH\)" "$work/run.log"; then
  echo "SCAN SHIFT FAIL: see $work/run.log"
  exit 1
fi
