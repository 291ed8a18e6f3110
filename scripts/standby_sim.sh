#!/usr/bin/env bash
# Standby simulation of the top and site netlists in Icarus
# usage, from the project's root: scripts/standby_sim.sh TOP_NETLIST SITE_NETLIST [WORK_DIR]
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 TOP_NETLIST SITE_NETLIST [WORK_DIR]" >&2
  exit 2
fi
top_netlist=$1
site_netlist=$2
work=${3:-build/standby_sim}
time_limit=${STANDBY_TIME_LIMIT:-900}

for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "STANDBY SIM FAIL: $tool is not installed" >&2
    exit 1
  fi
done
for file in "$top_netlist" "$site_netlist" tb/standby_tb.sv; do
  if [ ! -s "$file" ]; then
    echo "STANDBY SIM FAIL: no file $file" >&2
    exit 1
  fi
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
mkdir -p "$work"

# Cell models, site core and register lists
# Icarus cannot read the kit's specify blocks, so the models are rewritten without them and each delayed_
# timing net is tied to its pin. Flip-flop and latch outputs get 100 ps, because with zero-delay outputs a
# flop late on the clock tree takes the new value of a flop early on it.
# The top instantiates seq_site, which the bench defines as a supply model around the site netlist. The site
# netlist's module is therefore renamed seq_site_core.
python3 - "$cells/sg13g2_stdcell.v" "$top_netlist" "$site_netlist" "$work" <<'PYTHON'
import re
import sys

cell_file, top_file, site_file, work = sys.argv[1:5]

text = open(cell_file).read()
text = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", text, flags=re.S)

def tie_delayed(match):
    names = [name.strip() for name in match.group(1).split(",")]
    ties = "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)
    return match.group(0) + ties

text, ties = re.subn(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie_delayed, text)
text, delays = re.subn(r"buf \((Q|Q_N), ", r"buf #(0.1) (\1, ", text)
if "specify" in text or ties == 0 or delays == 0:
    sys.exit("STANDBY SIM FAIL: the cell models did not take the expected rewrite")
open(f"{work}/cells.v", "w").write(text)

site = open(site_file).read()
site, renamed = re.subn(r"^module seq_site\s*\(", "module seq_site_core(", site, flags=re.M)
if renamed != 1:
    sys.exit("STANDBY SIM FAIL: the site netlist has no module seq_site")
open(f"{work}/seq_site_core.v", "w").write(site)

# Instances of a netlist: master, name and pin connections, with escaped names kept whole
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)

def instances(netlist):
    return [(master, name.strip(), pins) for master, name, pins in instance_pattern.findall(netlist)]

register_master = re.compile(r"^\s*sg13g2_(s?df|dlh|dll|s?lgcp)\w*\s", re.M)

def registers(netlist):
    found = []
    for master, name, pins in instances(netlist):
        if re.match(r"sg13g2_(s?df|dlh|dll)", master):
            outputs = ["Q", "Q_N"] if re.search(r"Q_N\b", cell_ports[master]) else ["Q"]
        elif re.match(r"sg13g2_s?lgcp", master):
            outputs = ["GCLK"]
        else:
            continue
        nets = {}
        for pin in outputs:
            net = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^)]*?)\s*\)", pins)
            nets[pin] = net.group(1).strip().lstrip("\\") if net else "unconnected"
        found.append((master, name, outputs, nets))
    if len(found) != len(register_master.findall(netlist)):
        sys.exit("STANDBY SIM FAIL: some register instances of a netlist were not read")
    return found

cell_ports = {}
for match in re.finditer(r"^module (\w+)\s*\(([^)]*)\)", text, re.M):
    cell_ports[match.group(1)] = match.group(2)

def reference(name):
    return name + " " if name.startswith("\\") else name

# Site supply: every register output is forced unknown while the supply is off, and every register and
# memory word is made unknown again at power-up, before the site reset clears what it resets.
site_registers = registers(site)
site_memories = [(master, name) for master, name, pins in instances(site) if master.startswith("RM_IHPSG13_")]
if not site_registers or not site_memories:
    sys.exit("STANDBY SIM FAIL: no registers or memories found in the site netlist")

lines = ["// Written by scripts/standby_sim.sh from the site netlist: supply off and on for seq_site_core", ""]
site_outputs = [(name, pin) for master, name, pins, nets in site_registers for pin in pins]
lines.append(f"wire [{len(site_outputs) - 1}:0] site_register_bits;")
for index, (name, pin) in enumerate(site_outputs):
    lines.append(f"assign site_register_bits[{index}] = u_core.{reference(name)}.{pin};")
