#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IO_LIB = "ihp-sg13g2/libs.ref/sg13g2_io/lib"
TOKEN = re.compile(r'"[^"]*"|[A-Za-z_0-9.\-+!&|]+|[(){};:,\\]')
ARCS = (("rise", "cell_rise", "rise_transition"), ("fall", "cell_fall", "fall_transition"))


# LIBERTY READING
def parse_group(tokens, position):
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token in (";", "\\"):
            position += 1
            continue
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            group["attributes"][name] = value.strip('"')
            position += 2
            continue
        if tokens[position] != "(":
            raise ValueError(f"unexpected {tokens[position]!r} after {name}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] not in (",", "\\"):
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"].setdefault(name, arguments)
    return group, position


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = TOKEN.findall(text)
    top, _ = parse_group(tokens, 0)
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        sys.exit(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def children(group, kind, name=None):
    return [child for child in group["groups"]
            if child["type"] == kind and (name is None or child["arguments"][:1] == [name])]


def numbers(values):
    if isinstance(values, str):
        values = [values]
    return [float(part) for value in values for part in value.split(",") if part.strip()]


def table(group, templates):
    template = templates.get(group["arguments"][0], {"attributes": {}})
    index_1 = numbers(group["attributes"].get("index_1") or template["attributes"]["index_1"])
    index_2 = numbers(group["attributes"].get("index_2") or template["attributes"]["index_2"])
    flat = numbers(group["attributes"]["values"])
    if len(flat) != len(index_1) * len(index_2):
        sys.exit(f"table {group['type']}: {len(flat)} values for {len(index_1)} x {len(index_2)} indices")
    rows = [flat[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    variables = (template["attributes"].get("variable_1"), template["attributes"].get("variable_2"))
    return {"index_1": index_1, "index_2": index_2, "rows": rows, "variables": variables}


# INTERPOLATION
def bracket(index, value):
    for position in range(len(index) - 1):
        if value <= index[position + 1]:
            return max(position, 0)
    return len(index) - 2


def along(index, values, value):
    position = bracket(index, value)
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (value - x0) / (x1 - x0)


def lookup(lut, slew, load):
    by_load = [along(lut["index_2"], row, load) for row in lut["rows"]]
    return along(lut["index_1"], by_load, slew)


def inside(index, value):
    return index[0] <= value <= index[-1]


def load_for(lut, slew, target):
    # Transition grows with load, so the load for a given transition is found by bisection.
    low, high = lut["index_2"][0], lut["index_2"][-1]
    if lookup(lut, slew, low) > target:
        return f"below {low:g}"
    if lookup(lut, slew, high) < target:
        return f"above {high:g}"
    for _ in range(60):
        middle = (low + high) / 2
        if lookup(lut, slew, middle) < target:
            low = middle
        else:
            high = middle
    return f"{(low + high) / 2:.3f}"


# SDC
def sdc_load(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", line)
            if match:
                return float(match.group(1))
    sys.exit(f"{path}: no set_load on all_outputs")


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", default="sg13g2_io_slow_1p08V_3p0V_125C.lib",
                        help="I/O Liberty file, by name under the kit's I/O library folder or by path")
    parser.add_argument("--cell", default="sg13g2_IOPadOut16mA")
    parser.add_argument("--pin", default="pad")
    parser.add_argument("--load", type=float, help="board load in pF (default: set_load of the SDC)")
    parser.add_argument("--slew", type=float, action="append", default=[],
                        help="extra input transition at the core pin, ns")
    parser.add_argument("--toggle", type=float, default=25.0,
                        help="highest output toggle rate in MHz, for the supply current")
    args = parser.parse_args()

    if os.path.isabs(args.lib) or os.path.exists(args.lib):
        lib_path = args.lib
    else:
        if "PDK_ROOT" not in os.environ:
            sys.exit("PDK_ROOT is not set")
        lib_path = os.path.join(os.environ["PDK_ROOT"], IO_LIB, args.lib)
    if not os.path.isfile(lib_path):
        sys.exit(f"{lib_path}: no such Liberty file")
    sdc_path = os.path.join(ROOT, "constraints", "brx_chip.sdc")
    load = args.load if args.load is not None else sdc_load(sdc_path)

    library = read_liberty(lib_path)
    units = library["attributes"]
    if units.get("time_unit") != "1ns" or units.get("capacitive_load_unit") != ["1", "pf"]:
        sys.exit(f"{lib_path}: expected ns and pF units, found {units.get('time_unit')} and "
                 f"{units.get('capacitive_load_unit')}")
    templates = {group["arguments"][0]: group for group in children(library, "lu_table_template")}
    cells = children(library, "cell", args.cell)
    if len(cells) != 1:
        sys.exit(f"{os.path.basename(lib_path)}: cell {args.cell} not found")
    pins = children(cells[0], "pin", args.pin)
    if len(pins) != 1:
        sys.exit(f"{args.cell}: pin {args.pin} not found")
    pin = pins[0]
    timings = children(pin, "timing")
    if len(timings) != 1:
        sys.exit(f"{args.cell}/{args.pin}: expected one timing arc, found {len(timings)}")
    arcs = {}
    for edge, delay_name, transition_name in ARCS:
        delay = children(timings[0], delay_name)
        transition = children(timings[0], transition_name)
        if len(delay) != 1 or len(transition) != 1:
            sys.exit(f"{args.cell}/{args.pin}: no {delay_name} or {transition_name} table")
        arcs[edge] = (table(delay[0], templates), table(transition[0], templates))
    for lut in (lut for pair in arcs.values() for lut in pair):
        if lut["variables"] != ("input_net_transition", "total_output_net_capacitance"):
            sys.exit(f"{args.cell}: table variables {lut['variables']} are not slew by load")

    with open(lib_path) as file:
        voltages = {name: float(value) for name, value in
                    re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.]+)\s*\)", file.read())}
    io_supply = voltages.get(pin["attributes"].get("related_power_pin", "iovdd"))
    max_capacitance = float(pin["attributes"].get("max_capacitance", "nan"))
    if "max_transition" in pin["attributes"]:
        max_transition = float(pin["attributes"]["max_transition"])
        transition_source = "pin"
    else:
        max_transition = float(library["attributes"].get("default_max_transition", "nan"))
        transition_source = "library default"
    tables = [lut for pair in arcs.values() for lut in pair]
    slew_range = (max(lut["index_1"][0] for lut in tables), min(lut["index_1"][-1] for lut in tables))
    load_range = (max(lut["index_2"][0] for lut in tables), min(lut["index_2"][-1] for lut in tables))
    slews = sorted(set(arcs["rise"][0]["index_1"] + args.slew))
    load_inside = inside(load_range, load)
    lower = float(library["attributes"].get("slew_lower_threshold_pct_rise", "10"))
    upper = float(library["attributes"].get("slew_upper_threshold_pct_rise", "90"))

    print(f"# Generated by scripts/pad_load.py from {os.path.basename(lib_path)}")
    print(f"library       {library['arguments'][0]}")
    print(f"cell          {args.cell}, pin {args.pin}, drive {pin['attributes'].get('drive_current', '?')} mA, "
          f"I/O supply {io_supply} V")
    print(f"board load    {load:g} pF" + ("" if args.load is not None else " (set_load in constraints/brx_chip.sdc)"))
    print(f"table range   input transition {slew_range[0]:g} to {slew_range[1]:g} ns, "
          f"load {load_range[0]:g} to {load_range[1]:g} pF")
    print(f"lookup        {'interpolated' if load_inside else 'EXTRAPOLATED'} in load "
          f"({'inside' if load_inside else 'outside'} the table)")
    print(f"limits        max_capacitance {max_capacitance:g} pF, max_transition {max_transition:g} ns "
          f"({transition_source})")
    print()
    print(f"{'slew ns':>8} {'rise delay':>11} {'rise trans':>11} {'fall delay':>11} {'fall trans':>11}")
    worst_delay = 0.0
    worst_transition = 0.0
    fastest_edge = float("inf")
    for slew in slews:
        figures = []
        for edge in ("rise", "fall"):
            delay, transition = arcs[edge]
            figures += [lookup(delay, slew, load), lookup(transition, slew, load)]
        worst_delay = max(worst_delay, figures[0], figures[2])
        worst_transition = max(worst_transition, figures[1], figures[3])
        fastest_edge = min(fastest_edge, figures[1], figures[3])
        note = "" if inside(slew_range, slew) else "  extrapolated in slew"
        print(f"{slew:8.3f} {figures[0]:11.3f} {figures[1]:11.3f} {figures[2]:11.3f} {figures[3]:11.3f}{note}")
    print()
    print(f"worst delay   {worst_delay:.3f} ns, worst transition {worst_transition:.3f} ns ({lower:g} to {upper:g}%)")

    limits = [load_for(arcs[edge][1], slew_range[0], max_transition) for edge in ("rise", "fall")]
    print(f"load at max_transition  rise {limits[0]} pF, fall {limits[1]} pF, "
          f"against max_capacitance {max_capacitance:g} pF")

    if io_supply:
        average = load * 1e-12 * io_supply * args.toggle * 1e6 * 1e3
        edge = (upper - lower) / 100 * load * 1e-12 * io_supply / (fastest_edge * 1e-9) * 1e3
        print(f"I/O supply current per pad: {average:.2f} mA average at {args.toggle:g} MHz toggle, "
              f"{edge:.2f} mA during the fastest edge ({fastest_edge:.3f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
