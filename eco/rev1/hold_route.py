# usage: openroad -python -exit hold_route.py PATCHED_DEF CHANGED_NETS TILE_LEF OUT_DIR [whole|branch]
#   whole: every changed net is routed again from nothing; branch: nets that only gained pins keep their wires
#   writes OUT_DIR/routed.odb, OUT_DIR/route_drc.rpt and OUT_DIR/hold_route.tsv
import os
import sys
import time
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
import wires
from openroad import Design, Tech

patched_def, changed_list, tile_lef, out_dir = sys.argv[1:5]
mode = sys.argv[5] if len(sys.argv) > 5 else "whole"
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
started = time.time()
steps = []


def step(name):
    global started
    now = time.time()
    steps.append((name, now - started))
    print(f"hold_route: {name} {now - started:.1f} s", flush=True)
    started = now


# the same libraries, in the same order, as the flow's database
tech = Tech()
for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x64.lef",
            "fakeram_256x128.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]:
    tech.readLef(os.path.join(platform, "lef", lef))
tech.readLef(tile_lef)
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()
step("read")

changed = {}
with open(changed_list) as listing:
    for line in listing:
        name, kind = line.split()
        changed[name] = kind

# held nets
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    shapes += wires.make_special(net)
    held += 1
step(f"held {held} nets as special wiring, {shapes} shapes")

# Changed nets lose their wires. In branch mode a net that only gained pins gets its wire back after global
# routing, because the global router skips a net that has a wire and the detailed router then leaves its new pins open.
kept = {}
for name, kind in changed.items():
    net = block.findNet(name)
    if mode == "branch" and kind == "gained":
        kept[name] = wires.decode(net.getWire())
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

design.evalTclString("set_thread_count 4")
design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString("global_route -allow_congestion -verbose")
for name, steps in kept.items():
    wires.write_wire(block.findNet(name), steps)
print("hold_route: kept wires of", " ".join(kept) or "no net")
step("global route")

design.evalTclString(f"detailed_route -output_drc {out_dir}/route_drc.rpt -or_seed 1 -droute_end_iter 64 "
                     "-verbose 1")
step("detailed route")

design.writeDb(f"{out_dir}/routed.odb")
step("write")

with open(f"{out_dir}/hold_route.tsv", "w") as report:
    for name, seconds in steps:
        report.write(f"step\t{name}\t{seconds:.1f}\n")
    for name in sorted(changed):
        net = block.findNet(name)
        length = design.getNetRoutedLength(net) / block.getDbUnitsPerMicron() if net.getWire() else 0
        report.write(f"net\t{name}\t{changed[name]}\t{'kept' if name in kept else 'routed'}\t{length:.2f}\n")
