#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import random
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_modules  # noqa: E402
from scan_shift import SRAM_MODELS, CheckFailed, cell_library, odb_to_verilog, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/bist_netlist_tb.sv"

# fail flag of each macro, from the MBIST_STATUS table of the interface manual
TILE_MACROS = {f"u_buf.g_macro[{m}].u_sram.u_macro": m for m in range(4)}
TILE_ROLES = ["activation buffer 0", "activation buffer 1", "history bank P", "history bank N"]
TOP_MACROS = {"u_weight_bank.u_low.u_macro": (16, "weight bank low"),
              "u_weight_bank.u_high.u_macro": (17, "weight bank high"),
              "u_out_bank.u_even.u_macro": (18, "output queue even"),
              "u_out_bank.u_odd.u_macro": (19, "output queue odd")}

WRAPPER = """
module {name} (
  output logic [{msb}:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [{msb}:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [{msb}:0] cell_word;
  logic [{msb}:0] mask;
  logic [7:0] read_address;
  logic aggressor_bit;
  logic victim_inverted;
  logic read_inverted;
  bit stuck;
  bit stuck_value;
  bit coupling;
  bit pattern;
  int word;
  int victim;
  int position;
  string site;
  string kind;
  string here;

  {name}_cells u_cells (
    .rd_out  (cell_word),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  function automatic string letters(input string text);
    string result;
    result = "";
    for (int index = 0; index < text.len(); index++)
      if ((text[index] >= "a" && text[index] <= "z") || (text[index] >= "A" && text[index] <= "Z") || (text[index] >= "0" && text[index] <= "9"))
        result = {{result, text.substr(index, index)}};
    return result;
  endfunction

  // the instance whose path ends in +fault_site, letters and digits compared, takes the fault
  initial begin
    kind = "";
    word = 0;
    position = 0;
    here = letters($sformatf("%m"));
    if ($value$plusargs("fault_site=%s", site)) begin
      site = letters(site);
      if (site.len() > 0 && here.len() >= site.len() && here.substr(here.len() - site.len(), here.len() - 1) == site) begin
        void'($value$plusargs("fault=%s", kind));
        void'($value$plusargs("fault_word=%d", word));
        void'($value$plusargs("fault_bit=%d", position));
        $display("FAULT PLANTED %m: %s word %0d bit %0d", kind, word, position);
      end
    end
    stuck = kind == "stuck0" || kind == "stuck1";
    stuck_value = kind == "stuck1";
    coupling = kind == "coupling_up" || kind == "coupling_down";
    pattern = kind == "pattern";
    victim = kind == "coupling_down" ? word - 1 : word + 1;
    mask = '0;
    mask[position] = stuck || coupling || pattern;
    aggressor_bit = 1'b1;
    victim_inverted = 1'b0;
    read_inverted = 1'b0;
  end

  // a write that raises the aggressor bit inverts the same bit of the victim word until the victim is written
  always_ff @(posedge clk) begin
    if (ce_in) begin
      read_address <= addr_in;
      read_inverted <= coupling && int'(addr_in) == victim && victim_inverted;
    end
    if (ce_in && we_in && int'(addr_in) == victim)
      victim_inverted <= 1'b0;
    if (ce_in && we_in && int'(addr_in) == word) begin
      aggressor_bit <= |(wd_in & mask);
      if (coupling && !aggressor_bit && |(wd_in & mask))
        victim_inverted <= !victim_inverted;
    end
  end

  // a stuck bit of one word, or a bit that reads 0 while both its neighbours in the word read 1
  always_comb begin
    rd_out = cell_word ^ (read_inverted ? mask : '0);
    if (stuck && int'(read_address) == word)
      rd_out = stuck_value ? cell_word | mask : cell_word & ~mask;
    if (pattern)
      rd_out = cell_word & ~(mask & (cell_word << 1) & (cell_word >> 1));
  end

endmodule
"""


