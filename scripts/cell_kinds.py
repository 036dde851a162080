#!/usr/bin/env python3
# Cell kinds by stage

import argparse
import collections
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
STAGES = ("synthesis", "placed", "final")
LEVELS = {
    "fmc_group": ("build/fmc_group/results/1_synth.v", "build/fmc_group/results/3_place.odb",
                  "build/fmc_group/final.odb"),
    "fmc_top": ("build/fmc_top/results/1_synth.v", "build/fmc_top/results/3_place.odb",
                "build/fmc_top/final.odb"),
}
KINDS = (
    "logic",
    "flops, plain",
    "flops, scan",
    "clock gates and muxes",
    "clock tree",
    "synthesis buffers",
    "repair buffers",
    "hold buffers",
    "tie cells",
    "antenna diodes",
    "tap, fill and decap",
    "macros",
    "other",
)
PHYSICAL_ONLY = ("antenna diodes", "tap, fill and decap")
BUFFER_KINDS = ("clock tree", "repair buffers", "hold buffers", "synthesis buffers")

# Names that the flow gives to the cells it adds
# The resizer names its buffers by the step that made them (place, fanout,
# wire, input, output and so on). The project's own stages add band_bridge,
# sram_input, channel_driver and fifo_input buffers and the chain_delay cells
# on the chain ports, which stand in for shift-mode hold repair.
HOLD_PREFIXES = ("hold", "chain_delay")
REPAIR_PREFIXES = ("place", "fanout", "wire", "max_cap", "max_length", "load_slew", "split", "rebuffer",
                   "input", "output", "band_bridge", "sram_input", "channel_driver", "fifo_input")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate|dly)")
PREFIX = re.compile(r"^(.*?)_?\d")


class Failure(Exception):
    pass


class Design:
    def __init__(self, source):
        self.source = source
        self.masters = {}
        self.ports = {}
        self.port_places = {}
        self.instances = {}
        self.nets = collections.defaultdict(lambda: {"drivers": [], "loads": []})

    def connect(self):
        for name, (direction, net) in self.ports.items():
            if net:
                self.nets[net]["drivers" if direction == "INPUT" else "loads"].append(("port", name))
        for name, instance in self.instances.items():
            pins = self.masters[instance["master"]]["pins"]
            for pin, net in instance["pins"].items():
                if pin not in pins:
                    raise Failure(f"{self.source}: {name} has pin {pin}, which {instance['master']} lacks")
                direction = pins[pin][0]
                self.nets[net]["drivers" if direction == "OUTPUT" else "loads"].append((name, pin))


def is_buffer(design, name):
    return bool(BUFFER_MASTER.match(design.instances[name]["master"]))


def input_net(design, name):
    for pin, net in design.instances[name]["pins"].items():
        if design.masters[design.instances[name]["master"]]["pins"][pin][0] == "INPUT":
            return net
    return None


def output_net(design, name):
    for pin, net in design.instances[name]["pins"].items():
        if design.masters[design.instances[name]["master"]]["pins"][pin][0] == "OUTPUT":
            return net
    return None


def prefix_of(name):
    found = PREFIX.match(name)
    return found.group(1) if found and found.group(1) else name


def scope_of(name):
    if "." not in name:
        return "(top scope)"
    return name.split(".")[0].replace("\\", "")


def run(command, log, timeout, settings):
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    env=dict(os.environ, **settings))
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{' '.join(command)} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{' '.join(command)} ended with code {result.returncode}, see {log}")
    return time.time() - started


