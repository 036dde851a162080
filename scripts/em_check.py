# DC electromigration check of the supply grid

import argparse
import math
import os
import sys
import time

# Current density limits of the kit at 105 C
# SG13G2 Process Specification, Rev. 1.2, Section 2.15 "Maximum Current
# Densities". Note A.v of its Attachment A gives the basis: below 0.01 %
# failures in 11 years at 105 C. A wire up to the narrow width may carry the
# current of a wire of that width, so its limit is jmax * max(width, narrow).
#   layer: (minimum width um, narrow width um, jmax mA/um)
WIRE_LIMITS_105C = {
    "Metal1": (0.16, 0.36, 1.0),
    "Metal2": (0.20, 0.30, 2.0),
    "Metal3": (0.20, 0.30, 2.0),
    "Metal4": (0.20, 0.30, 2.0),
    "Metal5": (0.20, 0.30, 2.0),
    "TopMetal1": (0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 16.0),
}

# Vias in mA per cut, from the same table
# Every cut of a layer has the one size of the SG13G2 Layout Rules, Rev. 0.4,
# Sections 5.19 to 5.21 and 5.24 (rules V1.a, Vn.a, TV1.a and TV2.a), and a
# cut of another size has no limit here. The technology LEF carries the same
# numbers, which LEF reads as mA per um2 of cut. That reading is 28 times
# stricter on Via1 to Via4, so the report gives its ratio beside each via.
#   layer: (cut width um, mA per cut)
VIA_LIMITS_105C = {
    "Via1": (0.19, 0.4),
    "Via2": (0.19, 0.4),
    "Via3": (0.19, 0.4),
    "Via4": (0.19, 0.4),
    "TopVia1": (0.42, 1.4),
    "TopVia2": (0.90, 10.0),
}

# Derating from 105 C to 125 C
# The kit gives no temperature rule for these limits, so the factor is an
# assumption of this check. Black's equation is used at equal lifetime,
# J ~ exp(Ea / (n k T)), with n = 2 and Ea = 0.9 eV, a value at the high end
# of those reported for aluminium lines. The kit's metal is aluminium (SG13G2
# Process Specification, Section 1 "General Information"). The factor is 0.4997.
TABLE_CELSIUS = 105.0
CHECK_CELSIUS = 125.0
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617333e-5
DERATING = math.exp(
    ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV)
    * (1.0 / (CHECK_CELSIUS + 273.15) - 1.0 / (TABLE_CELSIUS + 273.15)))

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")
OCTILINEAR = 3
GRID = 10000
SHOWN = 10


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = ["Written by scripts/em_check.py"]

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def write(self):
        os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


class Problems:
    def __init__(self):
        self.counts = {}
        self.examples = []

    def add(self, kind, text):
        self.counts[kind] = self.counts.get(kind, 0) + 1
        if self.counts[kind] <= SHOWN:
            self.examples.append(f"{kind}: {text}")


