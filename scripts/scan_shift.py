#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import OUTPUT_PINS, NetlistError, read_modules  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
SRAM_MODELS = {"fakeram_256x64": ROOT / "rtl/macro/fakeram_256x64.sv",
               "fakeram_256x128": ROOT / "rtl/macro/fakeram_256x128.sv"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class CheckFailed(Exception):
    pass


def kind_of(cell):
    if cell.startswith("SDFH") or cell.startswith("SDFL"):
        return "scan"
    if re.match(r"(DFF|DHL|DLL)", cell):
        return "flop"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("AND2x"):
        return "and"
    return "other"


class Design:
    """connectivity of one flat module, with blocks whose chains are already known"""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for port in module.port_bits("input"):
            self.driver[self.root(port)] = ("port", port)
        self.output_ports = {}
        for port in module.port_bits("output"):
            self.output_ports.setdefault(self.root(port), []).append(port)
        for inst in module.instances:
            block = modules.get(inst.cell)
            for pin, bits in inst.pins.items():
                if block is not None:
                    names = block.bits(pin)
                    if len(names) != len(bits):
                        raise CheckFailed(f"{inst.name}: pin {pin} has {len(bits)} bits, {inst.cell} declares "
                                          f"{len(names)}")
                    output = block.direction.get(pin) == "output"
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in reversed(range(len(bits)))]
                    output = pin in OUTPUT_PINS
                for name, bit in zip(names, bits):
                    net = self.root(bit)
                    self.pin_net[(inst.name, name)] = net
                    if output:
                        self.driver[net] = (inst, name)
                    else:
                        self.loads.setdefault(net, []).append((inst, name))
        self.clock_memo = {}

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            # ports stay the representatives, so that drivers and ends are found by port name
            if right in self.module.direction or re.sub(r"\[\d+\]$", "", right) in self.module.direction:
                left, right = right, left
            self.parent[right] = left

    def net(self, inst, pin):
        return self.pin_net.get((inst.name, pin))

    def back(self, net, through_gates):
        """port behind a net through buffers, inverters and (for clocks) clock gates, with its inversion"""
        inverted = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None, inverted, f"net {net} has no driver"
            if source[0] == "port":
                return source[1], inverted, None
            inst, pin = source
            kind = kind_of(inst.cell)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.net(inst, "A")
            elif kind == "gate" and through_gates:
                net = self.net(inst, "CLK")
            else:
                return None, inverted, f"net {net} is driven by {inst.cell} {inst.name}"
            if net is None:
                return None, inverted, f"{inst.name} has an open input"
        return None, inverted, f"net {net} is behind more than 64 cells"

    def clock(self, net):
        if net not in self.clock_memo:
            port, inverted, problem = self.back(net, True)
            if problem is not None:
                self.clock_memo[net] = (None, problem)
            elif inverted:
                self.clock_memo[net] = (None, f"clock from {port} is inverted")
            else:
                self.clock_memo[net] = (port, None)
        return self.clock_memo[net]

    def forward(self, net, inverted, chains, seen):
        hits = []
        if net in seen:
            return hits
        seen.add(net)
        for port in self.output_ports.get(net, []):
            if port.startswith("scan_out["):
                hits.append(("port", port, inverted))
        for inst, pin in self.loads.get(net, []):
            kind = kind_of(inst.cell)
            if kind == "scan" and pin == "SI":
                hits.append(("flop", inst, inverted))
            elif kind in ("buffer", "inverter") and pin == "A":
                out = self.net(inst, "Y")
                if out is not None:
                    hits.extend(self.forward(out, inverted ^ (kind == "inverter"), chains, seen))
            elif kind == "and" and pin in ("A", "B"):
                other = self.net(inst, "B" if pin == "A" else "A")
                port, other_inverted, _ = self.back(other, False) if other else (None, 0, None)
                out = self.net(inst, "Y")
                if port == "scan_mode" and not other_inverted and out is not None:
                    hits.extend(self.forward(out, inverted, chains, seen))
            elif inst.cell in chains and pin in chains[inst.cell]:
                hits.append(("block", (inst, pin), inverted))
        return hits


