#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

PEAK_SCALE = 1.25
CURRENT_SHARE = 0.70
CORE_VOLTS = 1.20
IO_VOLTS = 3.30
BOARD_LOAD_PF = 5.0
HOST_CLOCK_MHZ = 50.0
SUPPLY_PINS = {
    "sg13g2_IOPadVdd": "vdd",
    "sg13g2_IOPadVss": "vss",
    "sg13g2_IOPadIOVdd": "iovdd",
    "sg13g2_IOPadIOVss": "iovss",
}
GROUPS = [
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Sequential cells"),
    ("combinational_power_mw", "Combinational cells"),
    ("macro_power_mw", "SRAM macros"),
    ("pad_power_mw", "I/O pad cells"),
    ("power_mw", "Total"),
]


def give_up(message):
    print(f"PACKAGE_POWER: FAIL ({message})")
    sys.exit(1)


def read_lef_layers(path):
    density = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
                density[layer] = float(words[2])
    return density


def read_bond_side_pins(path):
    """Width of each supply pin's shapes on the bond-pad edge (y = 0) of its pad cell, per layer."""
    widths = {}
    cell = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and SUPPLY_PINS.get(cell) == pin:
                x0, y0, x1, y1 = map(float, words[1:5])
                if min(y0, y1) == 0.0:
                    widths.setdefault(cell, {}).setdefault(layer, 0.0)
                    widths[cell][layer] += abs(x1 - x0)
    return widths


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True)
parser.add_argument("--ir", required=True)
parser.add_argument("--pad-map", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
io_lef = os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef")
tech_lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
report_file = os.path.join(args.signoff, "report.json")
instances_file = os.path.join(args.signoff, "power", "instances.tsv")
ir_file = os.path.join(args.ir, "report.txt")
for path in (report_file, instances_file, ir_file, args.pad_map, io_lef, tech_lef):
    if not os.path.isfile(path):
        give_up(f"{path} is missing")

# SIGN-OFF POWER
with open(report_file) as file:
    report = json.load(file)
power_check = report.get("checks", {}).get("power", {})
figures = {name: entry["value"] for name, entry in power_check.get("figures", {}).items()
           if isinstance(entry, dict) and isinstance(entry.get("value"), (int, float))}
missing = [name for name, _ in GROUPS if name not in figures]
if missing:
    give_up(f"sign-off power check gives no {', '.join(missing)}")
run = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), "")
match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", run)
run_name, mode, corner = match.groups() if match else ("?", "?", "?")

# The reserved analog pads have no net in the layout, so their figure is kept apart and
# left out of the I/O supply current.
pad_kinds = {"signal": 0.0, "reserved": 0.0}
core_mw = 0.0
instance_total = 0.0
with open(instances_file) as file:
    for row in csv.DictReader(file, delimiter="\t"):
        milliwatts = 1000.0 * float(row["total_w"])
        instance_total += milliwatts
        if row["cell"] == "sg13g2_IOPadAnalog":
            pad_kinds["reserved"] += milliwatts
        elif row["cell"].startswith("sg13g2_IOPad"):
            pad_kinds["signal"] += milliwatts
        else:
            core_mw += milliwatts
if abs(instance_total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    give_up(f"instances add up to {instance_total:.2f} mW, the sign-off total is {figures['power_mw']:.2f} mW")

# OWN IR CHECK
ir_text = open(ir_file).read()
match = re.search(r"^Core power\s+([0-9.]+) mW", ir_text, re.M)
if not match:
    give_up(f"no core power in {ir_file}")
ir_core_mw = float(match.group(1))
core_pad_current = {pad: float(milliamps) for net, milliamps, pad in
                    re.findall(r"^\s+(VDD|VSS)\s+pad current\s+([0-9.]+) mA\s+from (\S+)", ir_text, re.M)}

# SUPPLY PADS
with open(args.pad_map) as file:
    lines = [line for line in file if not line.startswith("#")]
sites = [row for row in csv.DictReader(lines) if row["type"] == "supply"]
io_pads = {net: [row["instance"] for row in sites if row["net"] == net] for net in ("IOVDD", "IOVSS")}
if not io_pads["IOVDD"] or not io_pads["IOVSS"]:
    give_up("the pad map has no IOVDD or IOVSS pad")

density = read_lef_layers(tech_lef)
bond_side = read_bond_side_pins(io_lef)

# The pad cells' Liberty power leaves out most of the board load, so the I/O current is
# bounded instead by every output toggling at half the host clock into that load. The I/O
# ring is one rail per supply, so its current is taken as shared evenly by its pads.
with open(args.pad_map) as file:
    outputs = sum(1 for row in csv.DictReader(line for line in file if not line.startswith("#"))
                  if row["cell"].startswith("sg13g2_IOPadOut"))
io_liberty_ma = pad_kinds["signal"] / IO_VOLTS
io_bound_ma = outputs * BOARD_LOAD_PF * 1e-12 * IO_VOLTS * HOST_CLOCK_MHZ / 2 * 1e6 * 1e3
io_peak_ma = max(io_liberty_ma, io_bound_ma)
pad_rows = []
for row in sites:
    cell = row["cell"]
    if cell not in bond_side:
        give_up(f"no bond-side pin for {cell} in {io_lef}")
    limit_ma = sum(width * density[layer] for layer, width in bond_side[cell].items())
    if row["net"] in ("VDD", "VSS"):
        if row["instance"] not in core_pad_current:
            give_up(f"no current for {row['instance']} in {ir_file}")
        current = core_pad_current[row["instance"]]
        source = "IR solve"
    else:
        current = PEAK_SCALE * io_peak_ma / len(io_pads[row["net"]])
        source = "even share"
    pad_rows.append([row["instance"], row["net"], row["side"], row["order"], cell, current, limit_ma,
                     current / limit_ma, source])
over = [pad for pad in pad_rows if pad[7] > CURRENT_SHARE]

# OUTPUT
header = (f"Generated by scripts/package_power.py from {instances_file}, {report_file} and {ir_file}")
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "supply_pads.csv"), "w", newline="") as file:
    file.write(f"# {header}\n")
    writer = csv.writer(file)
    writer.writerow(["instance", "net", "side", "order", "cell", "current_ma_at_1p25_peak", "pin_dc_limit_ma",
                     "share_of_limit", "source"])
    for pad in pad_rows:
        writer.writerow(pad[:5] + [f"{pad[5]:.1f}", f"{pad[6]:.0f}", f"{pad[7]:.4f}", pad[8]])

