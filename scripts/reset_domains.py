#!/usr/bin/env python3
# Reset-domain crossing check on the elaborated RTL, in function mode (test_mode and scan_en low).
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import threading
import tomllib
from collections import Counter, deque

TIES = {"test_mode": 0, "scan_en": 0}
KIT_LIBS = ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
KIT_LIBS += [f"sg13g2_sram/lib/RM_IHPSG13_{size}_c2_bm_bist_typ_1p20V_25C.lib"
             for size in ("1P_256x64", "1P_256x48", "2P_256x32")]

# Kit cells that the RTL instantiates: each output and the inputs that it follows
KIT = {"sg13g2_IOPadIn": {"p2c": ["pad"]}, "sg13g2_IOPadOut16mA": {"pad": ["c2p"]}, "sg13g2_or2_1": {"X": ["A", "B"]},
       "sg13g2_mux2_1": {"X": ["A0", "A1", "S"]}, "sg13g2_mux2_2": {"X": ["A0", "A1", "S"]},
       "sg13g2_slgcp_1": {"GCLK": ["CLK", "GATE", "SCE"]}}
MUXES = {"$mux", "sg13g2_mux2_1", "sg13g2_mux2_2"}
AND_GATES = {"$and", "$logic_and", "$reduce_and"}
OR_GATES = {"$or", "$logic_or", "$reduce_or", "$reduce_bool", "sg13g2_or2_1"}
BUFFERS = {"$not", "$logic_not", "$pos", "sg13g2_IOPadIn"}
RESET_GATES = AND_GATES | OR_GATES | BUFFERS | MUXES
CLOCK_CELLS = {"$pos", "sg13g2_IOPadIn", "sg13g2_mux2_1", "sg13g2_mux2_2", "sg13g2_or2_1", "sg13g2_slgcp_1"}
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
FLOPS = {"$dff": "", "$dffe": "", "$adff": "ARST", "$adffe": "ARST", "$aldff": "ALOAD", "$aldffe": "ALOAD"}


class Unclassified(Exception):
    pass


def elaborate(files, top, out):
    libs = "; ".join(f"read_liberty -lib {os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/{lib}" for lib in KIT_LIBS)
    netlist = os.path.join(out, f"{top}.json")
    script = f"{libs}; read_slang {' '.join(files)} --top {top}; hierarchy -top {top}; proc; flatten; opt_clean; " \
             f"write_json {netlist}"
    if subprocess.run(["yosys", "-q", "-l", f"{out}/yosys.log", "-p", script], stdout=subprocess.DEVNULL).returncode:
        raise Unclassified(f"yosys failed, see {out}/yosys.log")
    return json.load(open(netlist))["modules"][top]