def trace_chains(module_name, modules, log):
    """every chain of a module from its scan_in bits: length, inversion and the clock port that shifts it"""
    module = modules[module_name]
    chains = {}
    for inst in module.instances:
        if inst.cell in modules and inst.cell not in chains:
            chains[inst.cell] = trace_chains(inst.cell, modules, log)
    design = Design(module, modules)
    found = {}
    scan_ins = [bit for bit in design.module.port_bits("input") if re.match(r"scan_in\[\d+\]$", bit)]
    if not scan_ins:
        raise CheckFailed(f"{module_name} has no scan_in port")
    for start in scan_ins:
        index = re.search(r"\[(\d+)\]", start).group(1)
        expected_end = f"scan_out[{index}]"
        net = design.root(start)
        length = 0
        inverted = 0
        clocks = set()
        visited = set()
        while True:
            hits = design.forward(net, 0, chains, set())
            if not hits:
                raise CheckFailed(f"{module_name} chain {start} breaks after {length} flip-flops at net {net}")
            if len(hits) > 1:
                names = [hit[1].name if hit[0] == "flop" else str(hit[1]) for hit in hits[:4]]
                raise CheckFailed(f"{module_name} chain {start} forks after {length} flip-flops at net {net} "
                                  f"into {names}")
            kind, target, path_inverted = hits[0]
            inverted ^= path_inverted
            if kind == "port":
                if target != expected_end:
                    raise CheckFailed(f"{module_name} chain {start} ends at {target}, not {expected_end}")
                break
            if kind == "flop":
                if target.name in visited:
                    raise CheckFailed(f"{module_name} chain {start} loops at {target.name}")
                visited.add(target.name)
                length += 1
                inverted ^= 1
                clock, problem = design.clock(design.net(target, "CLK"))
                if problem:
                    raise CheckFailed(f"{module_name} chain {start}: clock of {target.name}: {problem}")
                clocks.add(clock)
                net = design.net(target, "QN")
                if net is None:
                    raise CheckFailed(f"{module_name} chain {start}: {target.name} has no QN net")
                continue
            inst, pin = target
            inner = chains[inst.cell][pin]
            length += inner["length"]
            inverted ^= inner["inverted"]
            clock_net = design.net(inst, inner["clock"])
            clock, problem = design.clock(clock_net) if clock_net else (None, f"{inst.name}.{inner['clock']} is open")
            if problem:
                raise CheckFailed(f"{module_name} chain {start}: clock of {inst.name}: {problem}")
            clocks.add(clock)
            if inst.name in visited:
                raise CheckFailed(f"{module_name} chain {start} passes {inst.name} twice")
            visited.add(inst.name)
            net = design.net(inst, inner["end"])
            if net is None:
                raise CheckFailed(f"{module_name} chain {start}: {inst.name}.{inner['end']} is open")
        if len(clocks) != 1:
            raise CheckFailed(f"{module_name} chain {start} mixes clocks {sorted(clocks)}")
        found[start] = {"end": expected_end, "length": length, "inverted": inverted, "clock": clocks.pop(),
                        "members": visited}
    scan_cells = sum(1 for inst in module.instances if kind_of(inst.cell) == "scan")
    plain = sum(1 for inst in module.instances if kind_of(inst.cell) == "flop")
    log(f"{module_name}: {scan_cells} scan flip-flops, {plain} without scan, "
        f"{sum(chain['length'] for chain in found.values())} flip-flops on {len(found)} chains "
        f"(blocks counted in full)")
    for start, chain in found.items():
        log(f"  {start} -> {chain['end']}: {chain['length']} flip-flops, "
            f"{'inverting' if chain['inverted'] else 'non-inverting'}, clock port {chain['clock']}")
    return found


def compare_with_base(chains, base, added, log):
    """each chain holds its base chain's flip-flops and blocks and the listed spares that joined it, and its length
    and inversion grow by their count"""
    joined = set()
    for start, chain in chains.items():
        if start not in base:
            raise CheckFailed(f"chain {start} is not in the base netlist")
        before = base[start]
        lost = before["members"] - chain["members"]
        new = chain["members"] - before["members"]
        if lost:
            raise CheckFailed(f"chain {start} lost {sorted(lost)[:3]} of the base chain")
        unlisted = sorted(name for name in new if name not in added)
        if unlisted:
            raise CheckFailed(f"chain {start} holds flip-flops that neither the base chain nor the list has: "
                              f"{unlisted[:3]}")
        count = len(new)
        if chain["length"] != before["length"] + count or chain["inverted"] != before["inverted"] ^ (count & 1):
            raise CheckFailed(f"chain {start}: {chain['length']} flip-flops, inversion {chain['inverted']}, where the "
                              f"base's {before['length']} and {before['inverted']} with {count} added give "
                              f"{before['length'] + count} and {before['inverted'] ^ (count & 1)}")
        joined |= new
        log(f"  {start}: {before['length']} + {count} flip-flops, inversion {before['inverted']} -> "
            f"{chain['inverted']}")
    missing = sorted(set(added) - joined)
    if missing:
        raise CheckFailed(f"listed spare flip-flops on no chain: {missing[:3]}")
    if len(base) != len(chains):
        raise CheckFailed(f"{len(chains)} chains against the base's {len(base)}")


