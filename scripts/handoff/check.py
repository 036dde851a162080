# Hand-off views check

import fnmatch
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

# Folder and module of every level
# Release 1.1's block keeps the module name, and its sign-off configuration
# and patch are its own.
LEVELS = {"fmc_group": "fmc_group", "fmc_top": "fmc_top", "fmc_top_eco1": "fmc_top"}
CONFIGS = {"fmc_group": "fmc_group", "fmc_top": "fmc_top", "fmc_top_eco1": "fmc_top_eco1"}
ECO = {"fmc_top_eco1": {"patch": "eco/eco1.patch", "release": "fmc_top",
                        "registers": ("u_regfile.staged_keep_all", "u_regfile.keep_all")}}
PARTITION = "fmc_group"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
FORBIDDEN = ("source", "$env", "/var/", "/work/", "/opt/", "/tmp")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PHYSICAL_ONLY = re.compile(r"^\s*(sg13g2_(?:fill|decap|antenna|tap)\w*)\s+\S+\s*\(", re.M)
EDGE_TOLERANCE = 0.001

# Warnings of the fresh read that name no missing object
# The timer drops an exception endpoint that is no timing endpoint. The
# project's shift constraints end an exception at every */D pin, which
# takes in the D inputs of a few logic gates too.
IGNORED_WARNINGS = {"STA-1551": "exception pins that are no endpoint, ignored by the timer"}