class Index:
    """Rectangles of one layer, bucketed on a coarse grid."""

    def __init__(self):
        self.rects = []
        self.cells = {}

    def add(self, rect, what):
        number = len(self.rects)
        self.rects.append(rect + (what,))
        x0, y0, x1, y1 = rect
        for i in range(x0 // GRID, x1 // GRID + 1):
            for j in range(y0 // GRID, y1 // GRID + 1):
                self.cells.setdefault((i, j), []).append(number)

    def at(self, x, y):
        found = []
        for number in self.cells.get((x // GRID, y // GRID), ()):
            rect = self.rects[number]
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                found.append(number)
        return found

    def near(self, x0, y0, x1, y1):
        found = set()
        for i in range(x0 // GRID, x1 // GRID + 1):
            for j in range(y0 // GRID, y1 // GRID + 1):
                found.update(self.cells.get((i, j), ()))
        return [self.rects[number] for number in found]


def place(x, y, dbu):
    return f"({x / dbu:.3f}, {y / dbu:.3f})"


def read_lef_limits(path):
    """DCCURRENTDENSITY AVERAGE of every layer of the technology LEF."""
    limits = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and len(words) >= 3:
                limits[layer] = float(words[2])
    return limits


def collect_shapes(net, problems):
    """Metal of the net per routing layer, and its vias per cut layer."""
    metal = {}
    vias = {}

    def add_metal(layer, rect, what):
        if layer is not None and layer.getRoutingLevel() > 0:
            metal.setdefault(layer.getName(), Index()).add(rect, what)

    # Read the special wires and vias
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                cuts = []
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    rect = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                    if layer.getType() == "CUT":
                        cuts.append((layer.getName(), rect))
                    else:
                        add_metal(layer, rect, via.getName())
                cut_layers = {name for name, _ in cuts}
                if len(cut_layers) != 1:
                    problems.add("no limit", f"via {via.getName()} at ({x}, {y}) has cuts on {sorted(cut_layers)}")
                    continue
                record = {"name": via.getName(), "x": x, "y": y, "cuts": len(cuts),
                          "sizes": {(r[2] - r[0], r[3] - r[1]) for _, r in cuts},
                          "current": 0.0, "segments": 0}
                bounds = (min(r[0] for _, r in cuts), min(r[1] for _, r in cuts),
                          max(r[2] for _, r in cuts), max(r[3] for _, r in cuts))
                vias.setdefault(cut_layers.pop(), Index()).add(bounds, record)
            elif box.getDirection() == OCTILINEAR:
                problems.add("no shape", f"45-degree wire on {box.getTechLayer().getName()} is not measured")
            else:
                add_metal(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                          box.getWireShapeType())

    # Add the pins of the placed cells and macros
    for iterm in net.getITerms():
        if iterm.getInst().isPlaced():
            for layer, rect in iterm.getGeometries():
                add_metal(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), "pin")

    # Add the pins of the block
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                add_metal(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "block pin")
    return metal, vias


def cross_section(index, x0, y0, x1, y1, along_x):
    """Narrowest width of the merged metal across a segment, or None off metal."""
    left, bottom = min(x0, x1), min(y0, y1)
    right, top = max(x0, x1), max(y0, y1)
    rects = index.near(left, bottom, right, top)

    # Work along u and across v
    if along_x:
        u0, v0, u1, v1 = x0, y0, x1, y1
        rects = [(r[0], r[1], r[2], r[3]) for r in rects]
    else:
        u0, v0, u1, v1 = y0, x0, y1, x1
        rects = [(r[1], r[0], r[3], r[2]) for r in rects]
    if u0 > u1:
        u0, v0, u1, v1 = u1, v1, u0, v0

    # Sample once between each pair of shape edges
    edges = {u0, u1}
    for r in rects:
        edges.update(edge for edge in (r[0], r[2]) if u0 < edge < u1)
    edges = sorted(edges)
    samples = [(a + b) / 2 for a, b in zip(edges, edges[1:])] or [u0]

    narrowest = None
    for u in samples:
        v = v0 if u1 == u0 else v0 + (v1 - v0) * (u - u0) / (u1 - u0)
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= u <= r[2])
        width = None
        low = high = None
        for start, end in spans + [(math.inf, math.inf)]:
            if high is not None and start <= high:
                high = max(high, end)
                continue
            if high is not None and low <= v <= high:
                width = high - low
                break
            low, high = start, end
        if width is None:
            return None
        narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest


def wire_width(index, x0, y0, x1, y1):
    """Width across a segment: the narrowest shape holding all of it."""
    along_x = abs(x1 - x0) > abs(y1 - y0)
    widths = []
    for number in index.at(x0, y0):
        rect = index.rects[number]
        if rect[0] <= x1 <= rect[2] and rect[1] <= y1 <= rect[3]:
            widths.append(rect[3] - rect[1] if along_x else rect[2] - rect[0])
    if widths:
        return min(widths), "shape"
    return cross_section(index, x0, y0, x1, y1, along_x), "merged metal"


def wire_limit(layer, width_um):
    """Limit in amperes at the check temperature, or None without one."""
    if layer not in WIRE_LIMITS_105C:
        return None
    minimum, narrow, jmax = WIRE_LIMITS_105C[layer]
    if width_um < minimum:
        return None
    return jmax * max(width_um, narrow) * 1e-3 * DERATING


def find_via(index, x0, y0, x1, y1):
    """The vias of one cut layer that a via segment can belong to.

    The solver merges close nodes, so either end of a via segment can sit
    away from its cuts. A via under one end is taken first, and otherwise a
    via whose cuts touch the box spanned by both ends.
    """
    found = {}
    for x, y in ((x0, y0), (x1, y1)):
        for number in index.at(x, y):
            found[number] = index.rects[number][4]
    if not found:
        left, right = min(x0, x1), max(x0, x1)
        bottom, top = min(y0, y1), max(y0, y1)
        for rect in index.near(left, bottom, right, top):
            if rect[0] <= right and left <= rect[2] and rect[1] <= top and bottom <= rect[3]:
                found[id(rect[4])] = rect[4]
    return list(found.values())


def check_net(level, net_name, path, block, tech, lef_limits, report, problems):
    dbu = block.getDbUnitsPerMicron()
    started = time.time()
    if not os.path.isfile(path):
        problems.add("missing", f"{path} does not exist")
        return
    net = block.findNet(net_name)
    if net is None:
        problems.add("missing", f"net {net_name} is not in the layout")
        return
    routing = {layer.getName(): layer for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    metal, vias = collect_shapes(net, problems)
    report.say(f"em: {level} {net_name}: {sum(len(i.rects) for i in metal.values())} metal shapes and "
               f"{sum(len(i.rects) for i in vias.values())} vias read in {time.time() - started:.1f} s")

    worst = {}
    checked = {}
    merged = 0

    def note(layer, ratio, text, count=1):
        checked[layer] = checked.get(layer, 0) + count
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)

    # Read the segments, checking wires at once and adding via currents up
    segments = 0
    with open(path) as csv:
        first = csv.readline().rstrip("\r\n")
        if first != HEADER:
            problems.add("unparsed", f"{path}:1 header is '{first}'")
            return
        for number, line in enumerate(csv, 2):
            where = f"{path}:{number}"
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError(f"{len(fields)} fields")
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1 = (round(float(fields[i]) * dbu) for i in (1, 2, 4, 5))
                current = float(fields[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError(f"current {fields[6]}")
            except ValueError as error:
                problems.add("unparsed", f"{where} '{line.strip()}' ({error})")
                continue
            segments += 1
            if layer0 not in routing or layer1 not in routing:
                problems.add("no limit", f"{where} {layer0} to {layer1} is not between routing layers")
                continue

            # Wire on one layer
            if layer0 == layer1:
                width = None
                if layer0 in metal:
                    width, basis = wire_width(metal[layer0], x0, y0, x1, y1)
                if width is None:
                    problems.add("no shape", f"{where} {layer0} {place(x0, y0, dbu)} to "
                                             f"{place(x1, y1, dbu)} is off the {net_name} metal")
                    continue
                merged += basis == "merged metal"
                limit = wire_limit(layer0, width / dbu)
                if limit is None:
                    problems.add("no limit", f"{where} {layer0} {width / dbu:.3f} um wide")
                    continue
                ratio = current / limit
                text = (f"{place(x0, y0, dbu)} to {place(x1, y1, dbu)}, {current * 1e6:.3g} uA "
                        f"on {width / dbu:.3f} um ({basis}), limit {limit * 1e6:.4g} uA")
                note(layer0, ratio, text)
                if ratio > 1.0:
                    problems.add("over limit", f"{where} {net_name} {layer0} {text}, ratio {ratio:.3f}")
                continue

            # Walk a via stack one cut layer at a time
            lower, upper = sorted((routing[layer0], routing[layer1]), key=lambda l: l.getRoutingLevel())
            layer = lower
            while layer.getName() != upper.getName():
                cut = layer.getUpperLayer()
                layer = cut.getUpperLayer()
                found = find_via(vias[cut.getName()], x0, y0, x1, y1) if cut.getName() in vias else []
                if len(found) != 1:
                    problems.add("no shape" if not found else "ambiguous",
                                 f"{where} {len(found)} {cut.getName()} vias of {net_name} "
                                 f"at {place(x0, y0, dbu)} or {place(x1, y1, dbu)}")
                    continue
                found[0]["current"] += current
                found[0]["segments"] += 1
    if segments == 0:
        problems.add("unparsed", f"{path} holds no segments")

    # Check each via on the sum of its segments
    carrying = {}
    for cut_name, index in vias.items():
        for x0, y0, x1, y1, via in index.rects:
            if via["segments"] == 0:
                continue
            carrying[cut_name] = carrying.get(cut_name, 0) + 1
            if cut_name not in VIA_LIMITS_105C:
                problems.add("no limit", f"{cut_name} via {via['name']}")
                continue
            size, per_cut = VIA_LIMITS_105C[cut_name]
            if via["sizes"] != {(round(size * dbu), round(size * dbu))}:
                problems.add("no limit", f"{cut_name} via {via['name']} has cuts of "
                                         f"{sorted(via['sizes'])} dbu, not {size} um")
                continue
            limit = via["cuts"] * per_cut * 1e-3 * DERATING
            ratio = via["current"] / limit
            area_ratio = ratio * per_cut / (lef_limits.get(cut_name, math.nan) * size * size)
            text = (f"{via['name']} at {place(via['x'], via['y'], dbu)}, {via['current'] * 1e6:.3g} uA "
                    f"in {via['cuts']} cuts, limit {limit * 1e6:.4g} uA (LEF per-area reading {area_ratio:.2f})")
            note(cut_name, ratio, text, via["segments"])
            if ratio > 1.0:
                problems.add("over limit", f"{net_name} {cut_name} {text}, ratio {ratio:.3f}")

    # Summarize per layer
    order = {layer.getName(): number for number, layer in enumerate(tech.getLayers())}
    for layer in sorted(worst, key=lambda name: order.get(name, len(order))):
        ratio, text = worst[layer]
        count = f"{checked[layer]:6d} segments"
        if layer in vias:
            count += f" on {carrying[layer]} of {len(vias[layer].rects)} vias"
        report.say(f"em: {level} {net_name} {layer:9s} {count}, worst ratio {ratio:.4f}: {text}")
    report.say(f"em: {level} {net_name}: {segments} segments, {merged} wires measured on merged "
               f"metal, {time.time() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="DC electromigration check of the supply nets")
    parser.add_argument("level", choices=("fmc_group", "fmc_top"))
    parser.add_argument("--ir", help="folder of NET.current.csv (build/signoff/LEVEL/ir)")
    parser.add_argument("--odb", help="routed layout (build/signoff/LEVEL/layout/final.odb)")
    parser.add_argument("--lef", help="technology LEF of the kit")
    parser.add_argument("--report", help="report file (build/reports/em/LEVEL/em_check.rpt)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    level = args.level
    ir = args.ir or f"build/signoff/{level}/ir"
    odb_path = args.odb or f"build/signoff/{level}/layout/final.odb"
    lef = args.lef or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                   "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    report = Report(args.report or f"build/reports/em/{level}/em_check.rpt")
    problems = Problems()
    started = time.time()
    report.say(f"em: {level}: limits at {TABLE_CELSIUS:.0f} C times {DERATING:.4f} for {CHECK_CELSIUS:.0f} C")

    # Compare the table with the kit's LEF
    lef_limits = {}
    if not os.path.isfile(lef):
        problems.add("missing", f"technology LEF {lef} does not exist")
    else:
        lef_limits = read_lef_limits(lef)
        table = {layer: row[2] for layer, row in WIRE_LIMITS_105C.items()}
        table.update({layer: row[1] for layer, row in VIA_LIMITS_105C.items()})
        agreeing = 0
        for layer, value in table.items():
            if lef_limits.get(layer) == value:
                agreeing += 1
            else:
                problems.add("kit", f"{layer} is {value} in the table, {lef_limits.get(layer)} in {lef}")
        report.say(f"em: {level}: {agreeing} of {len(table)} layers agree with DCCURRENTDENSITY in {lef}")

    # Check every net
    if not os.path.isfile(odb_path):
        problems.add("missing", f"layout {odb_path} does not exist")
    else:
        import odb
        database = odb.dbDatabase.create()
        odb.read_db(database, odb_path)
        block = database.getChip().getBlock()
        report.say(f"em: {level}: read {odb_path} in {time.time() - started:.1f} s")
        for net_name in args.nets:
            check_net(level, net_name, os.path.join(ir, f"{net_name}.current.csv"), block,
                      database.getTech(), lef_limits, report, problems)

    # Give the verdict
    for example in problems.examples:
        report.say(f"em: {level}: {example}")
    seconds = time.time() - started
    if problems.counts:
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(problems.counts.items()))
        report.say(f"EM CHECK FAIL ({level}): {summary}, {seconds:.0f} s")
    else:
        report.say(f"EM CHECK PASS ({level}): {seconds:.0f} s")
    report.write()
    return 1 if problems.counts else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"EM CHECK FAIL: {type(error).__name__}: {error}", flush=True)
        raise
    sys.exit(status)
