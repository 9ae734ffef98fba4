import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import odb

ROOT = Path(__file__).resolve().parents[2]
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIB_FILES = ["asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
             "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)_(\d+)$")
SPARE_MASTERS = {"inverter": "INVx2", "nand": "NAND2x1", "nor": "NOR2x1", "aoi": "AOI22x1", "oai": "OAI22x1",
                 "xor": "XOR2x2", "buffer": "BUFx4", "flop": "SDFHx1"}
SPARE_TYPES = {master: kind for kind, master in SPARE_MASTERS.items()}
REACH = 29.1
HELD_LOW = ("scan_en", "scan_mode")
# chain links that the layout adds, left out of the comparison as in the sign-off's functional mode
SCAN_POINTS = re.compile(r"^port:scan_out|^macro:.*/scan_in\[")


def base_name(master):
    return FLAVOUR.sub("", master)


def register_name(name):
    return YOSYS_SUFFIX.sub("", name.replace("\\", ""))


def step(label, started):
    print(f"{label}: {time.time() - started:.1f} s", flush=True)
    return time.time()


# cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(base_name(match[1]), {"direction": {}, "function": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match[1]
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    cell["direction"][pin] = match[1]
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["function"][pin] = match[1]
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
    return cells


def compile_library(library, words):
    constants = {"ONE": np.full(words, np.uint64(2 ** 64 - 1)), "ZERO": np.zeros(words, dtype=np.uint64)}
    functions = {}
    for master, cell in library.items():
        if cell["sequential"]:
            continue
        functions[master] = {}
        for pin, text in cell["function"].items():
            inputs = [name for name in cell["direction"] if cell["direction"][name] == "input"
                      and re.search(rf"\b{name}\b", text)]
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "ONE", re.sub(r"\b0\b", "ZERO", expression))
            expression = re.sub(r"\bVDD\b", "ONE", re.sub(r"\bVSS\b", "ZERO", expression))
            functions[master][pin] = (eval(f"lambda {', '.join(inputs)}: {expression}", constants), inputs)
    return functions


def verilog_expression(text, names):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([01])\b", r"1'b\1", expression)
    return re.sub(r"\b([A-Z]\w*)\b", lambda match: names[match[1]], expression)