def read_dump(database, scratch, timeout):
    if not os.path.isfile(os.path.join(ROOT, database)):
        raise Failure(f"database {database} is missing")
    tag = database.replace("/", "_").replace(".odb", "")
    dump = os.path.join(scratch, tag + ".dump")
    log = os.path.join(scratch, tag + ".log")
    if os.path.exists(dump):
        os.remove(dump)
    command = ["openroad", "-exit", "-no_init", "-threads", "4", "scripts/cell_kinds.tcl"]
    seconds = run(command, log, timeout, {"KINDS_DB": database, "KINDS_DUMP": dump})
    print(f"  dumped {database} in {seconds:.0f} s")

    # Parse every line of the dump
    design = Design(database)
    instance = None
    closed = None
    with open(dump) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            if tag == "M" and len(fields) == 5:
                design.masters[fields[1]] = {"type": fields[2], "pins": {}}
            elif tag == "T" and len(fields) == 5:
                design.masters[fields[1]]["pins"][fields[2]] = (fields[3], fields[4])
            elif tag == "B" and len(fields) == 6:
                design.ports[fields[1]] = (fields[2], fields[3])
                design.port_places[fields[1]] = (int(fields[4]), int(fields[5]))
            elif tag == "I" and len(fields) == 6:
                instance = {"master": fields[2], "x": int(fields[4]), "y": int(fields[5]), "pins": {}}
                design.instances[fields[1]] = instance
            elif tag == "P" and len(fields) == 4 and instance is not None:
                instance["pins"][fields[1]] = fields[2]
            elif tag == "E" and len(fields) == 3:
                closed = (int(fields[1]), int(fields[2]))
            else:
                raise Failure(f"{dump} line {number} not understood: {line.strip()[:80]}")
    if closed is None:
        raise Failure(f"{dump} has no closing line, so the dump is incomplete")
    if closed != (len(design.instances), len(design.ports)):
        raise Failure(f"{dump} holds {len(design.instances)} instances and {len(design.ports)} ports, "
                      f"but the database has {closed[0]} and {closed[1]}")
    design.connect()
    return design


# Verilog netlist tokens
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\[\d+(?::\d+)?\])|([{},]))")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")


def expand(expression, widths, where):
    bits = []
    position = 0
    last_name = None
    while position < len(expression.rstrip()):
        token = TOKEN.match(expression, position)
        if not token:
            raise Failure(f"{where}: cannot read '{expression[position:position + 40]}'")
        position = token.end()
        escaped, simple, constant, select, _ = token.groups()
        if escaped or simple:
            last_name = (escaped or simple).lstrip("\\")
            bits.append(last_name)
        elif constant:
            width = int(constant.split("'")[0])
            bits.extend([None] * width)
            last_name = None
        elif select:
            if last_name is None:
                raise Failure(f"{where}: a bit select follows no name")
            bits.pop()
            numbers = [int(value) for value in select[1:-1].split(":")]
            if len(numbers) == 1:
                bits.append(f"{last_name}[{numbers[0]}]")
            else:
                step = -1 if numbers[0] >= numbers[1] else 1
                bits.extend(f"{last_name}[{index}]" for index in range(numbers[0], numbers[1] + step, step))
            last_name = None
        else:
            last_name = None

    # Widen whole buses to their bits
    wide = []
    for bit in bits:
        if bit is not None and bit in widths:
            high, low = widths[bit]
            step = -1 if high >= low else 1
            wide.extend(f"{bit}[{index}]" for index in range(high, low + step, step))
        else:
            wide.append(bit)
    return wide