os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
os.environ.setdefault("PDK_ROOT", "/opt/pdk")
os.environ.setdefault("PLATFORM_DIR", os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2")

passed = 0
failed = 0


def verdict(item, problems, detail):
    global passed, failed
    if problems:
        failed += 1
        for problem in problems[:10]:
            print(f"FAIL  {item}: {problem}")
        if len(problems) > 10:
            print(f"FAIL  {item}: {len(problems) - 10} more")
    else:
        passed += 1
        print(f"PASS  {item}: {detail}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Name of a level's item: the file's stem, after the folder where the two differ
def label(level, stem=None):
    stem = stem or LEVELS[level]
    return stem if LEVELS[level] == level else f"{level}/{stem}"


def expected_views(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.phys.v"]
    names += [f"{design}_{corner}.lib" for corner in CORNERS]
    names += [f"{design}.{mode}.sdc" for mode in MODES]
    names += [f"{design}_{corner}.spef" for corner in CORNERS.values()]
    return names


# Manifest and presence
def check_files(folder):
    manifest = folder / "MANIFEST.txt"
    if not manifest.is_file() or not manifest.stat().st_size:
        verdict("manifest", [f"{manifest} missing or empty"], "")
        return {}
    listed = {}
    commits = 0
    runs = {}
    for line in manifest.read_text().splitlines():
        words = line.split()
        commits += words[:1] == ["commit"]
        if words[:1] == ["run"]:
            view = re.search(r" views (\S+)/$", line)
            digest = re.search(r" report.json sha256 ([0-9a-f]{64}) ", line)
            if view and digest:
                runs[view.group(1)] = (words[1], digest.group(1))
        match = re.match(r"([0-9a-f]{64}) (\d+) (\S+) ", line)
        if match:
            listed[match.group(3)] = (match.group(1), int(match.group(2)))
    problems = [] if commits else ["no 'commit' line"]
    problems += [f"no 'run' line for {level}/" for level in LEVELS if level not in runs]
    for name, (digest, size) in listed.items():
        path = folder / name
        if not path.is_file():
            problems.append(f"{name} is listed but missing")
        elif path.stat().st_size != size or sha256(path) != digest:
            problems.append(f"{name} does not match its sha256 in the manifest")
    verdict("manifest", problems, f"{len(listed)} files match their sha256")

    for level, design in LEVELS.items():
        problems = []
        for name in expected_views(design):
            path = folder / level / name
            if not path.is_file():
                problems.append(f"{level}/{name} missing")
            elif not path.stat().st_size:
                problems.append(f"{level}/{name} empty")
            elif f"{level}/{name}" not in listed:
                problems.append(f"{level}/{name} not in the manifest")
        if (folder / level).is_dir():
            for path in sorted((folder / level).iterdir()):
                if path.name not in expected_views(design):
                    problems.append(f"{level}/{path.name} is no expected view")
        verdict(f"views {level}", problems, f"{len(expected_views(design))} views present and not empty")
    return runs


# Patch and run of an ECO'd level
# The views must come from a run of their own that read the patched
# sources, and the patch must still be the one in the tree.
def check_eco(folder, runs):
    manifest = folder / "MANIFEST.txt"
    lines = manifest.read_text().splitlines() if manifest.is_file() else []
    for level, eco in ECO.items():
        problems = []
        pattern = (rf"^eco {level}/ patch (\S+) sha256 ([0-9a-f]{{64}}) files (\d+) read (\d+) "
                   r"problems (\d+) run (\S+)$")
        found = [match for line in lines if (match := re.match(pattern, line))]
        if len(found) != 1:
            verdict(f"eco {level}", [f"{len(found)} 'eco {level}/' lines in the manifest, 1 expected"], "")
            continue
        patch, digest, files, read, count, run = found[0].groups()
        if patch != eco["patch"]:
            problems.append(f"built with {patch}, not {eco['patch']}")
        if not pathlib.Path(patch).is_file():
            problems.append(f"{patch} is not in the tree")
        elif sha256(patch) != digest:
            problems.append(f"{patch} changed since the views were built (sha256 {sha256(patch)[:16]}, "
                            f"manifest {digest[:16]})")
        if int(read) == 0:
            problems.append(f"the run read none of the {files} files that {patch} changes")
        noted = [line.split(": ", 1)[1] for line in lines if line.startswith(f"note {level}: eco problem:")]
        if int(count) and not noted:
            problems.append(f"the eco line counts {count} problems and the manifest lists none")
        problems += noted
        if runs.get(level, ("",))[0] != run:
            problems.append(f"the eco line names run {run}, the run line {runs.get(level, ('none',))[0]}")
        release = eco["release"]
        if level in runs and release in runs and runs[level][1] == runs[release][1]:
            problems.append(f"{level}/ and {release}/ come from the same sign-off run {run}")
        verdict(f"eco {level}", problems, f"{patch} sha256 {digest[:16]}, run {run} read {read} of its {files} files")

        # Compare the abstract and the ports with the release before
        problems = []
        design = LEVELS[level]
        texts = {}
        for name in (level, release):
            path = folder / name / f"{design}.lef"
            texts[name] = path.read_text().splitlines()[1:] if path.is_file() else None
        if None in texts.values():
            problems.append("an abstract is missing, not compared")
        elif texts[level] != texts[release]:
            first = next((index for index, pair in enumerate(zip(texts[level], texts[release])) if pair[0] != pair[1]),
                         min(len(texts[level]), len(texts[release])))
            problems.append(f"{level}/{design}.lef differs from {release}/{design}.lef at line {first + 2}")
        netlist = folder / level / f"{design}.v"
        text = netlist.read_text() if netlist.is_file() else ""
        for register in eco["registers"]:
            if not re.search(rf"\\{re.escape(register)}\b", text):
                problems.append(f"{level}/{design}.v has no register {register}")
        verdict(f"eco {level} against {release}", problems,
                f"same abstract as {release}/, registers {', '.join(eco['registers'])} present")


# Port budgets of the sign-off configuration
def signoff_entries(config, key):
    entries = []
    files = [pathlib.Path(f"signoff/{config}.toml")]
    while files:
        path = files.pop(0)
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        entries += config.get("timing", {}).get(key, [])
        include = config.get("include", [])
        files += [pathlib.Path(name) for name in ([include] if isinstance(include, str) else include)]
    return entries


def applies(entry, name, mode):
    return fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", [mode])


def sdc_commands(text):
    return [line.strip() for line in text.replace("\\\n", " ").splitlines()]


def check_sdc_text(level, mode, path):
    text = path.read_text()
    commands = sdc_commands(text)
    item = f"sdc {label(level)}.{mode}"
    config = CONFIGS[level]

    # Look for anything that needs the build machine
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        for word in FORBIDDEN:
            if word in line:
                problems.append(f"line {number} contains '{word}': {line.strip()[:100]}")
    for command in commands:
        bare = re.sub(r"\{[^{}]*\}", "", command)
        if "$" in bare or "[expr" in bare or "{*}" in command:
            problems.append(f"unresolved Tcl: {command[:100]}")
    verdict(f"{item} stands alone", problems, "no sourced file, Tcl variable or machine path")

    # Collect the port delays
    delays = {}
    problems = []
    for command in commands:
        match = re.match(r"set_(input|output)_delay\s+(\S+)\s+(.*)$", command)
        if not match:
            continue
        direction, value, rest = match.groups()
        try:
            value = float(value)
        except ValueError:
            problems.append(f"delay is no number: {command[:100]}")
            continue
        words = rest.split()
        sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
        referenced = "-reference_pin" in words
        ports = []
        for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", rest):
            ports += (braced or bare).split()
        if not ports:
            problems.append(f"delay on no port: {command[:100]}")
        for port in ports:
            record = delays.setdefault((port, direction), {"min": set(), "max": set(), "referenced": set()})
            for side in sides:
                record[side].add(value)
            record["referenced"].add(referenced)

    # Hold them to the sign-off budgets
    entries = signoff_entries(config, "port")
    used = set()
    for (port, direction), record in sorted(delays.items()):
        key = f"{direction}_ns"
        budgets = [index for index, entry in enumerate(entries) if key in entry and applies(entry, port, mode)]
        if not budgets:
            problems.append(f"{port} has an {direction} delay but signoff/{config}.toml gives it no {key}")
            continue
        values = {tuple(entries[index][key]) for index in budgets}
        if len(values) > 1:
            problems.append(f"{port}: the {key} budgets of signoff/{config}.toml disagree: {sorted(values)}")
            continue
        used.update(budgets)
        low, high = values.pop()
        for side, bound in (("min", low), ("max", high)):
            found = record[side]
            if not found:
                problems.append(f"{port} has no -{side} {direction} delay, budget {bound}")
            elif any(abs(value - bound) > 1e-6 for value in found):
                problems.append(f"{port} {direction} -{side} {sorted(found)} differs from the budget {bound}")
        if entries[budgets[0]].get("against") == "pin" and True in record["referenced"]:
            problems.append(f"{port} is timed against the pin but has a reference pin")
    for index, entry in enumerate(entries):
        for key in ("input_ns", "output_ns"):
            if key in entry and mode in entry.get("modes", [mode]) and index not in used:
                if not any(applies(entry, port, mode) and direction == key[:-3] for port, direction in delays):
                    problems.append(f"budget {entry['name']} {key} {entry[key]} is carried by no delay")
    verdict(f"{item} budgets", problems, f"{len(delays)} port delays match signoff/{config}.toml")

    # Hold the clocks to their periods
    problems = []
    clocks = {}
    for command in commands:
        match = re.match(r"create_clock -name (\S+) -period (\S+)", command)
        if match:
            clocks[match.group(1)] = float(match.group(2))
    for entry in signoff_entries(config, "clock"):
        if mode not in entry.get("modes", [mode]) or "period_ns" not in entry:
            continue
        named = [name for name in clocks if fnmatch.fnmatchcase(name, entry["name"])]
        if not named:
            problems.append(f"no clock {entry['name']}")
        for name in named:
            if abs(clocks[name] - entry["period_ns"]) > 1e-6:
                problems.append(f"{name} period {clocks[name]} differs from {entry['period_ns']}")
    if not clocks:
        problems.append("no create_clock")
    verdict(f"{item} clocks", problems, f"{', '.join(sorted(clocks))} at their periods")


# Read every SDC in a fresh session on the netlist
def read_session(folder, level, mode, scratch):
    design = LEVELS[level]
    log = scratch / f"{level}.{mode}.log"
    environment = dict(os.environ, HANDOFF_LEVEL=design, HANDOFF_FOLDER=level, HANDOFF_OUT=str(folder),
                       HANDOFF_WORK=str(scratch), HANDOFF_SDC=str(folder / level / f"{design}.{mode}.sdc"))
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/handoff/read_sdc.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=900)
        output = result.stdout + result.stderr
        code = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, code = str(error), -1
    log.write_text(output)
    problems = []
    ignored = {}
    if code != 0:
        problems.append(f"openroad ended with {code}, see {log}")
    if "HANDOFF reading" not in output or "HANDOFF read " not in output:
        problems.append(f"the constraints were not read, see {log}")
    else:
        after = output.split("HANDOFF reading", 1)[1]
        for line in after.splitlines():
            if not re.search(r"WARNING|ERROR|Error|Warning", line):
                continue
            code_name = re.search(r"\b(STA-\d+)\]", line)
            if code_name and code_name.group(1) in IGNORED_WARNINGS:
                ignored[code_name.group(1)] = ignored.get(code_name.group(1), 0) + 1
            else:
                problems.append(line.strip()[:120])
    read = re.search(r"HANDOFF read (\d+) clocks", output)
    detail = f"{read.group(1) if read else 0} clocks, no error and no unmatched object"
    for code_name, count in ignored.items():
        detail += f", {count} {code_name} ({IGNORED_WARNINGS[code_name]})"
    return level, mode, problems, detail


def check_sdc_reads(folder):
    scratch = folder / "work" / "check"
    scratch.mkdir(parents=True, exist_ok=True)
    jobs = [(level, mode) for level, design in LEVELS.items() for mode in MODES
            if (folder / level / f"{design}.{mode}.sdc").is_file() and (folder / level / f"{design}.v").is_file()]
    with ThreadPoolExecutor(max_workers=4) as pool:
        for level, mode, problems, clocks in pool.map(lambda job: read_session(folder, *job, scratch), jobs):
            verdict(f"sdc {label(level)}.{mode} read on {LEVELS[level]}.v", problems, clocks)
    missing = len(LEVELS) * len(MODES) - len(jobs)
    if missing:
        verdict("sdc reads", [f"{missing} SDC files or netlists missing, not read"], "")


# Liberty views
def liberty_header(text):
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        found[key] = float(match.group(1)) if match else None
    return found


def liberty_pins(text):
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))


