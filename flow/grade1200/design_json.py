"""Write a design file of a copy of the tree as seen from the project's root, with every path through the copy and
the bench reading its cases there."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True, help="copy of the project, relative to the project's root")
parser.add_argument("--design", default="designs/tse_top.json", help="design file in the tree")
parser.add_argument("--out", required=True)
args = parser.parse_args()

tree = args.tree.rstrip("/")
with open(os.path.join(tree, args.design)) as handle:
    design = json.load(handle)


def inside(path):
    return f"{tree}/{path}"


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench["inc"]]
bench["data"] = [inside(path) for path in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={tree}/tests/cases/" for entry in bench["plusargs"]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])
design["flow"]["config"] = inside(design["flow"]["config"])
design["flow"]["sdc"] = [inside(path) for path in design["flow"]["sdc"]]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