def read_netlist(path, library):
    if not os.path.isfile(os.path.join(ROOT, path)):
        raise Failure(f"netlist {path} is missing")
    design = Design(path)
    design.masters = library
    widths = {}
    modules = 0
    instance = None
    in_header = False
    with open(os.path.join(ROOT, path)) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path} line {number}"
            text = line.strip()
            if in_header:
                in_header = not text.endswith(");")
                continue
            if not text or (text.startswith("/*") and text.endswith("*/")) or \
                    (text.startswith("(*") and text.endswith("*)")):
                continue
            if text.startswith("module "):
                modules += 1
                if modules > 1:
                    raise Failure(f"{where}: a second module, but a flat netlist is expected")
                in_header = not text.endswith(");")
                continue
            if text == "endmodule":
                continue
            if instance is not None:
                connection = CONNECTION.match(line)
                if connection:
                    pin, expression = connection.groups()
                    pins = [name for name in library[instance["master"]]["pins"]
                            if name == pin or name.startswith(pin + "[")]
                    if not pins:
                        raise Failure(f"{where}: {instance['master']} has no pin {pin}")
                    bits = expand(expression, widths, where)
                    if pins == [pin]:
                        if len(bits) != 1:
                            raise Failure(f"{where}: {len(bits)} bits on the one-bit pin {pin}")
                        named = [(pin, bits[0])]
                    else:
                        indices = sorted((int(name[len(pin) + 1:-1]) for name in pins), reverse=True)
                        if len(bits) != len(indices):
                            raise Failure(f"{where}: {len(bits)} bits on the {len(indices)}-bit pin {pin}")
                        named = [(f"{pin}[{index}]", bit) for index, bit in zip(indices, bits)]
                    for pin_name, bit in named:
                        if bit is not None:
                            instance["pins"][pin_name] = bit
                    continue
                if text == ");":
                    instance = None
                    continue
                raise Failure(f"{where}: not understood inside an instance: {text[:80]}")
            declaration = DECLARATION.match(line)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = name.lstrip("\\")
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    direction = kind.upper()
                    bits = [name] if high is None else expand(name, widths, where)
                    for bit in bits:
                        design.ports[bit] = (direction, bit)
                continue
            start = INSTANCE.match(line)
            if start:
                master, name = start.groups()
                if master not in library:
                    raise Failure(f"{where}: master {master} is in no library of the placed database")
                instance = {"master": master, "x": 0, "y": 0, "pins": {}}
                design.instances[name.lstrip("\\")] = instance
                continue
            raise Failure(f"{where}: not understood: {text[:80]}")
    if modules != 1 or instance is not None or in_header:
        raise Failure(f"{path}: the module is incomplete")
    design.connect()
    return design


def clock_network(design):
    """Cells on the clock paths, and the clock ports behind each clock net."""
    cells = {}
    roots = {}

    # Start at every clock pin of a sequential cell or macro
    # The partition abstract marks scan_clk as a signal, so a macro pin
    # counts by its name as well.
    starts = []
    for name, instance in design.instances.items():
        master = design.masters[instance["master"]]
        for pin, net in instance["pins"].items():
            direction, signal = master["pins"][pin]
            if direction == "INPUT" and (signal == "CLOCK" or (master["type"] == "BLOCK" and "clk" in pin.lower())):
                starts.append(net)

    def walk(net, path):
        if net in roots:
            return roots[net]
        if net in path:
            return set()
        path.add(net)
        found = set()
        for driver, pin in design.nets[net]["drivers"]:
            if driver == "port":
                found.add(pin)
                continue
            instance = design.instances[driver]
            master = instance["master"]
            pins = instance["pins"]
            if is_buffer(design, driver):
                cells[driver] = ("clock tree", net)
                found |= walk(input_net(design, driver), path)
            elif pin == "GCLK":
                cells[driver] = ("clock gates and muxes", net)
                found |= walk(pins["CLK"], path)
            elif master.startswith("sg13g2_mux"):
                cells[driver] = ("clock gates and muxes", net)
                for data in ("A0", "A1"):
                    if data in pins:
                        found |= walk(pins[data], path)
        roots[net] = found
        return found

    for net in starts:
        walk(net, set())

    # Keep the cells that a clock port reaches
    # A tied SRAM clock pin or a generated clock reaches no port, so the
    # cells in front of it keep their own kind.
    kept = {name: kind for name, (kind, net) in cells.items() if roots.get(net)}

    # Take in buffers hanging off a clock net, such as dummy loads
    for name in design.instances:
        if name not in kept and is_buffer(design, name) and roots.get(input_net(design, name)):
            kept[name] = "clock tree"
    return kept, roots


def classify(design, synthesized):
    clock_cells, roots = clock_network(design)
    kinds = {}
    for name, instance in design.instances.items():
        master_name = instance["master"]
        master = design.masters[master_name]
        pin_signals = [signal for _, signal in master["pins"].values()]
        if master["type"] == "BLOCK":
            kind = "macros"
        elif master["type"] in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master["type"].startswith("ENDCAP") \
                or re.search(r"fill|decap|tap", master_name):
            kind = "tap, fill and decap"
        elif master["type"] == "CORE_ANTENNACELL" or "antenna" in master_name:
            kind = "antenna diodes"
        elif master["type"] in ("CORE_TIEHIGH", "CORE_TIELOW") or re.search(r"_tie(hi|lo)", master_name):
            kind = "tie cells"
        elif "GCLK" in master["pins"]:
            kind = "clock gates and muxes"
        elif "CLOCK" in pin_signals:
            kind = "flops, scan" if "SCD" in master["pins"] or "SCE" in master["pins"] else "flops, plain"
        elif name in clock_cells:
            kind = clock_cells[name]
        elif name in synthesized:
            kind = "synthesis buffers" if master_name.startswith("sg13g2_buf") else "logic"
        else:
            prefix = prefix_of(name)
            if prefix in HOLD_PREFIXES:
                kind = "hold buffers"
            elif prefix in REPAIR_PREFIXES:
                kind = "repair buffers"
            else:
                kind = "other"
        kinds[name] = kind
    return kinds, roots


