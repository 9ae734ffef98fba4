# usage: openroad -python -exit toy_change.py BASE_ODB OUT_DIR
#   writes OUT_DIR/patched.odb, OUT_DIR/patched.def and OUT_DIR/changed_nets.tsv: a line a net whose pins changed,
#   with new, gained (pins added only, which follow) or changed
import sys
import odb
from openroad import Design, Tech

base_odb, out_dir = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(base_odb)
block = design.getBlock()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# chain links inside one clock leaf: B/SI driven by A/QN alone
links = []
for later in block.getInsts():
    if not is_flop(later) or later.getName().startswith("spare_"):
        continue
    scan_net = later.findITerm("SI").getNet()
    clock_net = later.findITerm("CLK").getNet()
    if scan_net is None or clock_net is None or not clock_net.getName().startswith("clknet_leaf_"):
        continue
    drivers = [iterm for iterm in scan_net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not is_flop(drivers[0].getInst()):
        continue
    earlier = drivers[0].getInst()
    if earlier.findITerm("CLK").getNet() == clock_net:
        links.append((earlier, later, scan_net, clock_net))

# the spare flop with the nearest link
spare_flops = [inst for inst in block.getInsts()
               if inst.getName().startswith("spare_") and "_flop_" in inst.getName() and is_flop(inst)]
choices = []
for spare in spare_flops:
    for earlier, later, scan_net, clock_net in links:
        reach = distance(center(spare), center(earlier)) + distance(center(spare), center(later))
        choices.append((reach, spare.getName(), later.getName(), spare, earlier, later, scan_net, clock_net))
choices.sort(key=lambda choice: choice[:3])
reach, _, _, flop, earlier, later, scan_net, clock_net = choices[0]
island = flop.getName().split("_")[1]
inverter = block.findInst(f"spare_{island}_inverter_0")
nand = block.findInst(f"spare_{island}_nand_0")

# dont_touch off, tie nets before cells (ODB-0372, ODB-0369)
tie_nets = [block.findNet(f"spare_{island}_{kind}_tie_net") for kind in ("flop", "inverter", "nand")]
for net in tie_nets:
    net.setDoNotTouch(False)
for inst in (flop, inverter, nand):
    inst.setDoNotTouch(False)

touched = {}
added = {}


def attach(inst, pin, net):
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        touched[old.getName()] = "changed"
        iterm.disconnect()
    iterm.connect(net)
    touched.setdefault(net.getName(), "gained")
    added.setdefault(net.getName(), []).append(f"{inst.getName()}/{pin}")


def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    touched[name] = "new"
    return net


# clock, scan enable and chain link
attach(flop, "CLK", clock_net)
attach(flop, "SE", later.findITerm("SE").getNet())
attach(flop, "SI", scan_net)
attach(later, "SI", new_net("eco_rev1_scan_link"))
attach(flop, "QN", block.findNet("eco_rev1_scan_link"))

# data: D = NAND(later D net, NOT(earlier D net))
attach(inverter, "A", earlier.findITerm("D").getNet())
attach(inverter, "Y", new_net("eco_rev1_inverted"))
attach(nand, "A", later.findITerm("D").getNet())
attach(nand, "B", block.findNet("eco_rev1_inverted"))
attach(nand, "Y", new_net("eco_rev1_flop_d"))
attach(flop, "D", block.findNet("eco_rev1_flop_d"))

# the tie nets still hold the island's other spares
for net in tie_nets:
    net.setDoNotTouch(True)

print(f"spare {flop.getName()} between {earlier.getName()} and {later.getName()}, {reach / 1000:.2f} um of reach")
with open(f"{out_dir}/changed_nets.tsv", "w") as listing:
    for name in sorted(touched):
        net = block.findNet(name)
        print(f"{name}\t{touched[name]}\t{net.getITermCount() + net.getBTermCount()} pins")
        new_pins = added[name] if touched[name] == "gained" else []
        listing.write("\t".join([name, touched[name]] + new_pins) + "\n")

design.writeDb(f"{out_dir}/patched.odb")
design.evalTclString(f"write_def {out_dir}/patched.def")