class Netlist:
    """flat connectivity of one database, with every register, port and macro output as a free input"""

    def __init__(self, block, library, label):
        self.block = block
        self.label = label
        self.net_index = {}
        self.nets = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.gates = []
        self.sources = {}
        self.registers = {}
        self.points = {}
        self.clock_gates = {}
        self.spares = {}

        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            index = self.index(net)
            if bterm.getIoType() == "INPUT":
                self.sources[index] = "port:" + bterm.getName()
                self.driver[index] = ("port", bterm)
            else:
                self.points["port:" + bterm.getName()] = index
                self.loads[index].append(("port", bterm))

        for inst in block.getInsts():
            master = inst.getMaster()
            name = inst.getName()
            spare = SPARE.match(name)
            if spare:
                self.spares[name] = inst
            pins = {}
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                    continue
                pins[iterm.getMTerm().getName()] = (iterm, self.index(iterm.getNet()))
            if not pins:
                continue
            if master.isBlock():
                for pin, (iterm, index) in pins.items():
                    if iterm.getIoType() == "OUTPUT":
                        self.sources[index] = f"macro:{register_name(name)}/{pin}"
                        self.driver[index] = ("macro", iterm)
                    else:
                        self.points[f"macro:{register_name(name)}/{pin}"] = index
                        self.loads[index].append(("macro", iterm))
                continue
            cell = library.get(base_name(master.getName()))
            if cell is None:
                raise SystemExit(f"{self.label}: no Liberty function for {master.getName()} ({name})")
            if cell["sequential"]:
                for pin, (iterm, index) in pins.items():
                    if cell["direction"].get(pin) == "output":
                        self.driver[index] = ("cell", iterm)
                        if base_name(master.getName()) == "ICGx1":
                            self.sources[index] = "clock:" + register_name(name)
                        elif not spare:
                            self.sources[index] = "state:" + register_name(name)
                    else:
                        self.loads[index].append(("cell", iterm))
                if spare:
                    continue
                if base_name(master.getName()) == "ICGx1":
                    self.clock_gates[register_name(name)] = inst
                    self.points["enable:" + register_name(name)] = pins["ENA"][1]
                else:
                    self.registers[register_name(name)] = inst
                    self.points["next:" + register_name(name)] = pins["D"][1]
                continue
            outputs = {pin: index for pin, (iterm, index) in pins.items() if cell["direction"].get(pin) == "output"}
            inputs = {pin: index for pin, (iterm, index) in pins.items() if cell["direction"].get(pin) == "input"}
            if spare and not outputs:
                continue
            gate = (base_name(master.getName()), inst, inputs, outputs)
            for pin, index in outputs.items():
                self.driver[index] = ("gate", len(self.gates), pin)
            for pin, (iterm, index) in pins.items():
                if pin in inputs:
                    self.loads[index].append(("cell", iterm))
            self.gates.append(gate)
        self.order = self.levelize()

    def index(self, net):
        name = net.getName()
        if name not in self.net_index:
            self.net_index[name] = len(self.nets)
            self.nets.append(net)
        return self.net_index[name]

    def fanout(self, index):
        if not hasattr(self, "gate_outputs"):
            self.gate_outputs = collections.defaultdict(list)
            for number, (_, _, inputs, outputs) in enumerate(self.gates):
                for net in set(inputs.values()):
                    self.gate_outputs[net].extend(outputs.values())
        return self.gate_outputs.get(index, [])

    def levelize(self):
        waiting = [0] * len(self.gates)
        users = collections.defaultdict(list)
        for number, (_, _, inputs, _) in enumerate(self.gates):
            for index in set(inputs.values()):
                if index in self.driver and self.driver[index][0] == "gate":
                    waiting[number] += 1
                    users[index].append(number)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for index in set(self.gates[number][3].values()):
                for user in users.get(index, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(self.gates):
            raise SystemExit(f"{self.label}: {len(self.gates) - len(order)} gates lie on combinational loops")
        return order

    def simulate(self, functions, words, seed, aliases=None):
        aliases = aliases or {}
        values = np.zeros((len(self.nets), words), dtype=np.uint64)
        for index, key in self.sources.items():
            values[index] = free_input(aliases.get(key, key), words, seed)
        for number in self.order:
            master, inst, inputs, outputs = self.gates[number]
            for pin, index in outputs.items():
                function, arguments = functions[master][pin]
                values[index] = function(*[values[inputs[name]] for name in arguments])
        self.values = values
        return values


def free_input(key, words, seed):
    kind, _, name = key.partition(":")
    if kind == "port" and name in HELD_LOW:
        return np.zeros(words, dtype=np.uint64)
    digest = hashlib.blake2b(f"{seed}:{key}".encode(), digest_size=8).digest()
    value = np.random.default_rng(int.from_bytes(digest, "little")).integers(0, 2 ** 64, words, dtype=np.uint64,
                                                                           endpoint=False)
    # QN of a register is the inverse of its state, in both netlists
    return ~value if kind == "state" else value


def digest(value):
    return hashlib.blake2b(value.tobytes(), digest_size=16).digest()


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()

def compare(old, new, words, aliases):
    changed, added = [], []
    for key, index in sorted(new.points.items()):
        if SCAN_POINTS.match(key):
            continue
        kind, _, name = key.partition(":")
        old_key = f"{kind}:{aliases.get('state:' + name, 'state:' + name)[6:]}" if kind == "next" else key
        if old_key not in old.points:
            added.append(key)
        elif not np.array_equal(old.values[old.points[old_key]], new.values[index]):
            changed.append(key)
    renamed = {f"next:{name[6:]}" for name in aliases}
    mapped = {f"next:{value[6:]}" for value in aliases.values()}
    removed = sorted(key for key in old.points if key not in new.points and key not in mapped
                     and not SCAN_POINTS.match(key))
    return changed, [key for key in added if key not in renamed], removed


def match_renamed(old, new, functions, words, seed):
    """registers that synthesis merged or named differently in the two netlists, paired by their next state"""
    aliases = {}
    while True:
        new.simulate(functions, words, seed, aliases)
        spare = {name for name in old.registers if name not in new.registers}
        spare -= {value[6:] for value in aliases.values()}
        by_function = collections.defaultdict(list)
        for name in spare:
            by_function[digest(old.values[old.points["next:" + name]])].append(name)
        found = 0
        for name in new.registers:
            if name in old.registers or "state:" + name in aliases:
                continue
            candidates = by_function.get(digest(new.values[new.points["next:" + name]]), [])
            if len(candidates) == 1:
                aliases["state:" + name] = "state:" + candidates[0]
                found += 1
        if not found:
            return aliases


def spare_liberty(path):
    """the spare cells alone, with the header of the kit's own Liberty, for ABC"""
    header, groups = None, []
    wanted = {master for kind, master in SPARE_MASTERS.items() if kind != "flop"}
    for name in LIB_FILES[:4]:
        with gzip.open(LIB_DIR / name, "rt") as handle:
            text = handle.read()
        first = text.index("  cell (")
        if header is None:
            header = text[:first]
        for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
            if base_name(match[1]) not in wanted or not match[1].endswith("_R"):
                continue
            depth, position = 0, match.start() + 1
            for position in range(match.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                if depth == 0:
                    break
            groups.append(text[match.start() + 1:position + 1])
    if len(groups) != len(wanted):
        raise SystemExit(f"spare Liberty: found {len(groups)} of {len(wanted)} cells")
    path.write_text(header + "\n".join(groups) + "\n}\n")


def popcount(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


def position(netlist, index):
    source = netlist.driver.get(index)
    if source is None:
        return None
    if source[0] == "port":
        ok, x, y = source[1].getFirstPinLocation()
        return (x, y) if ok else None
    if source[0] == "gate":
        iterm = netlist.gates[source[1]][1].findITerm(source[2])
    else:
        iterm = source[1]
    ok, x, y = iterm.getAvgXY()
    return (x, y) if ok else None


class Cuts:
    """nets of the routed database, by signature, where the walk back through the patched netlist stops"""

    def __init__(self, routed, patched, aliases, new_registers, guard, library, work):
        self.library = library
        self.work = work
        self.routed = routed
        self.patched = patched
        self.guard = guard
        self.patterns = routed.values.shape[1] * 64
        self.by_value = collections.defaultdict(list)
        for index, net in enumerate(routed.nets):
            if index not in routed.driver or net.getSigType() == "CLOCK" or net.getName().startswith("spare_"):
                continue
            if routed.sources.get(index, "").startswith("clock:"):
                continue
            self.by_value[digest(routed.values[index])].append(index)
        self.by_source = {key: index for index, key in routed.sources.items()}
        self.aliases = aliases
        self.new_registers = new_registers
        self.memo = {}

    def match(self, index, anchor):
        value = self.patched.values[index]
        key = self.patched.sources.get(index)
        if key is not None:
            key = self.aliases.get(key, key)
            if key.startswith("state:") and key[6:] in self.new_registers:
                return ("new", key[6:])
            if key not in self.by_source:
                raise SystemExit(f"patched net {self.patched.nets[index].getName()}: no {key} in the routed database")
            return ("net", self.by_source[key], False)
        ones = popcount(value)
        if ones in (0, self.patterns):
            constant = "1'b1" if ones else "1'b0"
            side = ("{0}", [(self.patched, self.aliases, index)])
            if proves(self.work, self.library, [(side, (constant, []))], "constant")[0]:
                return ("const", constant)
            return None
        found = [(candidate, False) for candidate in self.by_value.get(digest(value), [])]
        found += [(candidate, True) for candidate in self.by_value.get(digest(~value), [])]
        if not found:
            return None

        def cost(item):
            place = position(self.routed, item[0])
            far = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if place and anchor else 0
            return (item[1], far)
        found.sort(key=cost)
        if min(ones, self.patterns - ones) >= self.guard:
            return ("net", found[0][0], found[0][1])

        # a net that is rarely 1, or rarely 0, shares its signature with unrelated nets, so it is matched only by proof
        found = found[:16]
        side = ("{0}", [(self.patched, self.aliases, index)])
        checks = [(side, ("~{0}" if inverted else "{0}", [(self.routed, {}, candidate)])) for candidate, inverted in found]
        for (candidate, inverted), proven in zip(found, proves(self.work, self.library, checks, "match")):
            if proven:
                return ("net", candidate, inverted)
        return None

    def cone(self, index, anchor):
        """gates of the patched netlist between a target and the routed nets, and the cuts where the walk stopped"""
        gates, cut, stack = set(), {}, [(index, True)]
        while stack:
            index, top = stack.pop()
            if index in cut:
                continue
            if index not in self.memo:
                self.memo[index] = self.match(index, anchor)
            if self.memo[index] is not None:
                cut[index] = self.memo[index]
                continue
            source = self.patched.driver.get(index)
            if source is None or source[0] != "gate":
                raise SystemExit(f"patched net {self.patched.nets[index].getName()} has no driver to walk through")
            if source[1] in gates:
                continue
            gates.add(source[1])
            stack.extend((input_index, False) for input_index in self.patched.gates[source[1]][2].values())
        return gates, cut


def write_patch(path, patched, library, implementations):
    """the patch as a module of its cut nets and new register outputs, one output a target"""
    names, lines, inputs = {}, [], {}

    def port(found):
        if found[0] == "const":
            return found[1]
        if found[0] == "new":
            return inputs.setdefault(("new", found[1]), f"q{len(inputs)}")
        name = inputs.setdefault(("net", found[1]), f"c{len(inputs)}")
        return f"~{name}" if found[2] else name

    def cone(gates, cut, target):
        for index, found in cut.items():
            names[index] = port(found)
        fresh = []
        for gate in sorted(gates):
            for pin, index in patched.gates[gate][3].items():
                if index not in names:
                    names[index] = f"w{index}"
                    fresh.append((gate, pin, index))
        for gate, pin, index in fresh:
            master, inst, pins, gate_outputs = patched.gates[gate]
            text = library[master]["function"][pin]
            lines.append(f"  wire w{index};")
            lines.append(f"  assign w{index} = {verilog_expression(text, {p: f'({names[i]})' for p, i in pins.items()})};")
        return names[target]

    outputs = []
    for number, implementation in enumerate(implementations):
        if implementation[0] == "table":
            _, divisors, table = implementation
            variables = [cone(*found[1:]) if found[0] == "cone" else port(found) for found in divisors]
            terms = []
            for minterm, bit in enumerate(table):
                if bit:
                    terms.append(" & ".join(f"{'' if minterm >> k & 1 else '~'}({variable})"
                                            for k, variable in enumerate(variables)))
            lines.append(f"  assign t{number} = {' | '.join(f'({term})' for term in terms) or chr(48)};")
        else:
            lines.append(f"  assign t{number} = {cone(*implementation[1:])};")
        outputs.append(f"t{number}")
    wires = [line for line in lines if line.startswith("  wire")]
    assigns = [line for line in lines if not line.startswith("  wire")]
    text = [f"module eco_patch ({', '.join(list(inputs.values()) + outputs)});"]
    text += [f"  input {name};" for name in inputs.values()] + [f"  output {name};" for name in outputs]
    path.write_text("\n".join(text + wires + assigns + ["endmodule", ""]))
    return {name: key for key, name in inputs.items()}


def cost_table(liberty, work):
    """cells that ABC maps each function of two and three inputs to, on the spare types"""
    modules = []
    for size in (2, 3):
        for code in range(1 << (1 << size)):
            terms = []
            for minterm in range(1 << size):
                if code >> minterm & 1:
                    terms.append("(" + " & ".join(f"{'' if minterm >> k & 1 else '~'}{'abc'[k]}"
                                                  for k in range(size)) + ")")
            modules.append(f"module f{size}_{code} (input a, input b, input c, output y);\n"
                           f"  assign y = {' | '.join(terms) or chr(48)};\nendmodule\n")
    source = work / "functions.v"
    source.write_text("".join(modules))
    mapped = work / "functions.json"
    commands = f"read_verilog {source}; proc; opt; techmap; opt -purge; abc -liberty {liberty}; opt_clean -purge; " \
               f"write_json {mapped}"
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"yosys failed on the function table:\n{result.stderr[-2000:]}")
    table = {}
    for name, module in json.loads(mapped.read_text())["modules"].items():
        size, code = name[1:].split("_")
        table[(int(size), int(code))] = len(module["cells"])
    return table


def dependency(target, fixed, rows):
    """for each row, whether the target is a function of the fixed divisors and that row, and its truth table"""
    count = len(fixed) + 1
    conflict = np.zeros(len(rows), dtype=bool)
    ones, zeros = [], []
    for minterm in range(1 << count):
        mask = np.full(target.shape, np.uint64(2 ** 64 - 1))
        for k, value in enumerate(fixed):
            mask = mask & (value if minterm >> k & 1 else ~value)
        last = rows if minterm >> len(fixed) & 1 else ~rows
        selected = last & mask
        one = ((selected & target) != 0).any(axis=1)
        zero = ((selected & ~target) != 0).any(axis=1)
        conflict |= one & zero
        ones.append(one)
        zeros.append(zero)
    return ~conflict, np.array(ones).T, np.array(zeros).T


def cheapest(size, ones, zeros, table):
    """least mapped cells over the completions of the minterms that no pattern reached"""
    free = [m for m in range(1 << size) if not ones[m] and not zeros[m]]
    base = sum(1 << m for m in range(1 << size) if ones[m])
    best = None
    for choice in range(1 << len(free)):
        code = base + sum(1 << m for k, m in enumerate(free) if choice >> k & 1)
        cells = table[(size, code)]
        if best is None or cells < best[0]:
            best = (cells, [code >> m & 1 for m in range(1 << size)])
    return best


def resubstitute(target, first, candidates, table, limit=400):
    """the cheapest ways to write a target as a function of two or three divisors; first holds the divisors worth
    fixing (the old next state, new register outputs), candidates all divisors, each as (found, value, cost)"""
    solutions = []
    matrix = np.array([value for _, value, _ in candidates]) if candidates else None
    if matrix is None:
        return solutions
    anchors = first + [item for item in candidates if item[0] not in [f[0] for f in first]][:limit]
    for a, (found_a, value_a, cost_a) in enumerate(anchors):
        fits, ones, zeros = dependency(target, [value_a], matrix)
        for row in np.nonzero(fits)[0]:
            found_b, value_b, cost_b = candidates[row]
            if found_b == found_a:
                continue
            cells, bits = cheapest(2, ones[row], zeros[row], table)
            solutions.append((cells + cost_a + cost_b, [found_a, found_b], bits))
    for found_a, value_a, cost_a in first:
        for b in range(len(candidates)):
            found_b, value_b, cost_b = candidates[b]
            if found_b == found_a:
                continue
            fits, ones, zeros = dependency(target, [value_a, value_b], matrix[b + 1:])
            for row in np.nonzero(fits)[0]:
                found_c, value_c, cost_c = candidates[b + 1 + row]
                if found_c == found_a:
                    continue
                cells, bits = cheapest(3, ones[row], zeros[row], table)
                solutions.append((cells + cost_a + cost_b + cost_c, [found_a, found_b, found_c], bits))
    solutions.sort(key=lambda item: item[0])
    return solutions


def map_patch(source, liberty, work, script=None):
    """ABC onto the spare types alone; returns the mapped cells and their connections"""
    mapped = work / (source.stem + "_mapped.json")
    abc = f"abc -liberty {liberty}" + (f" -script {script}" if script else "")
    commands = (f"read_verilog {source}; hierarchy -top eco_patch; proc; flatten; opt; techmap; opt -purge; {abc}; "
                f"opt_clean -purge; write_json {mapped}; write_verilog -noattr {mapped.with_suffix('.v')}")
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"yosys failed on {source}:\n{result.stderr[-2000:]}")
    module = json.loads(mapped.read_text())["modules"]["eco_patch"]
    return module



def resubstitute_wide(target, first, candidates, width=8, most=5):
    """divisor sets of up to most members that determine the target, by a beam search that splits the patterns
    into classes and keeps the sets that leave the fewest patterns against their class's majority"""
    matrix = np.array([value for _, value, _ in candidates])
    inverse = ~matrix
    full = np.full(target.shape, np.uint64(2 ** 64 - 1))
    beams = [((), [full])] + [((k,), [candidates[k][1], ~candidates[k][1]]) for k in range(len(first))]
    solutions, seen = [], set()
    for size in range(1, most + 1):
        following = []
        for chosen, classes in beams:
            if len(chosen) >= size:
                following.append((0, chosen, classes))
                continue
            impurity = np.zeros(len(candidates))
            for mask in classes:
                for rows in (matrix, inverse):
                    selected = rows & mask
                    ones = np.bitwise_count(selected & target).sum(axis=1)
                    zeros = np.bitwise_count(selected & ~target).sum(axis=1)
                    impurity += np.minimum(ones, zeros)
            impurity[list(chosen)] = np.inf
            for row in np.argsort(impurity, kind="stable")[:width]:
                grown = tuple(sorted(chosen + (int(row),)))
                if grown in seen:
                    continue
                seen.add(grown)
                split = [mask & value for mask in classes for value in (matrix[row], inverse[row])]
                split = [mask for mask in split if mask.any()]
                following.append((impurity[row], grown, split))
                if impurity[row] == 0:
                    solutions.append(grown)
        if solutions:
            break
        following.sort(key=lambda item: item[0])
        beams = [(chosen, classes) for _, chosen, classes in following[:width]]
    results = []
    for chosen in solutions:
        bits = []
        for minterm in range(1 << len(chosen)):
            mask = full
            for k, row in enumerate(chosen):
                mask = mask & (matrix[row] if minterm >> k & 1 else inverse[row])
            bits.append(1 if (mask & target).any() else 0)
        results.append((sum(candidates[row][2] for row in chosen), [candidates[row][0] for row in chosen], bits))
    return results


def proves(work, library, checks, label):
    """SAT proofs that each check's two sides agree for every value of the free inputs; a side is a template and
    the nets that it takes, each as (netlist, aliases, net)"""
    inputs, lines, wires = {}, [], set()

    def wire(netlist, aliases, index):
        stack = [index]
        while stack:
            net = stack.pop()
            name = f"{netlist.label}_{net}"
            if name in wires:
                continue
            wires.add(name)
            key = netlist.sources.get(net)
            source = netlist.driver.get(net)
            if key is not None:
                key = aliases.get(key, key)
                kind, _, port = key.partition(":")
                if kind == "port" and port in HELD_LOW:
                    value = "1'b0"
                else:
                    value = inputs.setdefault(key, f"i{len(inputs)}")
                lines.append(f"  assign {name} = {value};")
            elif source is not None and source[0] == "gate":
                master, inst, pins, outputs = netlist.gates[source[1]]
                text = library[master]["function"][source[2]]
                names = {pin: f"{netlist.label}_{i}" for pin, i in pins.items()}
                lines.append(f"  assign {name} = {verilog_expression(text, names)};")
                stack.extend(pins.values())
            else:
                lines.append(f"  assign {name} = 1'b0;")
        return f"{netlist.label}_{index}"

    outputs = []
    for number, sides in enumerate(checks):
        values = []
        for template, nets in sides:
            values.append(template.format(*[wire(*net) for net in nets]))
        lines.append(f"  assign ok{number} = ({values[0]}) == ({values[1]});")
        outputs.append(f"ok{number}")
    source = work / f"{label}.v"
    text = [f"module miter ({', '.join(list(inputs.values()) + outputs)});"]
    text += [f"  input {name};" for name in inputs.values()] + [f"  output {name};" for name in outputs]
    text += [f"  wire {name};" for name in sorted(wires)]
    source.write_text("\n".join(text + lines + ["endmodule", ""]))
    log = work / f"{label}.log"
    log.unlink(missing_ok=True)
    commands = f"read_verilog {source}; prep -top miter; " + \
        " ".join(f"tee -q -a {log} sat -prove {output} 1;" for output in outputs)
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"yosys failed on {source}:\n{result.stderr[-2000:]}")
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", log.read_text())
    if len(verdicts) != len(outputs):
        raise SystemExit(f"{log}: {len(verdicts)} verdicts for {len(outputs)} proofs")
    return ["SUCCESS" in verdict for verdict in verdicts]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-odb", required=True, help="routed database of the base")
    parser.add_argument("--base-synth", required=True, help="the base's synthesized database (1_synth.odb)")
    parser.add_argument("--patched-synth", required=True, help="the patched RTL's synthesized database")
    parser.add_argument("--out", required=True, help="folder for the patched database and its lists")
    parser.add_argument("--words", type=int, default=256, help="64-pattern words of random simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=3, help="gate levels behind the cut nets searched for divisors")
    parser.add_argument("--divisors", type=int, default=600, help="most divisors a target's resubstitution tries")
    parser.add_argument("--options", type=int, default=8, help="resubstitutions of each target mapped and compared")
    parser.add_argument("--guard", type=int, default=32,
                        help="fewest patterns on which a net must be 1, and 0, to be matched by signature")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # netlists and signatures
    library = read_liberty([LIB_DIR / name for name in LIB_FILES])
    functions = compile_library(library, args.words)
    routed_db, routed_block = read_block(args.base_odb)
    routed = Netlist(routed_block, library, "routed")
    _, patched_block = read_block(args.patched_synth)
    patched = Netlist(patched_block, library, "patched")
    _, synth_block = read_block(args.base_synth)
    synth = Netlist(synth_block, library, "synth")
    started = step("read", started)
    routed.simulate(functions, args.words, args.seed)
    synth.simulate(functions, args.words, args.seed)
    aliases = match_renamed(routed, patched, functions, args.words, args.seed)
    started = step("simulate", started)

    # changed and new registers
    changed, added, removed = compare(routed, patched, args.words, aliases)
    print(f"renamed registers: {len(aliases)}", *[f"  {key[6:]} = {value[6:]}" for key, value in aliases.items()],
          sep="\n")
    print(f"changed against the routed database: {len(changed)}", *changed, sep="\n  ")
    print(f"new: {len(added)}", *added, sep="\n  ")
    print(f"gone: {len(removed)}", *removed, sep="\n  ")
    synth_changed, synth_added, synth_removed = compare(synth, patched, args.words, aliases)
    print(f"changed against the base synthesis: {len(synth_changed)}, new {len(synth_added)}, "
          f"gone {len(synth_removed)}")
    if set(synth_changed) != set(changed) or synth_added != added:
        print("note: the routed database and the base synthesis differ in which points changed")
    bad = [key for key in added if not key.startswith("next:")] + removed
    if bad:
        raise SystemExit(f"points that a spare patch cannot make: {bad}")
    started = step("compare", started)

    # walk back to the routed nets
    new_registers = {key[5:] for key in added}
    cuts = Cuts(routed, patched, aliases, new_registers, args.guard, library, out)
    targets = [(key, patched.points[key]) for key in changed + added]
    anchors = {}
    for key, index in targets:
        name = key.partition(":")[2]
        if name in routed.registers:
            anchors[key] = routed.registers[name].getLocation()
        else:
            module = name.rpartition("/")[0] + "/"
            places = [inst.getLocation() for other, inst in routed.registers.items() if other.startswith(module)]
            anchors[key] = tuple(np.mean(places, axis=0)) if places else None
    cones = {key: cuts.cone(index, anchors[key]) for key, index in targets}
    gates = set().union(*[cone[0] for cone in cones.values()]) if cones else set()
    before = collections.Counter(patched.gates[number][0] for number in gates)
    print(f"walk: {sum(before.values())} cells of the patched netlist,", dict(sorted(before.items())))
    started = step("walk", started)

    # resubstitution on the old next state, new register outputs and nearby routed nets
    liberty = out / "spares.lib"
    spare_liberty(liberty)
    table = cost_table(liberty, out)
    outputs = {key[6:]: index for index, key in patched.sources.items() if key.startswith("state:")}
    trials = out / "trials"
    trials.mkdir(exist_ok=True)
    implementations = []
    for key, index in targets:
        gates, cut = cones[key]
        first = [(("new", name), patched.values[outputs[name]], 0) for name in sorted(new_registers)]
        seeds = [found[1] for found in cut.values() if found[0] == "net"]
        if key in routed.points:
            old = routed.points[key]
            first.insert(0, (("net", old, False), routed.values[old], 0))
            seeds.append(old)
        nearby = list(dict.fromkeys(seeds))
        frontier = nearby
        for depth in range(args.depth):
            following = []
            for net in frontier:
                source = routed.driver.get(net)
                if source and source[0] == "gate":
                    following.extend(routed.gates[source[1]][2].values())
                following.extend(routed.fanout(net))
            frontier = [net for net in dict.fromkeys(following) if net not in nearby]
            nearby.extend(frontier)
        patterns = args.words * 64
        candidates = list(first)
        for net in nearby:
            ones = popcount(routed.values[net])
            if 0 < ones < patterns and routed.nets[net].getSigType() != "CLOCK":
                candidates.append((("net", net, False), routed.values[net], 0))
        for gate in sorted(gates):
            for inner in patched.gates[gate][3].values():
                if inner == index:
                    continue
                inner_gates, inner_cut = cuts.cone(inner, anchors[key])
                candidates.append((("cone", inner_gates, inner_cut, inner), patched.values[inner], len(inner_gates)))
        target = patched.values[index]
        matrix = np.array([value for _, value, _ in candidates])
        impurity = np.minimum(np.bitwise_count(matrix & target).sum(axis=1),
                              np.bitwise_count(matrix & ~target).sum(axis=1)) + \
            np.minimum(np.bitwise_count(~matrix & target).sum(axis=1), np.bitwise_count(~matrix & ~target).sum(axis=1))
        ranked = first + [candidates[k] for k in np.argsort(impurity, kind="stable") if k >= len(first)]
        solutions = resubstitute(target, first, ranked[:args.divisors], table)
        if not solutions or solutions[0][0] > 2:
            solutions += resubstitute_wide(target, first, ranked[:4 * args.divisors])
        options = [("cone", gates, cut, index)] + [("table", divisors, bits) for _, divisors, bits in
                                                   solutions[:args.options]]
        sizes = []
        for number, option in enumerate(options):
            trial = trials / f"{re.sub(r'[^A-Za-z0-9]+', '_', key)}_{number}.v"
            write_patch(trial, patched, library, [option])
            sizes.append(len(map_patch(trial, liberty, trials)["cells"]))
        # a resubstitution holds on the patterns; take it only once proved for every input
        checks = []
        for _, divisors, bits in options[1:]:
            references = []
            for found in divisors:
                if found[0] == "net":
                    references.append((routed, {}, found[1]))
                elif found[0] == "new":
                    references.append((patched, aliases, outputs[found[1]]))
                else:
                    references.append((patched, aliases, found[3]))
            terms = [" & ".join(f"{'' if minterm >> k & 1 else '~'}{{{k}}}" for k in range(len(divisors)))
                     for minterm, bit in enumerate(bits) if bit]
            template = " | ".join(f"({term})" for term in terms) or "1'b0"
            checks.append((("{0}", [(patched, aliases, index)]), (template, references)))
        proven = [True] + (proves(out, library, checks, "resubstitution") if checks else [])
        best = min((number for number in range(len(options)) if proven[number]),
                   key=lambda number: (sizes[number], number))
        implementations.append(options[best])
        print(f"{key}: cone {sizes[0]} cells, {len(solutions)} resubstitutions, {sum(proven[1:])} of "
              f"{len(options) - 1} tried proved, best {sizes[best]}; {'cone' if best == 0 else 'resubstitution'} taken")
    started = step("resubstitute", started)

    # map onto the spare types
    ports = write_patch(out / "patch.v", patched, library, implementations)
    module = map_patch(out / "patch.v", liberty, out)
    after = collections.Counter(base_name(cell["type"]) for cell in module["cells"].values())
    print(f"patch after mapping: {sum(after.values())} cells,", dict(sorted(after.items())))
    started = step("map", started)


if __name__ == "__main__":
    main()