lines = [
    header,
    "",
    f"Peak load is the bench's sustained run (run {run_name}, mode {mode}, corner {corner}).",
    f"Figures at {PEAK_SCALE} times peak are the peak figures scaled by {PEAK_SCALE}.",
    "",
    "POWER BY GROUP (sign-off power check)",
    f"  {'Group':<24}{'Peak mW':>10}{'1.25 x mW':>12}",
]
for name, label in GROUPS:
    lines.append(f"  {label:<24}{figures[name]:>10.2f}{PEAK_SCALE * figures[name]:>12.2f}")
lines += [
    "",
    "I/O PAD CELLS",
    f"  {'Signal pads':<24}{pad_kinds['signal']:>10.3f}{PEAK_SCALE * pad_kinds['signal']:>12.3f}",
    f"  {'Reserved analog pads':<24}{pad_kinds['reserved']:>10.3f}{PEAK_SCALE * pad_kinds['reserved']:>12.3f}"
    "  (no net in the layout, left out below)",
    "",
    "SUPPLY CURRENT",
    f"  {'Supply':<24}{'Peak mA':>10}{'1.25 x mA':>12}  Source",
    f"  {'VDD 1.20 V (sign-off)':<24}{core_mw / CORE_VOLTS:>10.1f}{PEAK_SCALE * core_mw / CORE_VOLTS:>12.1f}"
    "  sign-off power of every cell but the pads",
    f"  {'VDD 1.20 V (IR check)':<24}{ir_core_mw / CORE_VOLTS:>10.1f}{PEAK_SCALE * ir_core_mw / CORE_VOLTS:>12.1f}"
    "  own IR check, which feeds the pad currents below",
    f"  {'IOVDD 3.30 V (Liberty)':<24}{io_liberty_ma:>10.2f}{PEAK_SCALE * io_liberty_ma:>12.2f}  signal pad cells",
    f"  {'IOVDD 3.30 V (bound)':<24}{io_bound_ma:>10.2f}{PEAK_SCALE * io_bound_ma:>12.2f}"
    f"  {outputs} outputs at {HOST_CLOCK_MHZ / 2:g} MHz into {BOARD_LOAD_PF:g} pF, taken for the I/O pads below",
    "",
    f"SUPPLY PADS AT {PEAK_SCALE} TIMES PEAK",
    "  Core pads carry the currents of the own IR solve at the real pad positions. I/O pads",
    "  share their ring's current evenly. The kit's I/O library states no current rating",
    "  for its supply pads, so the limit is the DC limit of the pad cell's supply pin at",
    "  its bond-pad edge (pin width in the I/O LEF times each layer's DCCURRENTDENSITY in",
    f"  the technology LEF), held to {CURRENT_SHARE:.0%} as for every other supply connection.",
    f"  {'Pad':<22}{'Net':<7}{'Side':<7}{'mA':>7}{'Limit mA':>10}{'Share':>8}  Source",
]
for pad in pad_rows:
    lines.append(f"  {pad[0]:<22}{pad[1]:<7}{pad[2]:<7}{pad[5]:>7.1f}{pad[6]:>10.0f}{pad[7]:>8.1%}  {pad[8]}")
with open(os.path.join(args.out, "power.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))

if over:
    give_up(f"{len(over)} supply pads over {CURRENT_SHARE:.0%} of their limit")
print(f"PACKAGE_POWER: PASS ({len(pad_rows)} supply pads, worst {max(pad[7] for pad in pad_rows):.1%} of its limit)")