def end_pins(design, kinds, net, seen=None):
    """Pins at the far end of a net, looking through added buffers."""
    seen = seen if seen is not None else set()
    ends = []
    for load, pin in design.nets[net]["loads"]:
        if load != "port" and kinds[load] in BUFFER_KINDS and kinds[load] != "clock tree" and load not in seen:
            seen.add(load)
            output = output_net(design, load)
            if output:
                ends.extend(end_pins(design, kinds, output, seen))
        else:
            ends.append((load, pin))
    return ends


def source_of(design, kinds, net):
    """Driver at the near end of a net, looking back through added buffers."""
    for _ in range(1000):
        drivers = design.nets[net]["drivers"]
        if len(drivers) != 1:
            return ("none", "")
        driver, pin = drivers[0]
        if driver != "port" and kinds[driver] in BUFFER_KINDS and kinds[driver] != "clock tree":
            net = input_net(design, driver)
            continue
        return drivers[0]
    raise Failure(f"{design.source}: a buffer loop at net {net}")


def pin_kind(design, kinds, end):
    name, pin = end
    if name == "port":
        return "output port"
    kind = kinds[name]
    bare = re.sub(r"\[\d+\]$", "", pin)
    if kind == "macros":
        return f"macro {bare}"
    if kind.startswith("flops"):
        return {"SCD": "flop SCD", "D": "flop D", "RESET_B": "flop RESET_B", "SCE": "flop SCE"}.get(pin, f"flop {pin}")
    if kind == "clock gates and muxes":
        return f"clock cell {pin}"
    return "logic"


def clock_domain(design, roots, name):
    instance = design.instances[name]
    clock = instance["pins"].get("CLK") or instance["pins"].get("GATE")
    ports = sorted(root for root in roots.get(clock, ()) if root != "scan_clk")
    return "+".join(ports) or "none"


def cone(design, kinds, net, forward, limit=20000):
    """Sequential pins, macro pins and ports reached through logic from a net."""
    found = set()
    seen = {net}
    queue = [net]
    while queue:
        if len(seen) > limit:
            return None
        current = queue.pop()
        for name, pin in design.nets[current]["loads" if forward else "drivers"]:
            if name == "port" or kinds[name] in ("macros", "flops, plain", "flops, scan", "clock gates and muxes"):
                found.add((name, pin))
                continue
            instance = design.instances[name]
            pins = design.masters[instance["master"]]["pins"]
            for other, other_net in instance["pins"].items():
                if pins[other][0] == ("OUTPUT" if forward else "INPUT") and other_net not in seen:
                    seen.add(other_net)
                    queue.append(other_net)
    return found


def point_label(design, kinds, roots, point, forward):
    name, pin = point
    if name == "port":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    kind = kinds[name]
    if kind.startswith("flops"):
        where = f"flop {pin}" if forward else "flop"
        return f"{where} {clock_domain(design, roots, name)}"
    if kind == "macros":
        return "macro " + re.sub(r"\[\d+\]$", "", pin) if forward else "macro output"
    return f"{kind} {pin}"