lines.append("")
lines.append("task site_supply_off;")
lines.append("  begin")
for master, name, pins, nets in site_registers:
    for pin in pins:
        lines.append(f"    force u_core.{reference(name)}.{pin} = 1'bx;")
lines.append("    site_memories_lost;")
lines.append("  end")
lines.append("endtask")
lines.append("")
lines.append("task site_supply_on;")
lines.append("  begin")
for master, name, pins, nets in site_registers:
    notifier = f"u_core.{reference(name)}.notifier"
    lines.append(f"    {notifier} = {notifier} !== 1'b0 ? 1'b0 : 1'b1;")
lines.append("    site_memories_lost;")
lines.append("    #1.0;")
for master, name, pins, nets in site_registers:
    for pin in pins:
        lines.append(f"    release u_core.{reference(name)}.{pin};")
lines.append("  end")
lines.append("endtask")
lines.append("")
lines.append("task site_memories_lost;")
lines.append("  begin")
for master, name in site_memories:
    core = "i_SRAM_2P_behavioral_bm_bist" if "_2P_" in master else "i_SRAM_1P_behavioral_bm_bist"
    path = f"u_core.{reference(name)}.{core}"
    if "_2P_" in master:
        lines.append(f"    for (int word = 0; word < 512; word++) {path}.mem_arr[word] = 'x;")
        lines.append(f"    {path}.dr_a_r = 'x;")
        lines.append(f"    {path}.dr_b_r = 'x;")
    else:
        lines.append(f"    for (int word = 0; word < 512; word++) {path}.memory[word] = 'x;")
        lines.append(f"    {path}.dr_r = 'x;")
lines.append("  end")
lines.append("endtask")
open(f"{work}/standby_site_supply.svh", "w").write("\n".join(lines) + "\n")

# Top registers, each output as one bit of a vector that the bench checks every cycle
top = open(top_file).read()
top_registers = registers(top)
if not top_registers:
    sys.exit("STANDBY SIM FAIL: no registers found in the top netlist")
outputs = [(name, pin, nets[pin]) for master, name, pins, nets in top_registers for pin in pins]
lines = ["// Written by scripts/standby_sim.sh from the top netlist: every register output of the top", ""]
lines.append(f"localparam int TOP_REGISTER_BITS = {len(outputs)};")
lines.append("wire [TOP_REGISTER_BITS-1:0] top_register_bits;")
for index, (name, pin, net) in enumerate(outputs):
    lines.append(f"assign top_register_bits[{index}] = dut.{reference(name)}.{pin};")
lines.append("")
lines.append("function automatic string top_register_name(input int index);")
lines.append("  case (index)")
for index, (name, pin, net) in enumerate(outputs):
    printable = f"{net} ({name.lstrip(chr(92))}/{pin})".replace("\\", "\\\\").replace('"', '\\"')
    lines.append(f"    {index}: top_register_name = \"{printable}\";")
lines.append("    default: top_register_name = \"?\";")
lines.append("  endcase")
lines.append("endfunction")
open(f"{work}/standby_top_registers.svh", "w").write("\n".join(lines) + "\n")

print(f"site: {len(site_registers)} registers, {len(site_memories)} memories; top: {len(outputs)} register outputs")
PYTHON

# Build
iverilog -g2012 -DFUNCTIONAL -s standby_tb -I "$work" -o "$work/standby.vvp" \
  tb/standby_tb.sv "$top_netlist" "$work/seq_site_core.v" "$work/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  2>&1 | tee "$work/build.log"

# A port of other width than the bench or the site model expects would leave bits undriven.
if grep -q "expects .* bit" "$work/build.log"; then
  echo "STANDBY SIM FAIL: port widths differ from the bench's, see $work/build.log"
  exit 1
fi

# Run
start=$(date +%s)
status=0
timeout "$time_limit" vvp -n "$work/standby.vvp" > "$work/run.log" 2>&1 || status=$?
echo "run time $(( $(date +%s) - start )) s" | tee -a "$work/run.log"
grep -E "^(FIGURE|BENCH|STEP)" "$work/run.log" || true

if [ $status -ne 0 ]; then
  echo "STANDBY SIM FAIL: vvp exited with $status (124 is the $time_limit s limit)"
  exit 1
fi
if grep -q "BENCH FAIL" "$work/run.log" || [ "$(grep -c '^BENCH PASS$' "$work/run.log")" -ne 1 ]; then
  echo "STANDBY SIM FAIL: see $work/run.log"
  exit 1
fi
echo "STANDBY SIM PASS"
