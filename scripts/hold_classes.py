"""Tabulate the hold buffers of a routed database by class, and the hold slack that the placement estimates give
against the extracted wires, from the four files that scripts/hold_classes.tcl writes into one folder
(func_extracted.tsv, func_estimated.tsv, shift_extracted.tsv, shift_estimated.tsv, and with --global-route
func_global_route.tsv). Prints reStructuredText.
Fails on a missing file, a file without its end line, or a line that it cannot read."""
import collections
import os
import sys

MODES = ("func", "shift")
WIRES = ("extracted", "estimated")
CLASS_NAMES = {
    "chain": "chain connection into a scan input",
    "scan_enable": "scan enable",
    "to_block": "top register to tile input",
    "block_to_block": "tile output to tile input",
    "from_block": "tile output to top register",
    "sram_input": "SRAM inputs",
    "from_sram": "SRAM output to register",
    "from_input_port": "input port to register",
    "to_output_port": "register to output port",
    "functional": "other functional paths",
}


def read(path):
    buffers, endpoints = [], {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if "# end" not in lines:
        sys.exit(f"hold_classes: {path} has no end line: the session did not finish")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "buffer" and len(fields) == 11:
            buffers.append(fields[1:])
        elif fields[0] == "endpoint" and len(fields) == 6:
            endpoints[fields[1]] = (float(fields[2]), fields[3], fields[5])
        else:
            sys.exit(f"hold_classes: {path}:{number}: cannot read '{line}'")
    return buffers, endpoints


def name_of(classes):
    if classes.startswith("chain, "):
        return CLASS_NAMES["chain"] + ", " + classes[7:]
    return " and ".join(CLASS_NAMES.get(item, item) for item in classes.split("+"))


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        out.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(out) + "\n"


def main(folder, global_route):
    data = {}
    for mode in MODES:
        for wires in WIRES:
            path = os.path.join(folder, f"{mode}_{wires}.tsv")
            if not os.path.exists(path):
                sys.exit(f"hold_classes: {path} is missing")
            data[mode, wires] = read(path)
    buffers = data["func", "extracted"][0]
    if not buffers:
        print("No hold buffers.\n")

    # buffers by class, and whether their endpoints are timed under the limit in each mode
    by_class = collections.Counter()
    timed = collections.defaultdict(lambda: [0, 0])
    for name, master, classes, source, sinks, *_ in buffers:
        by_class[classes] += 1
        for index, mode in enumerate(MODES):
            endpoints = data[mode, "extracted"][1]
            if any(sink.replace("\\", "") in endpoints for sink in sinks.split(",")):
                timed[classes][index] += 1
    rows = [[name_of(classes), count, timed[classes][0], timed[classes][1]]
            for classes, count in by_class.most_common()]
    rows.append(["all", len(buffers), sum(item[0] for item in timed.values()),
                 sum(item[1] for item in timed.values())])
    print("Hold buffers by the path that they repair, and how many of them lead to an endpoint that each mode lists "
          "under the sessions' slack limit\n")
    print(table(["class", "hold buffers", "listed in func", "listed in shift"], rows))

    # chain connections: buffers per connection, where the launch and capture clock paths part, skew at FF
    connections = {}
    for name, master, classes, source, sinks, launch, capture, launch_levels, capture_levels, part in buffers:
        if classes != "chain" or launch == "-" or capture == "-":
            continue
        key = (source, sinks)
        count = connections.get(key, (0,))[0] + 1
        connections[key] = (count, float(capture) - float(launch), launch_levels, capture_levels, part,
                            float(launch), float(capture))
    if connections:
        levels = collections.Counter()
        for count, skew, launch_levels, capture_levels, part, *_ in connections.values():
            depth = max(int(launch_levels), int(capture_levels)) if launch_levels != "-" else None
            levels[depth] += 1
        rows = []
        for depth, number in sorted(levels.items(), key=lambda item: 99 if item[0] is None else item[0]):
            label = ("no common clock buffer" if depth is None else "same leaf buffer" if depth == 0 else
                     f"{depth} level up" if depth == 1 else f"{depth} levels up")
            members = [item for item in connections.values()
                       if (None if item[2] == "-" else max(int(item[2]), int(item[3]))) == depth]
            skews = [item[1] for item in members]
            rows.append([label, number, sum(item[0] for item in members),
                         f"{sum(item[5] for item in members) / number:.1f}",
                         f"{sum(item[6] for item in members) / number:.1f}",
                         f"{min(skews):+.1f} to {max(skews):+.1f}", f"{sum(skews) / len(skews):+.1f}"])
        print("Chain connections with hold buffers (one scan input each), by where the launch and capture clock "
              f"paths part; skew is capture less launch clock arrival at FF on the extracted wires. "
              f"{len(connections)} connections, "
              f"{sum(item[0] for item in connections.values())} buffers.\n")
        print(table(["clock paths part", "connections", "hold buffers", "mean launch clock (ps)",
                     "mean capture clock (ps)", "skew range (ps)", "mean skew (ps)"], rows))

    # estimated against extracted hold slack, by class, on endpoints that the extraction puts under 40 ps
    print("Hold slack on the placement estimates less hold slack on the extracted wires, at FF, on endpoints "
          "under 40 ps extracted (positive: the estimate is optimistic)\n")
    rows = []
    for mode in MODES:
        extracted = data[mode, "extracted"][1]
        estimated = data[mode, "estimated"][1]
        errors = collections.defaultdict(list)
        for name, (slack, classes, levels) in extracted.items():
            if slack < 40 and name in estimated:
                errors[classes].append(estimated[name][0] - slack)
                if classes == "chain":
                    where = ("no common clock buffer" if levels == "-" else "same leaf buffer" if levels == "0"
                             else "clock paths part 1 level up" if levels == "1"
                             else "clock paths part " + levels + " levels up")
                    errors["chain, " + where].append(estimated[name][0] - slack)
        for classes, values in sorted(errors.items(), key=lambda item: -len(item[1])):
            rows.append([mode, name_of(classes), len(values), f"{percentile(values, 0.5):+.1f}",
                         f"{percentile(values, 0.99):+.1f}", f"{percentile(values, 0.999):+.1f}",
                         f"{max(values):+.1f}"])
        # every class that repair touches, which leaves out the SRAM inputs
        values = [value for classes, items in errors.items() if classes in CLASS_NAMES and classes != "sram_input"
                  for value in items]
        if values:
            rows.append([mode, "every class but the SRAM inputs", len(values), f"{percentile(values, 0.5):+.1f}",
                         f"{percentile(values, 0.99):+.1f}", f"{percentile(values, 0.999):+.1f}",
                         f"{max(values):+.1f}"])
    print(table(["mode", "class", "endpoints", "median", "99%", "99.9%", "largest"], rows))

    # the global route's estimate of the same database, where its guides were read
    if global_route:
        path = os.path.join(folder, "func_global_route.tsv")
        if not os.path.exists(path):
            sys.exit(f"hold_classes: {path} is missing")
        routed = read(path)[1]
        extracted = data["func", "extracted"][1]
        errors = collections.defaultdict(list)
        for name, (slack, classes, levels) in extracted.items():
            if slack < 40 and name in routed:
                errors[classes].append(routed[name][0] - slack)
        print("Hold slack on the global route's estimate (from its route guides, on the globally routed database) less "
              "hold slack on the extracted wires, at FF in func, on the same endpoints\n")
        rows = [[name_of(classes), len(values), f"{percentile(values, 0.5):+.1f}", f"{percentile(values, 0.99):+.1f}",
                 f"{max(values):+.1f}"] for classes, values in sorted(errors.items(), key=lambda item: -len(item[1]))]
        print(table(["class", "endpoints", "median", "99%", "largest"], rows))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    global_route = "--global-route" in arguments
    arguments = [item for item in arguments if item != "--global-route"]
    if len(arguments) != 1:
        sys.exit("usage: hold_classes.py [--global-route] FOLDER")
    main(arguments[0], global_route)