def hold_report(design, kinds, roots):
    """Hold buffers grouped by the start and end points of the paths they sit on."""
    by_path = collections.Counter()
    by_group = collections.Counter()
    for name, kind in kinds.items():
        if kind != "hold buffers":
            continue
        labels = []
        classes = []
        for forward, net in ((False, input_net(design, name)), (True, output_net(design, name))):
            points = cone(design, kinds, net, forward)
            found = {point_label(design, kinds, roots, point, forward) for point in points or ()}
            classes.append(found)
            if points is None:
                labels.append("wide cone")
            else:
                labels.append(" / ".join(sorted(found)[:3]) + (" / more" if len(found) > 3 else "") or "none")
        ends = cone(design, kinds, output_net(design, name), True) or set()
        scopes = sorted({scope_of(end[0]) for end in ends if end[0] != "port"})
        scope = scopes[0] if len(scopes) == 1 else ("several" if scopes else "none")
        by_path[(labels[0], labels[1], scope)] += 1

        # Sort the path into one group
        starts, finishes = classes
        if any(finish.startswith("macro ") for finish in finishes):
            group = "paths into macro inputs"
        elif finishes and all(finish.startswith(("flop SCD", "port scan_out")) for finish in finishes):
            group = "scan shift paths"
        elif any(start.startswith("port ") for start in starts):
            group = "paths from input ports"
        elif finishes and all("lane_clk" in point for point in starts | finishes):
            group = "lane clock paths"
        else:
            group = "other paths"
        by_group[group] += 1
    return by_path, by_group


def scan_hops(design, kinds):
    """Chain hops from a flop to the next SCD, by clock leaf and by the cells between."""
    hops = collections.Counter()
    for name, kind in kinds.items():
        if kind != "flops, scan" or "SCD" not in design.instances[name]["pins"]:
            continue
        net = design.instances[name]["pins"]["SCD"]
        between = []
        while True:
            drivers = design.nets[net]["drivers"]
            if len(drivers) != 1 or drivers[0][0] == "port" or kinds[drivers[0][0]] not in BUFFER_KINDS:
                break
            between.append(kinds[drivers[0][0]])
            net = input_net(design, drivers[0][0])
        if len(drivers) != 1 or drivers[0][0] == "port" or not kinds[drivers[0][0]].startswith("flops"):
            continue
        source = drivers[0][0]
        same_leaf = design.instances[source]["pins"].get("CLK") == design.instances[name]["pins"].get("CLK")
        if "hold buffers" in between:
            cells = "hold"
        elif between:
            cells = "repair"
        else:
            cells = "none"
        hops[("same leaf" if same_leaf else "other leaf", cells)] += 1
    return hops