class Check:
    def __init__(self, module):
        self.cells = module["cells"]
        self.pin_of = {bit: name if len(port["bits"]) == 1 else f"{name}[{index}]"
                       for name, port in module["ports"].items() for index, bit in enumerate(port["bits"])}
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"] if not net["hide_name"] else []:
                self.names.setdefault(bit, []).append(name)
        self.driver = {bit: (name, port, index) for name, cell in self.cells.items()
                       for port, bits in cell["connections"].items() if cell["port_directions"].get(port) == "output"
                       for index, bit in enumerate(bits)}
        self.inputs = {name: [bit for port, bits in cell["connections"].items()
                              if cell["port_directions"][port] == "input" for bit in bits]
                       for name, cell in self.cells.items()}
        self.memo = {"const": {}, "pins": {}, "clock": {}, "sources": {}}
        self.registers, self.owner = {}, {}     # storage elements by name, and by output bit
        self.reset_pins, self.reset_roots = set(), set()
        for name, cell in self.cells.items():
            self.collect(name, cell)

    # STORAGE ELEMENTS
    def collect(self, name, cell):
        kind, pins = cell["type"], cell["connections"]
        if kind in FLOPS:
            reset = pins[FLOPS[kind]][0] if FLOPS[kind] else "0"
            data = pins["D"] + [bit for pin in ("EN", "AD") for bit in pins.get(pin, [])]
            self.registers[name.removeprefix("$driver$")] = {"clock": pins["CLK"][0], "reset": reset, "data": data}
            self.owner.update((bit, name.removeprefix("$driver$")) for bit in pins["Q"])
        elif kind == "$memwr_v2" and cell["parameters"]["CLK_ENABLE"].endswith("1"):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            self.registers.setdefault(memory, {"clock": pins["CLK"][0], "reset": "0", "data": []})
            self.registers[memory]["data"] += pins["ADDR"] + pins["DATA"] + pins["EN"]
        elif kind.startswith("RM_IHPSG13"):
            for port in sorted({pin.split("_")[0] for pin in pins}):
                data = [bit for pin, bits in pins.items() if pin.startswith(port + "_") and "CLK" not in pin
                        and cell["port_directions"][pin] == "input" for bit in bits]
                self.registers[f"{name}.{port}"] = {"clock": pins[f"{port}_CLK"][0], "reset": "0", "data": data}
                self.owner.update((bit, f"{name}.{port}") for bit in pins[f"{port}_DOUT"])
        elif re.search(r"dff|latch|^\$sr$|^\$memwr", kind) or not kind.startswith("$") and kind not in KIT and pins \
                or kind == "$memrd_v2" and cell["parameters"]["CLK_ENABLE"].endswith("1"):
            raise Unclassified(f"cannot classify {kind} ({name})")

    # COMBINATIONAL FAN-IN OF ONE OUTPUT BIT, WITH THE TEST PINS TIED
    def fanin(self, name, port, index):
        cell = self.cells[name]
        kind, pins = cell["type"], cell["connections"]
        select = self.const(pins["S"][0]) if kind in MUXES else None
        if kind in KIT:
            inputs = KIT[kind][port] if select is None else ["A1" if select else "A0"]
            return [bit for pin in inputs for bit in pins[pin]]
        if kind == "$mux" and select is not None:
            return [pins["AB"[select]][index]]
        if kind in BITWISE:
            extended = ["S"] + [pin for pin in "AB" if cell["parameters"].get(pin + "_SIGNED", "0").endswith("1")]
            return [pins[pin][min(index, len(pins[pin]) - 1)] for pin in "ABS" if pin in pins
                    and (index < len(pins[pin]) or pin in extended)]
        if kind == "$memrd_v2":
            return pins["ADDR"] + pins["EN"]
        if not kind.startswith("$") or kind in FLOPS or kind.startswith("$mem"):
            raise Unclassified(f"no combinational model of {kind} ({name})")
        return self.inputs[name]

    def const(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if bit in self.pin_of:
            return TIES.get(self.pin_of[bit])
        memo = self.memo["const"]
        if bit in self.driver and bit not in memo:
            memo[bit] = None
            name, port, index = self.driver[bit]
            kind = self.cells[name]["type"]
            values = [self.const(b) for b in self.fanin(name, port, index)] if kind in RESET_GATES else [None]
            if kind in ("$logic_not", "$logic_and") and len(values) >= len(self.cells[name]["connections"]):
                values = [None]     # a vector operand is reduced first, which is not modelled
            if kind in ("$not", "$logic_not"):
                memo[bit] = None if values[0] is None else 1 - values[0]
            elif kind in OR_GATES | AND_GATES:
                dominant = int(kind in OR_GATES)
                memo[bit] = dominant if dominant in values else None if None in values else 1 - dominant
            elif len(values) == 1:
                memo[bit] = values[0]
        return memo.get(bit)

    def name(self, bit, near=""):
        names = [self.pin_of[bit]] if bit in self.pin_of else self.names.get(bit, [])
        return max(names, key=lambda name: (len(os.path.commonprefix([name, near])), -len(name)), default=None)

    def through(self, bit, allowed, what):
        name, port, index = self.driver.get(bit) or (None, None, None)
        kind = self.cells[name]["type"] if name else "nothing"
        if kind not in allowed or kind in MUXES and allowed is RESET_GATES and len(self.fanin(name, port, index)) > 1:
            raise Unclassified(f"{what} passes {kind} at {self.name(bit) or name}")
        return kind, self.cells[name]["connections"], self.fanin(name, port, index)

    # RESET CLASS: THE PINS THAT ASSERT A NET ASYNCHRONOUSLY
    def pins(self, bit, where):
        if self.const(bit) is not None:
            return frozenset()
        if bit in self.pin_of:
            self.reset_pins.add(self.pin_of[bit])
            return frozenset([self.pin_of[bit]])
        if bit in self.owner:
            self.reset_roots.add(self.owner[bit])
            entry = self.registers[self.owner[bit]]
            return entry.setdefault("pins", self.pins(entry["reset"], self.owner[bit]))
        if bit not in self.memo["pins"]:
            fanin = self.through(bit, RESET_GATES, f"reset of {where}")[2]
            self.memo["pins"][bit] = frozenset().union(*[self.pins(b, where) for b in fanin])
        return self.memo["pins"][bit]

    # CLOCK ROOTS AND THE CLOCK-GATE ENABLES ON THE WAY
    def clock(self, bit, where):
        if bit in self.pin_of:
            return frozenset([self.pin_of[bit]]), ()
        if bit not in self.memo["clock"]:
            kind, pins, fanin = self.through(bit, CLOCK_CELLS, f"clock of {where}")
            gate = kind == "sg13g2_slgcp_1"
            roots, enables = frozenset(), tuple(pins["GATE"] + pins["SCE"]) if gate else ()
            for b in pins["CLK"] if gate else [b for b in fanin if b not in pins.get("S", [])]:
                more_roots, more_enables = self.clock(b, where)
                roots, enables = roots | more_roots, enables + more_enables
            # The gates behind a clock switch select its clock and enable none of its registers
            self.memo["clock"][bit] = (roots, () if kind == "sg13g2_or2_1" else enables)
        return self.memo["clock"][bit]

    # RESET-ASSERTED SOURCES OF A NET: REGISTERS AND RESET PINS
    def sources(self, bit):
        if not isinstance(bit, int) or self.const(bit) is not None:
            return frozenset()
        if bit in self.pin_of or bit in self.owner:
            source = self.pin_of.get(bit) or self.owner[bit]
            return frozenset([source]) if self.classes.get(source, [None])[0] else frozenset()
        if bit not in self.memo["sources"]:
            self.memo["sources"][bit] = frozenset()
            fanin = self.fanin(*self.driver[bit]) if bit in self.driver else []
            self.memo["sources"][bit] = frozenset().union(*[self.sources(b) for b in fanin])
        return self.memo["sources"][bit]

    def sampled_pin(self, bit):     # the first stage of a synchronizer samples a pin
        while bit in self.driver and bit not in self.pin_of and self.cells[self.driver[bit][0]]["type"] in BUFFERS:
            bit = self.fanin(*self.driver[bit])[0]
        return bit in self.pin_of

    def run(self):
        for register, entry in self.registers.items():
            entry.setdefault("pins", self.pins(entry["reset"], register))
            entry["roots"], enables = self.clock(entry["clock"], register)
            entry["data"] += [bit for bit in enables if isinstance(bit, int)]
        self.classes = {name: (entry["pins"], entry["roots"]) for name, entry in self.registers.items()}
        self.classes.update((pin, (frozenset([pin]), frozenset().union(*[c[1] for c in self.classes.values()])))
                            for pin in self.reset_pins)
        violations, cross = [], 0
        for register, entry in sorted(self.registers.items()):
            data = [bit for bit in entry["data"] if self.const(bit) is None]
            if register in self.reset_roots or data and all(self.sampled_pin(bit) for bit in data):
                continue
            found = sorted(frozenset().union(*[self.sources(bit) for bit in data]))
            judged = entry["pins"]
            if self.const(entry["reset"]) is not None:
                # A register without a reset belongs to the reset that all its same-clock sources share. Its
                # value while that reset asserts is as unknown as after power-up, and nothing is lost.
                shared = [self.classes[source][0] for source in found if self.classes[source][1] & entry["roots"]]
                judged = frozenset.intersection(*shared) if shared else judged
            for source in found:
                for pin in sorted(self.classes[source][0] - judged):
                    if self.classes[source][1] & entry["roots"]:
                        violations.append((register, source, pin))
                    else:
                        cross += 1
        return violations, cross

    def path(self, register, target):
        parent = {bit: None for bit in self.registers[register]["data"] if isinstance(bit, int)}
        queue = deque(parent)
        while queue:
            bit = queue.popleft()
            if target in (self.pin_of.get(bit), self.owner.get(bit)):
                break
            for b in self.fanin(*self.driver[bit]) if bit in self.driver and bit not in self.owner else []:
                if isinstance(b, int) and b not in parent:
                    parent[b] = bit
                    queue.append(b)
        steps = []
        while bit is not None:
            if self.name(bit, register) not in steps[-1:] + [None]:
                steps.append(self.name(bit, register))
            bit = parent[bit]
        return " > ".join(steps[:2] + ["..."] + steps[-2:] if len(steps) > 5 else steps)


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossing check")
    parser.add_argument("files", nargs="*", help="source files, instead of the list in design.json")
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the list of design.json")
    parser.add_argument("--allow", help="allowed crossings, scripts/reset_domains.toml for the design by default")
    parser.add_argument("--out", default="build/rdc")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    design = {} if args.files else json.load(open(os.path.join(root, "design.json")))
    files = args.files or [os.path.join(args.rtl, os.path.basename(f)) if args.rtl else os.path.join(root, f)
                           for f in design["files"]]
    top = design.get("top") or os.path.splitext(os.path.basename(files[0]))[0]
    allow = os.path.join(root, "scripts/reset_domains.toml") if args.allow is None and not args.files else args.allow
    os.makedirs(args.out, exist_ok=True)
    check = Check(elaborate(files, top, args.out))
    violations, cross = check.run()

    print(f"{len(check.registers)} storage elements, reset pins {' '.join(sorted(check.reset_pins)) or 'none'}")
    for (clock, pins), count in sorted(Counter((" ".join(sorted(e["roots"])), " ".join(sorted(e["pins"])) or "none")
                                               for e in check.registers.values()).items()):
        print(f"  clock {clock:<18} asserted by {pins:<22} {count}")

    # ALLOWED CROSSINGS
    entries = tomllib.load(open(allow, "rb")).get("allow", []) if allow else []
    if not all(entry.get(key) for entry in entries for key in ("destination", "source", "pin", "reason")):
        raise Unclassified(f"{allow}: every entry needs a destination, source, pin and reason")
    patterns = [(entry["destination"], entry["source"], entry["pin"]) for entry in entries]
    used, failures = Counter(), []
    for crossing in violations:
        match = [i for i, pattern in enumerate(patterns) if all(map(fnmatch.fnmatchcase, crossing, pattern))]
        used.update(match[:1])
        failures += [] if match else [crossing]

    # VIOLATIONS, ONE LINE FOR EACH ARRAY OF REGISTERS
    groups = {}
    for register, source, pin in failures:
        key = (re.sub(r"\[[^]]*\]", "[*]", register), re.sub(r"\[[^]]*\]", "[*]", source), pin)
        groups.setdefault(key, []).append((register, source))
    for (register, source, pin), members in groups.items():
        count = f" ({len(members)})" * (len(members) > 1)
        print(f"VIOLATION {register} <- {source} [{pin}]{count} via {check.path(*members[0])}")
    for entry in (unused := [entry for i, entry in enumerate(entries) if not used[i]]):
        print(f"ERROR allow entry matches nothing: {entry['destination']} <- {entry['source']} [{entry['pin']}]")
    print(f"{len(violations)} same-clock crossings, {sum(used.values())} allowed by {len(entries)} entries, "
          f"{cross} cross-clock pairs left to the crossings check")
    print(f"FAIL: {len(failures)} violations, {len(unused)} unused allow entries" if failures or unused else "PASS")
    return 1 if failures or unused else 0


if __name__ == "__main__":
    # The cones are walked by recursion, so the check runs in a thread with a large stack
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    threading.excepthook = lambda failure: print(f"ERROR {failure.exc_value}") \
        if failure.exc_type is Unclassified else threading.__excepthook__(failure)
    status = [2]
    worker = threading.Thread(target=lambda: status.insert(0, main()))
    worker.start()
    worker.join()
    sys.exit(status[0])