def sdc_clocks(sdc, mode):
    """clock ports with period and waveform, from evaluating the SDC in a bare Tcl interpreter"""
    script = r"""
proc create_clock {args} {
  set name ""; set period ""; set waveform ""
  set ports [lindex $args end]
  for {set i 0} {$i < [llength $args] - 1} {incr i} {
    switch -- [lindex $args $i] {
      -name {set name [lindex $args [incr i]]}
      -period {set period [lindex $args [incr i]]}
      -waveform {set waveform [lindex $args [incr i]]}
    }
  }
  if {$waveform eq ""} {set waveform [list 0 [expr {$period / 2.0}]]}
  foreach port $ports {puts "CLOCK $port $period [lindex $waveform 0] [lindex $waveform 1]"}
}
proc get_ports {args} {return [lindex $args end]}
proc unknown {args} {return ""}
set sdc [lindex $argv 0]
rename source source_file
# helpers that the SDC sources define timing commands, which are stubbed here; a speed grade's SDC sources its base
# SDC, which is read
proc source {path} {
  if {[file extension $path] eq ".sdc"} {
    uplevel #0 [list source_file $path]
  }
}
source_file $sdc
"""
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    result = subprocess.run(["tclsh", "/dev/stdin", str(sdc)], input=script, text=True, capture_output=True,
                            env=environment)
    if result.returncode != 0:
        raise CheckFailed(f"{sdc} does not evaluate in mode {mode}: {result.stderr.strip()[:300]}")
    clocks = {}
    for line in result.stdout.splitlines():
        if line.startswith("CLOCK "):
            _, port, period, rise, fall = line.split()
            clocks[port] = (float(period), float(rise), float(fall))
    if not clocks:
        raise CheckFailed(f"{sdc} defines no clock in mode {mode}")
    return clocks


def module_blocks(path):
    text = path.read_text()
    text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, flags=re.S | re.M)}


def cell_library(cells, unconnected, path):
    models = {}
    for name in KIT_MODELS:
        source = FLOW_HOME / "platforms/asap7/verilog/stdcell" / name
        if not source.is_file():
            raise CheckFailed(f"missing cell models {source}")
        models.update(module_blocks(source))
    models.update(module_blocks(ROOT / "tb/scan_cells.v"))
    text = ["`timescale 1ns/1ps", "`ifndef VERILATOR", "`define SCAN_CELL_DELAY #0.02", "`else",
            "`define SCAN_CELL_DELAY", "`endif"]
    missing = []
    for cell in sorted(cells):
        base = FLAVOUR.sub("_ASAP7_75t_R", cell)
        if base in models:
            text.append(re.sub(rf"^module\s+{re.escape(base)}\b", f"module {cell}", models[base], count=1))
        elif cell in unconnected:
            text.append(f"module {cell};\nendmodule")
        else:
            missing.append(cell)
    if missing:
        raise CheckFailed(f"no simulation model for {missing[:6]}")
    path.write_text("\n\n".join(text) + "\n")