def repair_report(design, kinds, limit):
    """Repair buffers grouped by the net that they split up."""
    groups = collections.defaultdict(lambda: {"buffers": collections.Counter(), "ends": None})
    for name, kind in kinds.items():
        if kind != "repair buffers":
            continue
        source = source_of(design, kinds, input_net(design, name))
        groups[source]["buffers"][prefix_of(name)] += 1
    rows = []
    for (source, pin), group in groups.items():
        if source == "port":
            net = design.ports[pin][1]
            label = f"port {pin}"
        elif source == "none":
            rows.append(("undriven", sum(group["buffers"].values()), 0, "", 0.0, group["buffers"]))
            continue
        else:
            net = design.instances[source]["pins"][pin]
            label = f"{source.replace(chr(92), '')}/{pin}"
        ends = end_pins(design, kinds, net)
        end_kinds = collections.Counter(pin_kind(design, kinds, end) for end in ends)
        places = [(design.instances[name]["x"], design.instances[name]["y"]) if name != "port"
                  else design.port_places.get(port) for name, port in ends + [(source, pin)]]
        places = [place for place in places if place]
        span = 0.0
        if places:
            xs = [place[0] for place in places]
            ys = [place[1] for place in places]
            span = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
        main = ", ".join(f"{count:,} {kind}" for kind, count in end_kinds.most_common(2))
        rows.append((label, sum(group["buffers"].values()), len(ends), main, span, group["buffers"]))
    rows.sort(key=lambda row: -row[1])

    # Sum the trees by how many pins they drive
    # With at most 8 loads on each driver, n end pins and b buffers need
    # n + b <= 8 (b + 1), so b is at least (n - 8) / 7.
    classes = collections.defaultdict(lambda: {"nets": 0, "buffers": 0, "fewest": 0, "spreads": []})
    for label, count, ends, _, span, _ in rows:
        if label.startswith("port "):
            group = "nets from input ports"
        elif ends > 8:
            group = "nets with more than 8 end pins"
        else:
            group = "nets with 8 or fewer end pins"
        fewest = max(0, -(-(ends - 8) // 7))
        classes[group]["nets"] += 1
        classes[group]["buffers"] += count
        classes[group]["fewest"] += fewest
        classes[group]["spreads"].append(span)
    return rows[:limit], classes


def tie_report(design, kinds):
    ends = collections.defaultdict(lambda: [0, set()])
    for name, kind in kinds.items():
        if kind == "tie cells":
            for end in end_pins(design, kinds, output_net(design, name)):
                label = pin_kind(design, kinds, end)
                group = label.split(" ")[0] if label.startswith("macro") else label
                entry = ends[(design.instances[name]["master"], group)]
                entry[0] += 1
                pin = re.sub(r"^[AB]_", "", re.sub(r"\[\d+\]$", "", end[1]))
                entry[1].add("BIST_*" if pin.startswith("BIST_") else pin)
    return ends


def table(header, rows):
    shown = [[f"{cell:,}" if isinstance(cell, int) else str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in shown) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for cell, width in zip(row, widths):
            text = f"{cell:,}" if isinstance(cell, int) else str(cell)
            cells.append(text.rjust(width) if re.match(r"^[+-]?[\d,.]+$", text) else text.ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def level_report(level, paths, scratch, timeout, limit):
    print(f"{level}: reading the placed database for its libraries")
    placed = read_dump(paths[1], scratch, timeout)
    print(f"{level}: reading {paths[0]}")
    synthesized = read_netlist(paths[0], placed.masters)
    print(f"  {len(synthesized.instances):,} instances in the synthesized netlist")
    final = read_dump(paths[2], scratch, timeout)
    names = set(synthesized.instances)
    designs = dict(zip(STAGES, (synthesized, placed, final)))
    counts = {}
    prefixes = {}
    results = {}
    for stage, design in designs.items():
        kinds, roots = classify(design, names)
        results[stage] = (design, kinds, roots)
        counts[stage] = collections.Counter(kinds.values())
        prefixes[stage] = collections.Counter((kind, prefix_of(name)) for name, kind in kinds.items()
                                              if kind in BUFFER_KINDS + ("other",) and name not in names)
        if sum(counts[stage].values()) != len(design.instances):
            raise Failure(f"{level} {stage}: {sum(counts[stage].values())} classified of {len(design.instances)}")
        print(f"  {stage}: {len(design.instances):,} instances, {counts[stage]['other']} other")

    # Count the kinds
    out = [level, "-" * len(level), ""]
    out.append(f"Read: ``{paths[0]}``, ``{paths[1]}`` and ``{paths[2]}``.")
    out.append("")
    rows = [[kind] + [counts[stage][kind] for stage in STAGES] for kind in KINDS]
    rows.append(["total"] + [sum(counts[stage].values()) for stage in STAGES])
    rows.append(["without physical-only cells"] +
                [sum(counts[stage].values()) - sum(counts[stage][kind] for kind in PHYSICAL_ONLY) for stage in STAGES])
    rows.append(["standard cells without fill"] +
                [sum(counts[stage].values()) - counts[stage]["tap, fill and decap"] - counts[stage]["macros"]
                 for stage in STAGES])
    rows = [row + [f"{row[3] - row[1]:+,}"] for row in rows]
    out.append(table(["Kind"] + list(STAGES) + ["final less synthesis"], rows))
    out.append("")
    for stage in STAGES:
        others = sorted(name for name, kind in results[stage][1].items() if kind == "other")
        if others:
            out.append(f"Other cells at {stage}: {len(others)}, for example "
                       + ", ".join(f"``{name}``" for name in others[:5]) + ".")
            out.append("")

    # List the added cells by name
    out.append("Added buffers by name prefix:")
    out.append("")
    keys = sorted({key for stage in STAGES for key in prefixes[stage]}, key=lambda key: (KINDS.index(key[0]), key[1]))
    out.append(table(["Kind", "Prefix"] + list(STAGES),
                     [[kind, prefix] + [prefixes[stage][(kind, prefix)] for stage in STAGES]
                      for kind, prefix in keys]))
    out.append("")

    design, kinds, roots = results["final"]
    by_path, by_group = hold_report(design, kinds, roots)
    if by_path:
        out.append("Hold buffers of the final database by the start and end points of their paths:")
        out.append("")
        out.append(table(["Paths", "Buffers"], [[group, count] for group, count in by_group.most_common()]))
        out.append("")
        out.append(table(["Start points", "End points", "Scope of the ends", "Buffers"],
                         [[start, end, scope, count] for (start, end, scope), count in by_path.most_common(limit)]))
        out.append("")
        rest = sum(by_path.values()) - sum(count for _, count in by_path.most_common(limit))
        if rest:
            out.append(f"Further groups hold {rest} buffers.")
            out.append("")
    hops = scan_hops(design, kinds)
    if hops:
        out.append("Scan chain hops from flop Q to the next SCD, by clock leaf net and the cells between:")
        out.append("")
        out.append(table(["Clock leaves", "Direct", "Repair buffers", "Hold buffers"],
                         [[leaf] + [hops[(leaf, cells)] for cells in ("none", "repair", "hold")]
                          for leaf in ("same leaf", "other leaf")]))
        out.append("")

    rows, classes = repair_report(design, kinds, limit)
    out.append("Repair buffers of the final database by the net they split, with the fewest buffers that")
    out.append("fanout 8 needs and the median spread of the driver and end pins:")
    out.append("")
    out.append(table(["Nets", "Nets found", "Buffers", "Fanout 8 needs", "Median spread (um)"],
                     [[group, entry["nets"], entry["buffers"], entry["fewest"],
                       f"{sorted(entry['spreads'])[len(entry['spreads']) // 2]:.0f}"]
                      for group, entry in sorted(classes.items())]))
    out.append("")
    out.append(table(["Driver", "Buffers", "End pins", "Main end pins", "Spread (um)"],
                     [[label, count, ends, main, f"{span:.0f}"] for label, count, ends, main, span, _ in rows]))
    out.append("")

    ties = tie_report(design, kinds)
    out.append("Tie cells of the final database by the pins they hold:")
    out.append("")
    out.append(table(["Cell", "Pins held", "Count", "Pin names"],
                     [[master, group, count, ", ".join(sorted(names))]
                      for (master, group), (count, names) in sorted(ties.items(), key=lambda item: -item[1][0])]))
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Count cells by kind from synthesis to the final database")
    parser.add_argument("--level", nargs=4, action="append", metavar=("NAME", "NETLIST", "PLACED", "FINAL"),
                        help="a level and its three inputs, relative to the project root")
    parser.add_argument("--scratch", default="build/cells")
    parser.add_argument("--rst", help="write the tables to this file")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each database dump")
    parser.add_argument("--rows", type=int, default=8, help="rows in each location table")
    arguments = parser.parse_args()

    levels = {entry[0]: tuple(entry[1:]) for entry in arguments.level} if arguments.level else LEVELS
    scratch = os.path.join(ROOT, arguments.scratch)
    os.makedirs(scratch, exist_ok=True)
    sections = []
    try:
        for level, paths in levels.items():
            sections.append(level_report(level, paths, scratch, arguments.timeout, arguments.rows))
    except Failure as failure:
        print(f"CELL KINDS FAIL: {failure}")
        return 1

    title = "Cells by kind"
    head = [title, "=" * len(title), "",
            "This file is generated by ``scripts/cell_kinds.py`` from each level's synthesized netlist and its",
            "placed and final databases, named under each level. You can write it again with",
            "``$PYTHON_EXE scripts/cell_kinds.py --rst runs/cells.rst``.",
            "",
            "Kinds come from the masters, the instance names and the clock paths traced back from every clock",
            "pin. A cell that the flow added takes its kind from the name the flow gave it, and a cell that fits",
            "no rule is counted as other. Physical-only cells are the antenna diodes and the fill. The synthesis",
            "buffers are those of the mapped netlist, which the floorplan stage removes.",
            ""]
    report = "\n".join(head + sections)
    print()
    print(report)
    if arguments.rst:
        with open(os.path.join(ROOT, arguments.rst), "w") as handle:
            handle.write(report)
        print(f"wrote {arguments.rst}")
    print("CELL KINDS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