def check_liberty(folder, level):
    design = LEVELS[level]
    tables = {}
    pins = None
    for corner, name in CORNERS.items():
        path = folder / level / f"{design}_{corner}.lib"
        item = f"liberty {label(level, design + '_' + corner)}"
        if not path.is_file():
            verdict(item, ["missing"], "")
            continue
        text = path.read_text()
        problems = []
        kit = pathlib.Path(os.environ["PLATFORM_DIR"]) / f"lib/sg13g2_stdcell_{name}.lib"
        if not kit.is_file():
            problems.append(f"kit library {kit} missing, corner not judged")
        else:
            with open(kit) as handle:
                expected = liberty_header(handle.read(20000))
            found = liberty_header(text)
            for key, value in expected.items():
                if value is None or found[key] is None:
                    problems.append(f"{key} missing")
                elif abs(value - found[key]) > 1e-6:
                    problems.append(f"{key} {found[key]} is not the {corner} corner's {value}")
        library = re.search(r"^library\s*\(\s*\"?([^\")]+)", text, re.M)
        if not library or library.group(1) != f"{design}_{corner}":
            problems.append(f"library name {library.group(1) if library else None} is not {design}_{corner}")
        cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
        if not cell or cell.group(1) != design:
            problems.append(f"cell {cell.group(1) if cell else None} is not {design}")
        corner_pins = liberty_pins(text)
        if pins is not None and corner_pins != pins:
            problems.append("pins differ from the other corners")
        pins = corner_pins
        tables[corner] = re.findall(r"values\s*\(([^)]*)\)", text)
        if not tables[corner]:
            problems.append("no timing tables")
        verdict(item, problems, f"{len(corner_pins)} pins at {found['nom_voltage']} V and {found['nom_temperature']} C")

    # A view written with several corners loaded repeats the slow timing
    problems = []
    if len(tables) == len(CORNERS):
        for first, second in (("slow", "typ"), ("slow", "fast"), ("typ", "fast")):
            if tables[first] == tables[second]:
                problems.append(f"{first} and {second} views have the same timing tables")
    else:
        problems.append("not every corner has a view")
    verdict(f"liberty {label(level)} corners differ", problems, "every corner has its own timing")
    return pins


