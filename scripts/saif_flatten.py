#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')


def parse_saif(path):
    with open(path) as file:
        tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", file.read()))
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        sys.exit(f"{path}: not one complete SAIFILE")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def rtl_counts(saif, scope):
    header = {}
    counts = {}

    def walk(node, path):
        for child in node:
            if not isinstance(child, list) or not child:
                continue
            if child[0] == "INSTANCE":
                walk(child[2:], path + [unescape(child[1])])
            elif child[0] in ("NET", "PORT") and path[:len(scope)] == scope:
                prefix = ".".join(path[len(scope):])
                for entry in child[1:]:
                    values = {field[0]: int(field[1]) for field in entry[1:]}
                    name = unescape(entry[0])
                    counts[f"{prefix}.{name}" if prefix else name] = values

    for child in saif[1:]:
        if isinstance(child, list) and child and child[0] != "INSTANCE":
            header[child[0]] = " ".join(str(part) for part in child[1:])
    walk(saif[1:], [])
    return header, counts


def output_pins(lef_files):
    outputs = {}
    widths = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                    if match:
                        bus = (macro, match.group(1))
                        widths[bus] = max(widths.get(bus, 0), int(match.group(2)) + 1)
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, widths


def plain_name(identifier):
    identifier = identifier.strip()
    return identifier[1:] if identifier.startswith("\\") else identifier


def sta_name(identifier):
    name = plain_name(identifier)
    return re.sub(r"([\[\]/])", r"\\\1", name) if identifier.strip().startswith("\\") else name


def read_netlist(path, outputs, widths):
    with open(path) as file:
        text = file.read()
    nets = {}
    ports = {}
    statement_pattern = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    identifier_pattern = re.compile(r"\\\S+\s|[^,\s{}]+")
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*", statement)
            if match:
                name = match.group(5)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if words[0] in ("module", "wire", "endmodule", "assign", "supply0", "supply1"):
            continue
        match = statement_pattern.match(statement)
        if not match:
            continue
        master, instance, body = match.groups()
        for pin, expression in connection_pattern.findall(body):
            if not expression:
                continue
            if expression.startswith("{"):
                members = identifier_pattern.findall(expression[1:-1])
                width = widths.get((master, pin), len(members))
                bits = [(f"{pin}[{width - 1 - index}]", member) for index, member in enumerate(members)]
            else:
                bits = [(pin, expression)]
            for pin_name, net in bits:
                driving = pin_name in outputs.get(master, ())
                nets.setdefault(plain_name(net), []).append((instance, pin_name, master, driving))
    return nets, ports


def saif_token(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_saif")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--rtl-scope", default="activity_top/bench/dut")
    parser.add_argument("--scope", default="brx_tb/dut")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    lef_files = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
    if not lef_files:
        sys.exit("no LEF file given")
    outputs, widths = output_pins(lef_files)
    header, counts = rtl_counts(parse_saif(arguments.rtl_saif), arguments.rtl_scope.split("/"))
    if not counts:
        sys.exit(f"{arguments.rtl_saif}: nothing under {arguments.rtl_scope}")
    nets, ports = read_netlist(arguments.netlist, outputs, widths)
    if not nets:
        sys.exit(f"{arguments.netlist}: no instance found")

    inverted = {}
    for net, pins in nets.items():
        for instance, _, master, driving in pins:
            if driving and master.startswith("sg13g2_inv_"):
                inverted[instance] = [net] + [f"{plain_name(other)}.{pin}" for other, pin, _, _ in pins]

    # MATCH
    # A net takes the counts of its own RTL name, or else of an RTL instance pin on it (a
    # pad, macro or clock gate cell that the RTL instantiates itself). The counts go on
    # the net's driver, a cell output or an input port.
    by_instance = {}
    top_pins = {}
    kinds = {}
    used = set()
    registers = 0
    covered = 0
    for net, pins in nets.items():
        drivers = [pin for pin in pins if pin[3]]
        if ports.get(net) == "input":
            driver = None
        elif len(drivers) == 1:
            driver = drivers[0]
        else:
            continue
        is_register = driver is not None and re.match(r"sg13g2_(s?df|dl[hl])", driver[2]) is not None
        registers += is_register
        names = [net] + [f"{plain_name(instance)}.{pin}" for instance, pin, _, _ in pins]
        found = next((name for name in names if name in counts), None)
        values = counts.get(found)

        # A net into an inverter with an RTL name on its output is that name's complement.
        if found is None:
            for instance, _, master, driving in pins:
                if master.startswith("sg13g2_inv_") and not driving:
                    found = next((name for name in inverted.get(instance, []) if name in counts), None)
                    if found is not None:
                        values = dict(counts[found], T0=counts[found]["T1"], T1=counts[found]["T0"])
                        break

        # A register whose output net lost its name keeps it in the instance name. One that
        # resets to one is mapped to a register that resets to zero between inverters, so its
        # output is the complement of the RTL register.
        if found is None and is_register:
            match = re.fullmatch(r"(.+)\$_[A-Z]+_[NP]*([01]?)[NP]*_", plain_name(driver[0]))
            if match and match.group(1) in counts:
                found = match.group(1)
                values = counts[found]
                if match.group(2) == "1":
                    values = dict(values, T0=values["T1"], T1=values["T0"])
        if found is None:
            continue
        used.add(found)
        if driver is None:
            top_pins[net] = values
            kind = "input port"
        else:
            instance, pin, master, _ = driver
            # The timer's SAIF reader takes an instance name only as one plain token.
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*", sta_name(instance)):
                kind = "skipped, instance name"
                kinds[kind] = kinds.get(kind, 0) + 1
                continue
            by_instance.setdefault(sta_name(instance), []).append((pin, values))
            if is_register:
                kind = "register output"
                covered += 1
            elif master.startswith("RM_"):
                kind = "memory output"
            elif master.startswith("sg13g2_IOPad"):
                kind = "pad output"
            elif master.startswith("sg13g2_slgcp"):
                kind = "clock gate output"
            else:
                kind = "combinational output"
        kinds[kind] = kinds.get(kind, 0) + 1
    kinds["RTL bits left unused"] = len(counts) - len(used)

    # WRITE
    scope = arguments.scope.split("/")
    with open(arguments.output, "w") as file:
        file.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        file.write(f"(PROGRAM_NAME \"{os.path.basename(sys.argv[0])}\")\n(DIVIDER / )\n")
        file.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        for level, name in enumerate(scope):
            file.write(" " * level + f"(INSTANCE {name}\n")
        indent = " " * len(scope)
        file.write(f"{indent}(NET\n")
        for name, values in sorted(top_pins.items()):
            file.write(f"{indent} ({saif_token(name)} (T0 {values['T0']}) (T1 {values['T1']}) (TC {values['TC']}))\n")
        file.write(f"{indent})\n")
        for instance, pins in sorted(by_instance.items()):
            file.write(f"{indent}(INSTANCE {instance}\n{indent} (NET\n")
            for pin, values in pins:
                file.write(f"{indent}  ({saif_token(pin)} (T0 {values['T0']}) (T1 {values['T1']}) (TC {values['TC']}))\n")
            file.write(f"{indent} )\n{indent})\n")
        file.write(")" * len(scope) + "\n)\n")

    # SUMMARY
    duration = int(header["DURATION"])
    print(f"{arguments.output}: {len(counts)} RTL bits over {duration} x {header['TIMESCALE']}")
    for kind, number in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"  {kind:24s} {number:7d}")
    print(f"  registers of the netlist with activity {covered} of {registers}")


if __name__ == "__main__":
    main()