def fault_model(name, target):
    """the committed model renamed, inside a wrapper with the same ports that plants one fault, unless the model
    plants faults itself"""
    source = SRAM_MODELS[name]
    text = source.read_text()
    if "fault_site" in text:
        shutil.copy(source, target)
        return
    width = re.search(r"output\s+logic\s+\[(\d+):0\]\s+rd_out\b", text)
    if width is None:
        raise CheckFailed(f"{source} has no rd_out vector")
    for port in ("addr_in", "we_in", "wd_in", "clk", "ce_in"):
        if not re.search(rf"input\s+logic\s+(\[[^\]]*\]\s+)?{port}\b", text):
            raise CheckFailed(f"{source} has no input {port}")
    renamed, count = re.subn(rf"^module\s+{name}\b", f"module {name}_cells", text, flags=re.M)
    if count != 1:
        raise CheckFailed(f"{source} does not define module {name} once")
    target.write_text(f"// generated by scripts/bist_netlist.py from {source.relative_to(ROOT)}\n"
                      + renamed + WRAPPER.format(name=name, msb=width.group(1)))


def dotted(path):
    return re.sub(r"[/.]", ".", path)


def find_macros(modules, top):
    """every SRAM under the top, one level of blocks deep, with its fail flag"""
    found = []
    for inst in modules[top].instances:
        if inst.cell in SRAM_MODELS:
            key = dotted(inst.name)
            if key not in TOP_MACROS:
                raise CheckFailed(f"{top} macro {inst.name} has no fail flag in the status table")
            flag, role = TOP_MACROS[key]
            found.append({"flag": flag, "level": top, "role": role, "path": inst.name, "cell": inst.cell})
        elif inst.cell in modules:
            tile = re.fullmatch(r"u_tile(\d)", inst.name)
            for inner in modules[inst.cell].instances:
                if inner.cell not in SRAM_MODELS:
                    continue
                key = dotted(inner.name)
                if tile is None or key not in TILE_MACROS:
                    raise CheckFailed(f"macro {inst.name}/{inner.name} has no fail flag in the status table")
                macro = TILE_MACROS[key]
                found.append({"flag": 4 * int(tile.group(1)) + macro, "level": inst.cell,
                              "role": f"tile {tile.group(1)} {TILE_ROLES[macro]}",
                              "path": f"{inst.name}/{inner.name}", "cell": inner.cell})
    flags = sorted(macro["flag"] for macro in found)
    if flags != list(range(20)):
        raise CheckFailed(f"expected 20 macros with flags 0 to 19, found {len(found)} with flags {flags}")
    return sorted(found, key=lambda macro: macro["flag"])


def describe(kind, word, position):
    if kind == "pattern":
        return f"pattern, bit {position} of every word reads 0 while bits {position - 1} and {position + 1} read 1"
    if kind.startswith("stuck"):
        return f"stuck-at {kind[-1]}, word {word} bit {position}"
    victim = word + 1 if kind == "coupling_up" else word - 1
    return f"coupling, a rise of bit {position} in word {word} inverts it in word {victim}"


def source_line(path):
    digest = hashlib.md5(path.read_bytes()).hexdigest()
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    shown = os.path.relpath(path, ROOT) if path.is_relative_to(ROOT) else path
    return f"``{shown}`` (written {stamp}, MD5 ``{digest}``)"