# Abstract
def routing_range(design):
    settings = {}
    config = pathlib.Path(f"flow/{design}/config.mk")
    for line in config.read_text().splitlines():
        match = re.match(r"export (MIN|MAX)_ROUTING_LAYER\s*\??=\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings.get("MIN"), settings.get("MAX")


def check_lef(folder, level):
    design = LEVELS[level]
    path = folder / level / f"{design}.lef"
    item = f"lef {label(level)}"
    if not path.is_file():
        verdict(item, ["missing"], "")
        return None
    text = path.read_text()
    problems = []
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    if not macro or macro.group(1) != design:
        problems.append(f"macro {macro.group(1) if macro else None} is not {design}")
    if not size:
        verdict(item, problems + ["no SIZE"], "")
        return None
    width, height = float(size.group(1)), float(size.group(2))
    low, high = routing_range(design)
    if low not in LAYERS or high not in LAYERS:
        verdict(item, problems + [f"routing layers {low} to {high} not found in flow/{design}/config.mk"], "")
        return None
    allowed = LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]

    signals = set()
    supplies = set()
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        signals.add(name)
        layer = None
        shapes = 0
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes += 1
                x1, y1, x2, y2 = map(float, words[1:5])
                if layer not in allowed:
                    problems.append(f"pin {name} on {layer}, outside {low} to {high}")
                if not (x1 <= EDGE_TOLERANCE or y1 <= EDGE_TOLERANCE or
                        x2 >= width - EDGE_TOLERANCE or y2 >= height - EDGE_TOLERANCE):
                    problems.append(f"pin {name} at {x1} {y1} {x2} {y2} is off the edges")
        if not shapes:
            problems.append(f"pin {name} has no shape")
    for supply in ("VDD", "VSS"):
        if supply not in supplies:
            problems.append(f"no {supply} pin")
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    for layer in LAYERS[:LAYERS.index(high) + 1]:
        if layer not in blocked:
            problems.append(f"no obstruction on {layer}")
    verdict(item, problems, f"{len(signals)} signal pins on the edges, {low} to {high}, obstructions to {high}")
    return signals