def testbench_setup(top, chains, clocks, cycles, path):
    order = sorted(chains, key=lambda name: int(re.search(r"\d+", name).group()))
    count = len(order)
    lines = [f"localparam int CHAINS = {count};", f"localparam int CYCLES = {cycles};",
             f"logic [CHAINS-1:0] scan_in;", f"wire [CHAINS-1:0] scan_out;",
             f"wire [CHAINS-1:0] chain_clock;"]
    lead = max(period for period, _, _ in clocks.values()) / 2
    for port, (period, rise, fall) in clocks.items():
        signal = f"clock_{port}"
        lines += [f"logic {signal} = 1'b0;",
                  f"initial begin",
                  f"  #{lead + rise:.3f};",
                  f"  forever begin",
                  f"    {signal} = 1'b1;",
                  f"    #{fall - rise:.3f};",
                  f"    {signal} = 1'b0;",
                  f"    #{period - (fall - rise):.3f};",
                  f"  end",
                  f"end"]
    for index, name in enumerate(order):
        lines.append(f"assign chain_clock[{index}] = clock_{chains[name]['clock']};")
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port in clocks:
            connections.append(f".{port}(clock_{port})")
        elif port in ("scan_en", "scan_mode"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"{top.name} dut (\n  " + ",\n  ".join(connections) + "\n);")
    path.write_text("\n".join(lines) + "\n")
    return order


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{command[0]} ran past {timeout} s, log {log_path}")
        except FileNotFoundError:
            raise CheckFailed(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log_path).read_text().splitlines()[-8:]
        raise CheckFailed(f"{command[0]} exited {result.returncode}, log {log_path}: " + " | ".join(tail))


