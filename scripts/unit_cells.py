"""Cells of the top's own logic per unit, at synthesis and routed, as a reStructuredText table.

Reads the instance lists that unit_cells.tcl writes from results/1_synth.odb and results/6_final.odb. Every
instance is assigned by the hierarchy prefix of its name; cells that the flow adds carry names of the flow's own and
are counted in the last rows wherever they sit. Fill, tap, the tiles and the SRAMs are left out, as in the sign-off
count. Usage: unit_cells.py SYNTH.tsv FINAL.tsv TILE.tsv (the routed tile, counted the same way)
"""
import re
import sys

UNITS = [
    ("requantizer", "``u_requant``", r"u_requant/"),
    ("sequencer", "``u_sequencer``", r"u_sequencer/"),
    ("packet decoder", "``u_pkt_decode``", r"u_pkt_decode/"),
    ("stream input and its FIFO", "``u_axis_rx``", r"u_axis_rx/"),
    ("stream output and its FIFO", "``u_axis_tx``", r"u_axis_tx/"),
    ("weight broadcast register", "``u_weight_bank/wgt_data_north``", r"u_weight_bank/wgt_data_north"),
    ("weight bank logic and SRAM wrappers", "``u_weight_bank``", r"u_weight_bank/"),
    ("output bank logic and SRAM wrappers", "``u_out_bank``", r"u_out_bank/"),
    ("TAP", "``u_tap``", r"u_tap/"),
    ("BIST", "``u_mbist``", r"u_mbist/"),
    ("reset synchronizers", "five ``tse_reset_sync``", r"u_\w*reset\w*_sync/"),
]
FLOW = [
    ("clock tree", r"(clkbuf|clkload|delaybuf|cts_|.*_clk_tap_)"),
    ("hold buffers", r"(hold\d|eco_hold_)"),
    ("repair and port buffers", r"((place|rebuffer|wire|load_slew|split|input|output)\d|eco_port_|scan_port_|eco_split_)"),
    ("spare cells", r"spare_\d+_"),
]
OTHER = ("others: tile reset register, glue, scan output gates", "top level")
KEPT = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}
SKIPPED = {"BLOCK", "CORE_SPACER", "CORE_WELLTAP", "ENDCAP"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def classify(name):
    for label, pattern in FLOW:
        if re.match(pattern, name):
            return label
    for label, _, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return OTHER[0]


def count(path):
    cells, flops = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: not name, master and type: {line!r}")
            name, master, kind = fields
            if kind in SKIPPED:
                continue
            if kind not in KEPT:
                sys.exit(f"{path}:{number}: master type {kind} of {name} is neither counted nor left out")
            label = classify(name)
            cells[label] = cells.get(label, 0) + 1
            if FLOP.match(master):
                flops[label] = flops.get(label, 0) + 1
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells, flops


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    synth, synth_flops = count(sys.argv[1])
    final, _ = count(sys.argv[2])
    tile = sum(count(sys.argv[3])[0].values())
    rows = [(label, where) for label, where, _ in UNITS] + [OTHER] + [(label, "flow") for label, _ in FLOW]
    print(".. list-table::\n   :header-rows: 1\n")
    for cells in (("unit", "instance", "synthesized", "flip-flops", "routed"),):
        print("\n".join((f"   * - {cells[0]}" if i == 0 else f"     - {c}") for i, c in enumerate(cells)))
    total = [0, 0, 0]
    for label, where in rows:
        figures = [synth.get(label, 0), synth_flops.get(label, 0), final.get(label, 0)]
        total = [a + b for a, b in zip(total, figures)]
        shown = ["" if where == "flow" and i < 2 else f"{value:,}" for i, value in enumerate(figures)]
        print(f"   * - {label}\n     - {where}\n" + "\n".join(f"     - {value}".rstrip() for value in shown))
    print("   * - top's own cells\n     -\n" + "\n".join(f"     - {value:,}" for value in total))
    print(f"\nall levels, routed: {total[2]:,} + 4 x {tile:,} = {total[2] + 4 * tile:,} cells")


if __name__ == "__main__":
    main()