# Netlists
def netlist_ports(text, design):
    module = re.search(rf"^module {design}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None, None
    ports = set()
    for direction, left, right, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module.group(1), re.M):
        if left:
            step = 1 if int(right) >= int(left) else -1
            ports.update(f"{name}[{bit}]" for bit in range(int(left), int(right) + step, step))
        else:
            ports.add(name)
    return ports, module.group(1)


def check_netlists(folder, level):
    design = LEVELS[level]
    found = {}
    for name in (f"{design}.v", f"{design}.phys.v"):
        path = folder / level / name
        item = f"netlist {level}/{name}"
        if not path.is_file():
            verdict(item, ["missing"], "")
            continue
        ports, body = netlist_ports(path.read_text(), design)
        if ports is None:
            verdict(item, [f"no module {design}"], "")
            continue
        physical = PHYSICAL_ONLY.findall(body)
        instances = len(re.findall(r"^\s*\w+\s+\S+\s*\(", body, re.M))
        problems = []
        if name == f"{design}.v" and physical:
            problems.append(f"{len(physical)} physical-only cells, e.g. {physical[0]}")
        if name == f"{design}.phys.v" and not physical:
            problems.append("no physical-only cells")
        verdict(item, problems, f"{instances} instances, {len(physical)} physical-only, {len(ports)} ports")
        found[name] = ports
    logical = found.get(f"{design}.v")
    if logical is not None and f"{design}.phys.v" in found:
        extra = found[f"{design}.phys.v"] - logical
        verdict(f"netlist {label(level)} ports", [] if extra <= {"VDD", "VSS"} and logical <= found[f"{design}.phys.v"]
                else [f"ports differ: {sorted(extra ^ {'VDD', 'VSS'})[:5]}"], "both netlists have the same ports")
    return logical