def odb_to_verilog(odb, work):
    target = work / (odb.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {target}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log", 1200)
    return target


def lag_of(outputs, stimulus, chain, cycles):
    """the delay and inversion that best explain a chain's output, over its last 200 cycles"""
    best = (0.0, None, None)
    window = range(max(1, cycles - 200), cycles + 1)
    for lag in range(1, cycles - 200):
        for inverted in (0, 1):
            agree = sum(1 for cycle in window
                        if outputs.get(cycle) == str(int(stimulus[cycle - lag][chain]) ^ inverted))
            if agree / len(window) > best[0]:
                best = (agree / len(window), lag, inverted)
    return best


def main():
    parser = argparse.ArgumentParser(description="Shift a random sequence through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="Verilog or odb; the top's own first, then any block it instantiates")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=300, help="cycles shifted beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--base", action="append", default=[],
                        help="netlists of the design before a metal-only change, in the order of --netlist")
    parser.add_argument("--added", help="spare flip-flops that the change stitched into the chains, one a line")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    log_lines = []

    def log(line):
        print(line, flush=True)
        log_lines.append(line)

    try:
        netlists = []
        for item in args.netlist:
            path = Path(item).resolve()
            if not path.is_file():
                raise CheckFailed(f"missing netlist {path}")
            netlists.append(odb_to_verilog(path, work) if path.suffix == ".odb" else path)
        sdc = Path(args.sdc)
        if not sdc.is_file():
            raise CheckFailed(f"missing constraints {sdc}")

        try:
            modules = read_modules(netlists)
        except NetlistError as error:
            raise CheckFailed(f"netlist does not parse: {error}")
        if args.top not in modules:
            raise CheckFailed(f"no module {args.top} in {[str(path) for path in netlists]}")

        chains = trace_chains(args.top, modules, log)
        if args.base or args.added:
            if not (args.base and args.added):
                raise CheckFailed("--base and --added go together")
            base_paths = []
            (work / "base").mkdir(exist_ok=True)
            for item in args.base:
                path = Path(item).resolve()
                if not path.is_file():
                    raise CheckFailed(f"missing base netlist {path}")
                base_paths.append(odb_to_verilog(path, work / "base") if path.suffix == ".odb" else path)
            try:
                base_modules = read_modules(base_paths)
                rows = [line.split("\t") for line in Path(args.added).read_text().splitlines() if line.strip()]
                header = [field.lstrip("# ").strip() for field in rows[0]] if rows else []
                column = header.index("spare") if "spare" in header else None
                added = {row[column or 0].strip() for row in rows[1 if column is not None else 0:]}
            except (NetlistError, OSError) as error:
                raise CheckFailed(f"base netlist or list of added flip-flops unreadable: {error}")
            if not added:
                raise CheckFailed(f"{args.added} lists no flip-flop")
            log("against the base netlist:")
            compare_with_base(chains, trace_chains(args.top, base_modules, lambda line: None), added, log)
        clocks = sdc_clocks(sdc, args.mode)
        log(f"{args.mode} clocks: " + ", ".join(f"{port} {period:g} ps" for port, (period, _, _) in clocks.items()))
        for start, chain in chains.items():
            if chain["clock"] not in clocks:
                raise CheckFailed(f"chain {start} shifts on {chain['clock']}, which has no clock in mode {args.mode}")
        # the SDC is in ps, the testbench in ns
        clocks = {port: tuple(value / 1000 for value in timing) for port, timing in clocks.items()}

        cells = set()
        unconnected = set()
        srams = set()
        for module in modules.values():
            for inst in module.instances:
                if inst.cell in modules:
                    continue
                if inst.cell in SRAM_MODELS:
                    srams.add(inst.cell)
                    continue
                cells.add(inst.cell)
                if not inst.pins:
                    unconnected.add(inst.cell)
        library = work / "cells.v"
        cell_library(cells, unconnected, library)

        longest = max(chain["length"] for chain in chains.values())
        cycles = longest + args.margin
        order = testbench_setup(modules[args.top], chains, clocks, cycles, work / "scan_shift_setup.svh")
        generator = random.Random(args.seed)
        stimulus = [[generator.getrandbits(1) for _ in order] for _ in range(cycles)]
        (work / "stimulus.txt").write_text(
            "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))

        sources = [str(ROOT / "tb/scan_shift_tb.sv"), str(library)] + [str(SRAM_MODELS[name]) for name in sorted(srams)]
        sources += [str(path) for path in netlists]
        trace = work / "scan_out.txt"
        if trace.exists():
            trace.unlink()
        plusargs = [f"+stimulus={work / 'stimulus.txt'}", f"+trace={trace}"]
        if args.simulator == "icarus":
            run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb", "-I", str(work)]
                + sources, work / "compile.log", args.timeout)
            run(["vvp", "-n", str(work / "scan_shift.vvp")] + plusargs, work / "simulate.log", args.timeout)
        else:
            build = work / "verilator"
            if build.exists():
                shutil.rmtree(build)
            run(["verilator", "--binary", "--timing", "-j", "2", "--Mdir", str(build), "--top-module", "scan_shift_tb",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
                 "--x-initial", "unique", "-O1", f"-I{work}"] + sources, work / "compile.log", args.timeout)
            run([str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + plusargs,
                work / "simulate.log", args.timeout)
        if not trace.is_file():
            raise CheckFailed(f"the simulation wrote no {trace}")

        outputs = {index: {} for index in range(len(order))}
        for line in trace.read_text().splitlines():
            fields = line.split()
            if len(fields) != 3:
                raise CheckFailed(f"unparsed line in {trace}: {line!r}")
            outputs[int(fields[0])][int(fields[1])] = fields[2].lower()

        problems = []
        for index, name in enumerate(order):
            chain = chains[name]
            length = chain["length"]
            seen = outputs[index]
            if len(seen) != cycles:
                problems.append(f"{chain['end']} recorded {len(seen)} of {cycles} cycles")
                continue
            unknown = [cycle for cycle in range(length, cycles + 1) if seen[cycle] not in ("0", "1")]
            wrong = [cycle for cycle in range(length, cycles + 1)
                     if seen[cycle] in ("0", "1") and int(seen[cycle]) != stimulus[cycle - length][index] ^ chain["inverted"]]
            if unknown:
                problems.append(f"{chain['end']} is {seen[unknown[0]]} in {len(unknown)} cycles from cycle {unknown[0]}")
            if wrong:
                share, lag, inverted = lag_of(seen, stimulus, index, cycles)
                found = (f"; the output matches the input delayed by {lag} and "
                         f"{'inverted' if inverted else 'not inverted'} in {share:.0%} of the last 200 cycles"
                         if lag else "")
                problems.append(f"{chain['end']} differs in {len(wrong)} of {cycles - length + 1} cycles from cycle "
                                f"{wrong[0]}, expected a delay of {length}, "
                                f"{'inverted' if chain['inverted'] else 'not inverted'}{found}")
            if not unknown and not wrong:
                log(f"  {name}: {cycles - length + 1} bits out of {chain['end']} after {length} cycles, all as expected")
        if problems:
            raise CheckFailed("; ".join(problems))
    except CheckFailed as error:
        print(f"SCAN SHIFT FAIL {args.top}: {error}")
        return 1

    lengths = ", ".join(str(chains[name]["length"]) for name in order)
    print(f"SCAN SHIFT PASS {args.top}: {len(order)} chains ({lengths} flip-flops) shifted {cycles} cycles "
          f"on {args.simulator}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