def write_table(path, results, origins, note, simulator, heading=""):
    lines = ["", heading, "~" * len(heading), ""] if heading else []
    lines += [".. generated by scripts/bist_netlist.py (make bist-netlist); do not edit", "",
              "Netlists: " + ", ".join(origins) + ".", ""]
    if note:
        lines += [f"Source: {note}.", ""]
    lines += [f"Each row is one BIST run on {simulator.capitalize()}, started and read through the TAP. Cycles are core cycles "
              "from the Update-DR of the start request to the first status capture that reads done, and in "
              "parentheses to the last capture that reads busy, 7 TCK cycles (154 core cycles) earlier.", "",
              ".. list-table::", "   :header-rows: 1", ""]
    header = ["macro", "flag", "level", "instance", "fault", "flags read", "cycles to done", "result"]
    lines.append("   * - " + "\n     - ".join(header))
    for result in results:
        flags = result["flags"]
        if flags is None:
            read = "not read"
        elif flags == 0:
            read = "none"
        else:
            read = ", ".join(str(bit) for bit in range(20) if flags >> bit & 1)
        cycles = f"{result['done']:,} ({result['busy']:,})" if result["done"] is not None else "not done"
        row = [result["macro"], result["flag"], result["level"], result["instance"], result["fault"], read, cycles,
               "pass" if result["passed"] else "FAIL"]
        lines.append("   * - " + "\n     - ".join(str(cell) for cell in row))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST through the TAP on the final netlists, without "
                                                 "and with a planted fault in each macro",
                                     epilog="Exit status 1 when every run finished and some read wrong flags, 2 when "
                                            "a run or the check itself could not finish.")
    parser.add_argument("--top", default="tse_top")
    parser.add_argument("--netlist", action="append", required=True,
                        help="Verilog or odb; the top's own first, then the tile's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4, help="build jobs and simulations at once")
    parser.add_argument("--faults", default="stuck,coupling,pattern",
                        help="kinds of fault, separated by commas; none for the clean run alone")
    parser.add_argument("--macros", default="all", help="fail flags of the macros that get faults, or all")
    parser.add_argument("--expect-none", action="store_true",
                        help="expect no fail flag even where a fault is planted; every fault run must then fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--note", default="", help="where the netlists come from, for the table")
    parser.add_argument("--table", help="results table, default WORK/bist_results.rst")
    parser.add_argument("--heading", default="", help="a subsection heading above the table")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    table = Path(args.table).resolve() if args.table else work / "bist_results.rst"

    try:
        netlists = []
        for item in args.netlist:
            path = Path(item).absolute()
            if not path.is_file():
                raise CheckFailed(f"missing netlist {path}")
            netlists.append(odb_to_verilog(path, work) if path.suffix == ".odb" else path)
        origins = [source_line(netlist) for netlist in netlists]
        try:
            modules = read_modules(netlists)
        except NetlistError as error:
            raise CheckFailed(f"netlist does not parse: {error}")
        if args.top not in modules:
            raise CheckFailed(f"no module {args.top} in {[str(path) for path in netlists]}")
        macros = find_macros(modules, args.top)
        print(f"{len(macros)} macros: " + ", ".join(f"{macro['flag']} {macro['path']}" for macro in macros), flush=True)

        cells = set()
        unconnected = set()
        for module in modules.values():
            for inst in module.instances:
                if inst.cell in modules or inst.cell in SRAM_MODELS:
                    continue
                cells.add(inst.cell)
                if not inst.pins:
                    unconnected.add(inst.cell)
        library = work / "cells.v"
        cell_library(cells, unconnected, library)
        models = []
        for name in sorted({macro["cell"] for macro in macros}):
            target = work / f"{name}_faults.sv"
            fault_model(name, target)
            models.append(target)

        # one build serves every run
        sources = [str(BENCH), str(library)] + [str(model) for model in models] + [str(path) for path in netlists]
        started = time.time()
        if args.simulator == "verilator":
            build = work / "verilator"
            if build.exists():
                shutil.rmtree(build)
            run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--Mdir", str(build),
                 "--top-module", "bist_netlist_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
                 "--x-initial", "unique", "-O1"] + sources, work / "compile.log", args.timeout)

            def command(seed):
                return [str(build / "Vbist_netlist_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        else:
            image = work / "bist_netlist.vvp"
            run(["iverilog", "-g2012", "-o", str(image), "-s", "bist_netlist_tb"] + sources, work / "compile.log",
                args.timeout)

            def command(seed):
                return ["vvp", "-n", str(image)]
        built = time.time() - started
        print(f"built on {args.simulator} in {built:.0f} s", flush=True)

        # runs: the clean one, then each selected macro with each kind of fault
        kinds = [] if args.faults == "none" else args.faults.split(",")
        for kind in kinds:
            if kind not in ("stuck", "coupling", "pattern"):
                raise CheckFailed(f"unknown fault kind {kind}")
        chosen = range(20) if args.macros == "all" else [int(flag) for flag in args.macros.split(",")]
        generator = random.Random(args.seed)
        runs = [{"name": "clean", "macro": "all 20", "flag": "all", "level": "both", "instance": "all",
                 "fault": "none", "expected": 0, "plusargs": []}]
        for macro in macros:
            if macro["flag"] not in chosen:
                continue
            width = 128 if macro["cell"] == "fakeram_256x128" else 64
            for kind in kinds:
                if kind == "stuck":
                    variant = f"stuck{macro['flag'] % 2}"
                    word = generator.randrange(256)
                    position = generator.randrange(width)
                elif kind == "coupling":
                    variant = "coupling_up" if macro["flag"] % 2 == 0 else "coupling_down"
                    word = generator.randrange(255) if variant == "coupling_up" else generator.randrange(1, 256)
                    position = generator.randrange(width)
                else:
                    variant = "pattern"
                    word = 0
                    position = generator.randrange(1, width - 1)
                runs.append({"name": f"{kind}_{macro['flag']}", "macro": macro["role"], "flag": macro["flag"],
                             "level": macro["level"], "instance": f"``{macro['path']}``",
                             "fault": describe(variant, word, position),
                             "expected": 0 if args.expect_none else 1 << macro["flag"],
                             "plusargs": [f"+fault_site={macro['path']}", f"+fault={variant}", f"+fault_word={word}",
                                          f"+fault_bit={position}"]})

        def simulate(index):
            job = runs[index]
            log = work / "runs" / f"{job['name']}.log"
            log.parent.mkdir(exist_ok=True)
            begun = time.time()
            problem = None
            try:
                run(command(index + 1) + [f"+expect={job['expected']:05x}"] + job["plusargs"], log, args.timeout)
            except CheckFailed as error:
                problem = str(error)
            job["seconds"] = time.time() - begun
            text = log.read_text() if log.is_file() else ""
            status = re.search(r"^BIST STATUS ([0-9a-fA-F]+) flags ([0-9a-fA-F]+)", text, re.M)
            done = re.search(r"^BIST RUN busy (\d+) done (\d+)", text, re.M)
            job["flags"] = int(status.group(2), 16) if status else None
            job["busy"] = int(done.group(1)) if done else None
            job["done"] = int(done.group(2)) if done else None
            planted = text.count("FAULT PLANTED ")
            verdicts = [line for line in text.splitlines() if line.startswith("BIST NETLIST ")]
            if problem is None and (len(verdicts) != 1 or verdicts[0] != "BIST NETLIST PASS"):
                problem = verdicts[0] if verdicts else f"no verdict in {log}"
            if problem is None and planted != (1 if job["plusargs"] else 0):
                problem = f"{planted} models planted the fault"
            if problem is None and job["flags"] != job["expected"]:
                problem = f"flags {job['flags']:05x}, expected {job['expected']:05x}"
            job["passed"] = problem is None
            job["problem"] = problem
            flags = "not read" if job["flags"] is None else f"{job['flags']:05x}"
            print(f"  {job['name']:12} {'pass' if problem is None else 'FAIL'}  flags {flags}  "
                  f"{job['seconds']:.1f} s{'  ' + problem if problem else ''}", flush=True)
            return job

        if (work / "runs").exists():
            shutil.rmtree(work / "runs")
        print(f"{len(runs)} runs, {args.threads} at once", flush=True)
        started = time.time()
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = list(pool.map(simulate, range(len(runs))))
        elapsed = time.time() - started
        write_table(table, results, origins, args.note, args.simulator, args.heading)
        failed = [job for job in results if not job["passed"]]
        print(f"table {table}")
        if failed:
            summary = "; ".join(f"{job['name']}: {job['problem']}" for job in failed[:6])
            print(f"BIST NETLIST FAIL {args.top}: {len(failed)} of {len(results)} runs failed: {summary}")
            return 1 if all(job["flags"] is not None for job in failed) else 2
    except CheckFailed as error:
        print(f"BIST NETLIST FAIL {args.top}: {error}")
        return 2

    seconds = sorted(job["seconds"] for job in results)
    print(f"BIST NETLIST PASS {args.top}: {len(results)} runs, {len(results) - 1} planted faults each flagged alone; "
          f"built in {built:.0f} s, runs took {elapsed:.0f} s ({seconds[0]:.1f} to {seconds[-1]:.1f} s each)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