def check_pins(level, netlist, lef, liberty):
    if None in (netlist, lef, liberty):
        verdict(f"pins {label(level)}", ["a view is missing, pins not compared"], "")
        return
    problems = []

    # write_timing_model lists the supplies as plain input pins
    liberty = liberty - {"VDD", "VSS"}
    for name, pins in (("LEF", lef), ("Liberty", liberty)):
        for pin in sorted(netlist - pins)[:5]:
            problems.append(f"{pin} of the netlist is not in the {name}")
        for pin in sorted(pins - netlist)[:5]:
            problems.append(f"{pin} of the {name} is not in the netlist")
    verdict(f"pins {label(level)}", problems, f"netlist, LEF and Liberty agree on {len(netlist)} pins")


# Layout and parasitics
def check_gds(folder, level):
    design = LEVELS[level]
    item = f"gds {label(level)}"
    path = folder / level / f"{design}.gds"
    if not path.is_file():
        verdict(item, ["missing"], "")
        return
    try:
        import klayout.db as db
    except ImportError:
        verdict(item, ["klayout module missing, the GDS was not read"], "")
        return
    layout = db.Layout()
    layout.read(str(path))
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        problems.append(f"top cells {tops}")
    detail = f"top cell {design}, {layout.cells()} cells"
    if design != PARTITION:
        partition = layout.cell(PARTITION)
        if partition is None or partition.child_instances() == 0:
            problems.append(f"{PARTITION} holds no cells")
        else:
            detail += f", {PARTITION} holds {partition.child_instances()} instances"
    verdict(item, problems, detail)


def check_spef(folder, level):
    design = LEVELS[level]
    for corner in CORNERS.values():
        path = folder / level / f"{design}_{corner}.spef"
        item = f"spef {label(level, design + '_' + corner)}"
        if not path.is_file():
            verdict(item, ["missing"], "")
            continue
        with open(path) as handle:
            head = handle.read(2000)
        named = re.search(r'^\*DESIGN "([^"]+)"', head, re.M)
        problems = [] if head.startswith("*SPEF") and named and named.group(1) == design else [
            f"no SPEF header of {design}"]
        verdict(item, problems, f"design {design}")


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/handoff").absolute()
    os.chdir(pathlib.Path(__file__).resolve().parents[2])
    print(f"handoff-check: {folder}")
    runs = check_files(folder)
    check_eco(folder, runs)
    for level, design in LEVELS.items():
        for mode in MODES:
            path = folder / level / f"{design}.{mode}.sdc"
            if path.is_file():
                check_sdc_text(level, mode, path)
            else:
                verdict(f"sdc {label(level)}.{mode}", ["missing"], "")
        liberty = check_liberty(folder, level)
        lef = check_lef(folder, level)
        netlist = check_netlists(folder, level)
        check_pins(level, netlist, lef, liberty)
        check_gds(folder, level)
        check_spef(folder, level)
    check_sdc_reads(folder)
    print(f"handoff-check: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
