#!/usr/bin/env python3
# Timing summary for the hand-off
import argparse
import hashlib
import json
import os
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "handoff"))
from doc_tables import (Failure, Sources, escape, fail, finish, git_commit, heading, literal,
                        number, read_lines, table)
from eco import eco_record

LEVELS = ("fmc_group", "fmc_top")
MODES = ("func", "shift")
ROLES = ("slow", "typ", "fast")
FLAT_ROLES = ("slow", "fast")
EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
                      "set_clock_groups", "set_case_analysis")
OTHER_COMMANDS = ("set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc",
                  "set_sense", "set_data_check")
RUN_NAMES = {"fmc_group": "signoff group", "fmc_top": "signoff top"}


def progress(text):
    print(f"timing-summary: {text}", flush=True)


def ns(value, places=3):
    return f"{value:.{places}f}"


def same_file(first, second):
    return pathlib.Path(first).resolve() == pathlib.Path(second).resolve()


# Layouts that a flat report names, which must be those of the runs given
def check_layouts(path, named, runs):
    for role, level in (("top", "fmc_top"), ("partition", "fmc_group")):
        expected = runs[level] / "layout" / "final.v"
        if role not in named:
            fail(f"{path}: no '{role}:' line naming the layout it read")
        if not same_file(named[role], expected):
            fail(f"{path}: the {role} layout is {named[role]}, not {expected} of the run given")


# Sign-off report of one level
def read_report(sources, runs, level):
    path = runs[level] / "report.json"
    sources.add(RUN_NAMES[level], path, identifies=True)
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            fail(f"{path}: section '{key}' missing")
    progress(f"read {path}, verdict {report['verdict']}")
    return report


def figure(report, level, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        fail(f"report.json of {level}: figure {name} missing")
    return float(value)


def check_items(report, level, check):
    section = report["checks"].get(check)
    if not section or "items" not in section:
        fail(f"report.json of {level}: check '{check}' missing")
    return {item["name"]: item for item in section["items"]}


def corner_folders(runs, level, mode):
    folder = runs[level] / "timing" / mode
    if not folder.is_dir():
        fail(f"missing input: {folder}")
    corners = {}
    for child in sorted(folder.iterdir()):
        role = child.name.split("_")[0]
        if child.is_dir() and role in ROLES:
            if role in corners:
                fail(f"{folder}: two {role} corners, {corners[role].name} and {child.name}")
            corners[role] = child
    for role in ROLES:
        if role not in corners:
            fail(f"{folder}: no {role} corner")
    return [corners[role] for role in ROLES]


# Worst slack of every endpoint in one sta.tsv
# Setup counts recovery and output setup in, hold counts removal and output
# hold, and each endpoint counts once, at its worst slack.
def read_slacks(path):
    worst = {"max": {}, "min": {}}
    stated = {}
    ended = False
    for line_number, line in enumerate(read_lines(path, "sign-off timing facts"), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in worst or fields[3] not in ("0", "1"):
                fail(f"{where}: unparsed slack line '{line[:120]}'")
            slack = number(fields[4], where)
            ends = worst[fields[1]]
            ends[fields[5]] = min(slack, ends.get(fields[5], slack))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in worst:
                fail(f"{where}: unparsed worst line '{line[:120]}'")
            stated[fields[1]] = number(fields[2], where)
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{path}: no end line, the file is cut short")
    result = {}
    for side, ends in worst.items():
        if not ends:
            fail(f"{path}: no {side} slack lines")
        wns = min(ends.values())
        if side in stated and abs(stated[side] - wns) > 1e-6:
            fail(f"{path}: worst {side} line reads {stated[side]}, the slack lines {wns}")
        negative = [slack for slack in ends.values() if slack < 0]
        result[side] = (wns, sum(negative), len(negative), len(ends))
    return result


def slack_section(sources, runs, reports):
    rows = []
    for level in LEVELS:
        report_time = (runs[level] / "report.json").stat().st_mtime
        for mode in MODES:
            for folder in corner_folders(runs, level, mode):
                corner = folder.name
                sta = folder / "sta.tsv"
                sources.add(RUN_NAMES[level], sta)
                if sta.stat().st_mtime > report_time:
                    fail(f"{sta} is newer than its run's report.json, so a run may be under way")
                slacks = read_slacks(sta)
                cells = [level, mode, corner]
                for side, name in (("max", "setup"), ("min", "hold")):
                    wns, tns, failing, ends = slacks[side]
                    stated = figure(reports[level], level, f"{name}_slack_{mode}_{corner}_ns")
                    if abs(stated - wns) > 5e-4:
                        fail(f"{sta}: {name} WNS {wns:.4f} ns, report.json {stated:.4f} ns")
                    cells += [ns(stated), ns(tns), f"{failing} of {ends}"]
                rows.append(cells + [RUN_NAMES[level]])
                progress(f"slack {level} {mode} {corner}: setup {cells[3]} ns, TNS {cells[4]} ns, "
                         f"hold {cells[6]} ns, TNS {cells[7]} ns")
    return table(["Level", "Mode", "Corner", "Setup WNS", "Setup TNS", "Failing", "Hold WNS",
                  "Hold TNS", "Failing", "Run"], rows)


# Summary table of a flat report, its FAIL lines and verdict
def flat_table(path, columns, what):
    lines = read_lines(path, what)
    named = {}
    header = None
    for index, line in enumerate(lines):
        match = re.match(r"^(top|partition): (\S+)$", line)
        if match:
            named[match.group(1)] = match.group(2)
        if line.split()[:1] == ["corner"]:
            header = index
            break
    if header is None:
        fail(f"{path}: no table")
    rows = []
    index = header + 1
    while index < len(lines) and lines[index].strip():
        fields = lines[index].split()
        if len(fields) != columns:
            fail(f"{path}:{index + 1}: unparsed row '{lines[index]}'")
        rows.append(fields)
        index += 1
    if not rows:
        fail(f"{path}: the table has no rows")
    problems = [line[5:] for line in lines[index:] if line.startswith("FAIL ")]
    verdicts = [line.split()[-1] for line in lines[index:] if re.match(r"^[A-Z ]+ (PASS|FAIL)$", line)]
    if not verdicts:
        fail(f"{path}: no verdict line, the report is cut short")
    return rows, problems, verdicts[-1], named


def session_values(path, prefix):
    values = {}
    session = None
    for line in read_lines(path, "flat session report"):
        fields = line.split()
        if fields[:1] == [prefix]:
            values[fields[1]] = fields[2:]
        elif fields[:1] == ["session"]:
            session = fields[-1]
    if session not in ("PASS", "FAIL"):
        fail(f"{path}: no session line, the report is cut short")
    return values


def newer_inputs(path, named):
    return [file for file in named.values()
            if pathlib.Path(file).is_file() and pathlib.Path(file).stat().st_mtime > path.stat().st_mtime]


def flat_timing_section(sources, flat, runs):
    path = flat / "flat_timing.txt"
    sources.add("flat timing", path, identifies=True)
    rows, problems, verdict, named = flat_table(path, 12, "flat timing summary")
    check_layouts(path, named, runs)
    found = {}
    for fields in rows:
        corner, mode = fields[0], fields[1]
        if corner not in FLAT_ROLES or mode not in MODES:
            fail(f"{path}: row for corner {corner} mode {mode} not expected")
        values = [number(field, f"{path}: {corner} {mode}") for field in fields[2:11]]
        session = flat / f"flat_{corner}_{mode}.txt"
        sources.add("flat timing", session)
        slack = session_values(session, "slack")
        for side, first in (("setup", 0), ("hold", 2)):
            if len(slack.get(side, [])) != 6:
                fail(f"{session}: no {side} slack line")
            wns = number(slack[side][1], str(session))
            tns = number(slack[side][3], str(session))
            if abs(wns - values[first]) > 1e-3 or abs(tns - values[first + 1]) > 1e-3:
                fail(f"{session}: {side} {wns}/{tns} ns disagrees with {path}")
        found[(corner, mode)] = ([corner, mode] + [ns(value) for value in values[:4]]
                                 + [str(int(value)) for value in values[4:7]]
                                 + [ns(values[7]), ns(values[8]), fields[11], "flat timing"])
    for corner in FLAT_ROLES:
        for mode in MODES:
            if (corner, mode) not in found:
                fail(f"{path}: no row for {corner} {mode}")
    progress(f"flat timing: {len(found)} sessions, verdict {verdict}, {len(problems)} FAIL lines")
    text = table(["Corner", "Mode", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Failing",
                  "Uncon.", "Unannot.", "Bnd. setup", "Bnd. hold", "Result", "Run"],
                 [found[(corner, mode)] for corner in FLAT_ROLES for mode in MODES])
    return text, flat_notes("flat timing", verdict, problems, newer_inputs(path, named))


def flat_clock_section(sources, flat, runs):
    path = flat / "flat_clock_tree.txt"
    sources.add("flat clock trees", path, identifies=True)
    rows, problems, verdict, named = flat_table(path, 9, "flat clock tree summary")
    check_layouts(path, named, runs)
    trees = {}
    for corner in FLAT_ROLES:
        session = flat / f"flat_clock_tree_{corner}.txt"
        sources.add("flat clock trees", session)
        trees[corner] = session_values(session, "tree")
    table_rows = []
    for fields in rows:
        corner, tree = fields[0], fields[1]
        if corner not in FLAT_ROLES:
            fail(f"{path}: corner {corner} not expected")
        values = [number(field, f"{path}: {corner} {tree}") for field in fields[2:8]]
        detail = trees[corner].get(tree, [])
        if len(detail) < 8:
            fail(f"{flat}/flat_clock_tree_{corner}.txt: no line for {tree}")
        if any(abs(number(detail[index], tree) - values[column]) > 1e-3 for index, column in ((3, 1), (5, 5), (7, 3))):
            fail(f"{flat}/flat_clock_tree_{corner}.txt: {tree} disagrees with {path}")
        table_rows.append([corner, literal(tree), str(int(values[0])), ns(values[1]), ns(values[2], 1),
                           ns(values[3]), ns(values[4], 1), ns(values[5]), fields[8], "flat clock trees"])
    for corner in FLAT_ROLES:
        for clock in ("core_clk", "lane_clk"):
            if not any(row[0] == corner and row[1].strip("`").startswith(clock) for row in table_rows):
                fail(f"{path}: no {clock} tree at the {corner} corner")
    progress(f"flat clock trees: {len(table_rows)} trees, verdict {verdict}")
    text = table(["Corner", "Tree", "Sinks", "Insertion", "Limit", "Skew", "Limit", "Late", "Result", "Run"],
                 table_rows)
    return text, flat_notes("flat clock tree", verdict, problems, newer_inputs(path, named))


def flat_notes(run, verdict, problems, newer):
    lines = [f"The {run} run's verdict was {verdict}."]
    if problems:
        lines = [lines[0] + " It listed these failures:", ""] + [f"* {escape(problem)}" for problem in problems]
    if newer:
        lines += ["", f"Note that these inputs are newer than the {run} run: "
                  + ", ".join(literal(file) for file in newer) + "."]
    return "\n".join(lines) + "\n"


# Clock figures of each level's sign-off
def signoff_clock_section(reports):
    pattern = re.compile(r"^clock_arrival_(\w+?)_(func|shift)_((?:slow|typ|fast)_\w+)_ns$")
    rows = []
    for level in LEVELS:
        report = reports[level]
        items = check_items(report, level, "clocks")
        arrivals = sorted(((match.groups(), value) for name, value in report["figures"].items()
                           if (match := pattern.match(name))),
                          key=lambda entry: (entry[0][0], entry[0][1], ROLES.index(entry[0][2].split("_")[0])))
        if not arrivals:
            fail(f"report.json of {level}: no clock_arrival figures")
        for (clock, mode, corner), value in arrivals:
            item = items.get(f"port_skew/{mode}/{corner}/{clock}")
            skew = limit = "not reported"
            if item is not None:
                match = re.match(r"^([-\d.e]+) ns \(at most ([\d.]+)\)", item["text"])
                if not match:
                    fail(f"report.json of {level}: unparsed port skew '{item['text']}'")
                skew, limit = ns(float(match.group(1))), match.group(2)
            rows.append([level, literal(clock), mode, corner, ns(value), skew, limit, RUN_NAMES[level]])
    summary = []
    for level in LEVELS:
        for name in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps"):
            summary.append([level, literal(name), ns(figure(reports[level], level, name)), RUN_NAMES[level]])
    return (table(["Level", "Clock", "Mode", "Corner", "Mean arrival", "Port skew", "Limit", "Run"], rows),
            table(["Level", "Figure", "Value", "Run"], summary))


# Port budgets of the partition
def budget_section(sources, config_paths):
    rows = []
    for path in config_paths:
        sources.add("partition settings", path)
        try:
            config = tomllib.loads(pathlib.Path(path).read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: not TOML ({error})")
        for entry in config.get("timing", {}).get("port", []):
            for key, direction in (("input_ns", "input"), ("output_ns", "output")):
                if key not in entry:
                    continue
                budget = entry[key]
                if (not isinstance(budget, list) or len(budget) != 2 or budget[0] > budget[1]
                        or not all(isinstance(value, (int, float)) for value in budget)):
                    fail(f"{path}: port {entry.get('name')}: {key} is not [min, max]")
                if "name" not in entry:
                    fail(f"{path}: a [[timing.port]] entry has {key} and no name")
                rows.append([literal(entry["name"]), ", ".join(entry.get("modes", ["every"])), direction,
                             ns(budget[0], 1), ns(budget[1], 1), entry.get("against", "registers"), path])
    if not rows:
        fail(f"no [[timing.port]] budget in {' or '.join(config_paths)}")
    progress(f"port budgets: {len(rows)} entries")
    return table(["Ports", "Modes", "Direction", "Min (ns)", "Max (ns)", "Against", "File"], rows)


# Exceptions of one constraint file, each with its comment block
def sdc_exceptions(path):
    lines = read_lines(path, "constraints")
    found = []
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in OTHER_COMMANDS:
            fail(f"{path}:{index + 1}: {words[0]} is not summarized by this script")
        if words[0] not in EXCEPTION_COMMANDS:
            continue
        command = line.strip()
        follow = index
        while command.endswith("\\") and follow + 1 < len(lines):
            follow += 1
            command = command[:-1] + " " + lines[follow].strip()
        label, reason = sdc_reason(lines, index)
        if not label:
            fail(f"{path}:{index + 1}: {words[0]} has no comment block above it")
        found.append((index + 1, words[0], " ".join(command.split()), label, reason))
    return found


def sdc_reason(lines, index):
    # Walk up over the code of the same step to its comment block
    cursor = index - 1
    while cursor >= 0 and lines[cursor].strip() and not lines[cursor].lstrip().startswith("#"):
        cursor -= 1
    block = []
    while cursor >= 0 and lines[cursor].lstrip().startswith("#"):
        block.insert(0, lines[cursor].lstrip()[1:].strip())
        cursor -= 1
    if not block:
        return "", ""
    return block[0], " ".join(block[1:])


def run_counts(sources, runs, level, mode, report, sdc_path):
    # The run's own counts hold only for the constraints that it read
    key = f"sdc/{level}.{mode}.sdc"
    recorded = report["inputs"].get(key)
    if recorded is None:
        fail(f"report.json of {level}: input {key} not listed")
    if recorded != hashlib.sha256(sdc_path.read_bytes()).hexdigest():
        return None
    audit = corner_folders(runs, level, mode)[0] / "audit.tsv"
    sources.add(RUN_NAMES[level], audit)
    counts = {}
    ended = False
    for line_number, line in enumerate(read_lines(audit, "sign-off exception audit"), 1):
        fields = line.split("\t")
        where = f"{audit}:{line_number}"
        if fields[0] == "covers":
            if len(fields) != 4 or not re.match(r"^.+:\d+$", fields[2]):
                fail(f"{where}: unparsed covers line '{line}'")
            file, site = fields[2].rsplit(":", 1)
            if not file.endswith(key):
                fail(f"{where}: covers line names another file, {fields[2]}")
            counts[int(site)] = int(number(fields[3], where))
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{audit}: no end line, the file is cut short")
    return counts


def recounts(sources, counts_folder, level, mode, sdc_path, layout):
    path = counts_folder / f"{level}.{mode}.tsv"
    lines = read_lines(path, "exception recount")
    sources.add(f"recount {level} {mode}", path, identifies=True)
    counts = {}
    listed = {}
    ended = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if line.startswith("#") or fields[0] in ("level", "mode", "sdc", "libraries"):
            continue
        if fields[0] == "odb" and len(fields) == 2:
            if not same_file(fields[1], layout):
                fail(f"{where}: the recount read {fields[1]}, not {layout} of the run given")
            inputs = [sdc_path, pathlib.Path(fields[1])]
            for file in inputs:
                if not file.is_file() or file.stat().st_mtime > path.stat().st_mtime:
                    fail(f"{path} is older than {file} or that file is gone, so count again")
        elif fields[0] == "count" and len(fields) == 4:
            file, site = fields[1].rsplit(":", 1)
            if file != str(sdc_path):
                fail(f"{where}: count for another file, {fields[1]}")
            counts[int(site)] = int(number(fields[3], where))
        elif fields[0] == "endpoint" and len(fields) == 3:
            site = int(fields[1].rsplit(":", 1)[1])
            listed[site] = listed.get(site, 0) + 1
        elif fields[0] == "end" and len(fields) == 2:
            ended = int(number(fields[1], where))
        else:
            fail(f"{where}: unparsed line '{line[:120]}'")
    if ended is None or ended != len(counts):
        fail(f"{path}: the end line does not match {len(counts)} counts, the file is cut short")
    for site, count in counts.items():
        if listed.get(site, 0) != count:
            fail(f"{path}: line {site} counts {count} endpoints and lists {listed.get(site, 0)}")
    return counts


def exception_section(sources, runs, reports, sdc_folder, counts_folder):
    rows = []
    differ = []
    changed = []
    for level in LEVELS:
        audited = 0
        for mode in MODES:
            sdc_path = sdc_folder / f"{level}.{mode}.sdc"
            sources.add("constraints", sdc_path)
            exceptions = sdc_exceptions(sdc_path)
            run = run_counts(sources, runs, level, mode, reports[level], sdc_path)
            if run is None:
                changed.append(f"{level} {mode}")
            else:
                audited += sum(run.values())
            recount = recounts(sources, counts_folder, level, mode, sdc_path, runs[level] / "layout" / "final.odb")
            seen = set()
            for site, command, text, label, reason in exceptions:
                if site not in recount:
                    fail(f"recount of {level} {mode}: no count for {sdc_path}:{site}")
                seen.add(site)
                if run is None:
                    run_text = "changed"
                elif command == "set_case_analysis":
                    run_text = "none"
                elif site in run:
                    run_text = str(run[site])
                    if run[site] != recount[site]:
                        differ.append(f"{level} {mode} line {site}")
                else:
                    fail(f"audit of {level} {mode}: no count for {sdc_path}:{site}")
                why = escape(f"{label}. {reason}" if reason else label)
                rows.append([level, mode, str(site), literal(text), run_text, str(recount[site]), why])
            if set(recount) - seen:
                fail(f"recount of {level} {mode}: counts for lines {sorted(set(recount) - seen)} "
                     f"that hold no exception")
            if run is not None and set(run) - seen:
                fail(f"audit of {level} {mode}: counts for lines {sorted(set(run) - seen)} that hold no exception")
        if not any(item.startswith(level) for item in changed):
            stated = int(figure(reports[level], level, "excepted_endpoints"))
            if stated != audited:
                fail(f"report.json of {level}: excepted_endpoints {stated}, the audits add up to {audited}")
    progress(f"exceptions: {len(rows)} in the constraints, {len(differ)} recounts differ from the run, "
             f"constraints changed since the run for {len(changed)} modes")
    return table(["Level", "Mode", "Line", "Command", "Run", "Recount", "Reason"], rows), differ, changed


# Static IR drop and electromigration per rail
def ir_section(sources, runs, reports):
    rows = []
    item_pattern = re.compile(r"^([\d.e-]+) % \(at most ([\d.]+)\), ([\d.e-]+) mV at (\S+) \(([^)]*)\)$")
    for level in LEVELS:
        items = check_items(reports[level], level, "ir")
        logs = sorted((runs[level] / "ir").glob("*.log"))
        if not logs:
            fail(f"missing input: {runs[level] / 'ir'}/*.log")
        for log in logs:
            rail = log.stem
            sources.add(RUN_NAMES[level], log)
            values = {}
            for line in read_lines(log, "IR drop log"):
                match = re.match(r"^(Supply voltage|Worstcase IR drop|Average IR drop)\s*:\s*([-\d.e+]+)", line)
                if match:
                    values[match.group(1)] = number(match.group(2), str(log))
            for key in ("Supply voltage", "Worstcase IR drop", "Average IR drop"):
                if key not in values:
                    fail(f"{log}: no '{key}' line")
            item = items.get(f"drop/{rail}")
            if item is None:
                fail(f"report.json of {level}: no drop/{rail} item in the ir check")
            match = item_pattern.match(item["text"])
            if not match:
                fail(f"report.json of {level}: unparsed IR item '{item['text']}'")
            # Both print the drop to 0.01 mV, so two roundings of one value
            # can differ by a whole step (2.20 against 2.19 for 2.195 mV).
            worst_mv = float(match.group(3))
            if abs(worst_mv - values["Worstcase IR drop"] * 1000) > 0.01 + 1e-9:
                fail(f"{log}: worst drop {values['Worstcase IR drop'] * 1000:.3f} mV, report.json {worst_mv} mV")
            rows.append([level, rail, ns(values["Supply voltage"], 2), ns(worst_mv, 2), ns(float(match.group(1))),
                         match.group(2), ns(values["Average IR drop"] * 1000, 2), literal(match.group(4)),
                         match.group(5), item["status"].upper(), RUN_NAMES[level]])
        if not {"VDD", "VSS"} <= {row[1] for row in rows if row[0] == level}:
            fail(f"{runs[level] / 'ir'}: VDD and VSS are not both there")
    progress(f"IR drop: {len(rows)} rails")
    return table(["Level", "Rail", "Supply (V)", "Worst (mV)", "Worst (%)", "Limit (%)", "Mean (mV)",
                  "At", "x, y (um)", "Result", "Run"], rows)


def em_section(sources, em_reports, runs):
    rows = []
    for level in LEVELS:
        path = em_reports[level]
        layout = runs[level] / "layout" / "final.odb"
        run = f"em {level}"
        sources.add(run, path, identifies=True)
        lines = read_lines(path, "electromigration report")
        if not lines[0].startswith("Written by scripts/em_check.py"):
            fail(f"{path}: the first line is not the em_check.py header")
        layer_pattern = re.compile(rf"^em: {level} (\w+) +(\w+) +\d+ segments.*, worst ratio ([\d.]+): "
                                   r"(.*?\)), ([\d.e+-]+) uA (?:on|in) .*limit ([\d.e+-]+) uA")
        rails = {}
        verdict = None
        read = None
        for line_number, line in enumerate(lines[1:], 2):
            layer = layer_pattern.match(line)
            if layer:
                rail, name, ratio, where, current, limit = layer.groups()
                worst = rails.setdefault(rail, {"layers": 0, "ratio": -1.0})
                worst["layers"] += 1
                if float(ratio) > worst["ratio"]:
                    worst.update(ratio=float(ratio), layer=name, where=where, current=current, limit=limit)
            elif re.match(rf"^EM CHECK (PASS|FAIL) \({level}\)", line):
                verdict = line.split()[2]
            elif re.match(rf"^em: {level}( \w+)?: ", line):
                match = re.match(rf"^em: {level}: read (\S+) in ", line)
                read = match.group(1) if match else read
            else:
                fail(f"{path}:{line_number}: unparsed line '{line}'")
        if verdict is None:
            fail(f"{path}: no EM CHECK verdict line, the report is cut short")
        if read is None or not same_file(read, layout):
            fail(f"{path}: the check read {read}, not {layout} of the run given")
        if not {"VDD", "VSS"} <= set(rails):
            fail(f"{path}: VDD and VSS layer lines are not both there")
        for rail, worst in sorted(rails.items()):
            rows.append([level, rail, str(worst["layers"]), ns(worst["ratio"], 4), worst["layer"],
                         worst["current"], worst["limit"], literal(worst["where"]), verdict, run])
        progress(f"em {level}: {verdict}, rails {', '.join(sorted(rails))}")
    return table(["Level", "Rail", "Layers", "Worst ratio", "Layer", "Current (uA)", "Limit (uA)", "Where",
                  "Result", "Run"], rows)


# Power at the workload
def power_section(reports):
    parts = ("clock", "sequential", "combinational", "macro", "pad")
    kinds = ("internal", "switching", "leakage")
    rows = []
    notes = []
    for level in LEVELS:
        report = reports[level]
        total = figure(report, level, "power_mw")
        by_part = [figure(report, level, f"{part}_power_mw") for part in parts]
        by_kind = [figure(report, level, f"{kind}_power_mw") for kind in kinds]
        if abs(sum(by_part) - total) > 0.01 * max(total, 1):
            fail(f"report.json of {level}: power parts add up to {sum(by_part):.3f} mW, not {total:.3f} mW")
        item = check_items(report, level, "power").get("total")
        if item is None:
            fail(f"report.json of {level}: no total item in the power check")
        workload_us = figure(report, level, "workload_ns") / 1000
        energy_uj = figure(report, level, "workload_energy_nj") / 1000
        rows.append([level, ns(total, 2)] + [ns(value, 2) for value in by_part + by_kind]
                    + [ns(workload_us, 1), ns(energy_uj, 2), RUN_NAMES[level]])
        notes.append(f"The {level} report gives {escape(item['text'])}.")
        if total - sum(by_kind) > 0.01 * total:
            notes.append(f"For {level}, internal, switching and leakage add up to {sum(by_kind):.2f} mW, "
                         f"{total - sum(by_kind):.2f} mW below the total.")
        notes += [f"The {level} report notes that {escape(note)}." for note in report["checks"]["power"].get("notes", [])]
    progress(f"power: {', '.join(row[0] + ' ' + row[1] + ' mW' for row in rows)}")
    return (table(["Level", "Total"] + [part.capitalize() for part in parts] + [kind.capitalize() for kind in kinds]
                  + ["Workload (us)", "Energy (uJ)", "Run"], rows),
            "\n".join(f"* {note}" for note in notes) + "\n")


def runs_table(sources):
    rows = [[run, literal(path), digest, stamp] for run, path, digest, stamp in sources.identified]
    return table(["Run", "Identified by", "sha256", "File time"], rows)


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off timing summary")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--top-signoff", help="the block's sign-off folder (default: SIGNOFF/fmc_top)")
    parser.add_argument("--flat", default="build/reports/flat")
    parser.add_argument("--em", default="build/reports/em")
    parser.add_argument("--top-em", help="the block's EM report (default: EM/fmc_top/em_check.rpt)")
    parser.add_argument("--eco", help="patch of an ECO'd block, for a release after 1.0")
    parser.add_argument("--eco-sources", default="build/eco1/src", help="patched copy of the sources")
    parser.add_argument("--release", default="1.2.2", help="release of the ECO'd block")
    parser.add_argument("--counts", default="build/reports/handoff/exceptions")
    parser.add_argument("--sdc", default="sdc")
    parser.add_argument("--partition", nargs="+",
                        default=["signoff/fmc_group.toml", "signoff/fmc_group.limits.toml"])
    parser.add_argument("--out", default="doc/timing_summary.rst")
    options = parser.parse_args()
    os.chdir(pathlib.Path(__file__).resolve().parent.parent)
    signoff, flat, em_folder = pathlib.Path(options.signoff), pathlib.Path(options.flat), pathlib.Path(options.em)
    runs = {"fmc_group": signoff / "fmc_group", "fmc_top": pathlib.Path(options.top_signoff or signoff / "fmc_top")}
    em_reports = {"fmc_group": em_folder / "fmc_group" / "em_check.rpt",
                  "fmc_top": pathlib.Path(options.top_em or em_folder / "fmc_top" / "em_check.rpt")}
    if options.eco:
        RUN_NAMES["fmc_top"] = f"signoff top {pathlib.Path(options.eco).stem}"

    try:
        sources = Sources()
        commit = git_commit()
        reports = {level: read_report(sources, runs, level) for level in LEVELS}
        if not options.eco and reports["fmc_top"].get("name", "fmc_top") != "fmc_top":
            fail(f"{runs['fmc_top']}/report.json is a run of {reports['fmc_top']['name']}, so give its patch with --eco")
        slack = slack_section(sources, runs, reports)
        flat_timing, flat_timing_notes = flat_timing_section(sources, flat, runs)
        flat_clocks, flat_clock_notes = flat_clock_section(sources, flat, runs)
        clocks, clock_figures = signoff_clock_section(reports)
        budgets = budget_section(sources, options.partition)
        exceptions, differ, changed = exception_section(sources, runs, reports, pathlib.Path(options.sdc),
                                                        pathlib.Path(options.counts))
        ir = ir_section(sources, runs, reports)
        em = em_section(sources, em_reports, runs)
        power, power_notes = power_section(reports)
        if options.eco:
            sources.add(f"patch {pathlib.Path(options.eco).stem}", options.eco, identifies=True)
            patch_digest = sources.identified[-1][2]
            tie = eco_record(pathlib.Path(options.eco), pathlib.Path(options.eco_sources), reports["fmc_top"]["inputs"])
            if tie["problems"]:
                fail(f"{runs['fmc_top']}/report.json: {tie['problems'][0]}")
            progress(f"{options.eco}: sha256 {patch_digest[:16]}, {len(tie['read'])} of its files read by the run")
    except Failure as error:
        print(f"timing-summary: FAIL {error}")
        return 1

    inputs = (f"{runs['fmc_group']} and {runs['fmc_top']} (report.json, timing/MODE/CORNER/sta.tsv and audit.tsv, "
              f"ir/RAIL.log), {flat}/flat_timing*.txt and flat_clock_tree*.txt, {em_reports['fmc_group']} and "
              f"{em_reports['fmc_top']}, {options.counts}/LEVEL.MODE.tsv, {options.sdc}/LEVEL.MODE.sdc and "
              f"{' and '.join(options.partition)}")
    # The block's run names the partition run that it read
    top_run = reports["fmc_top"].get("name", "fmc_top")
    group_digest = next(digest for run, _, digest, _ in sources.identified if run == RUN_NAMES["fmc_group"])
    read_by_top = reports["fmc_top"]["inputs"].get(f"{runs['fmc_group']}/report.json")
    if read_by_top is None:
        pairing = f"The {top_run} run does not name the fmc_group run that it read. "
    elif read_by_top != group_digest:
        pairing = (f"Note that the {top_run} run read an earlier fmc_group run (its report.json had sha256 "
                   f"{read_by_top[:16]}), not the one given here. ")
    else:
        pairing = f"The {top_run} run read the fmc_group run given here. "
    verdicts = " and ".join(f"{reports[level]['verdict']} for {reports[level].get('name', level)}" for level in LEVELS)
    if options.eco:
        scope = (f"This summary covers release {options.release} of the block ``fmc_top`` and its partition "
                 f"``fmc_group``, for you to take the two levels as hardened views. Release {options.release}'s "
                 f"block is the keep-all one, the base block's routed database with ``{options.eco}`` (sha256 "
                 f"{patch_digest[:16]}) applied, signed off by the run in ``{runs['fmc_top']}`` and checked flat "
                 f"from ``{flat}``. The partition is the base block's and keeps its own run in "
                 f"``{runs['fmc_group']}``. ")
        rewrite = "``make timing-summary-eco1``"
    else:
        scope = ("This summary covers the partition ``fmc_group`` and the block ``fmc_top`` as they were last "
                 "signed off, for you to take the two levels as hardened views. ")
        rewrite = "``make timing-summary``"
    parts = [
        f".. Generated by scripts/timing_summary.py from {inputs}\n",
        heading("Timing summary of the hardened views", "="),
        f"{scope}Every table names the run that each figure comes from, and the runs are identified at the end. "
        f"The sign-off verdicts were {verdicts}. {pairing}The file was written by ``scripts/timing_summary.py`` "
        f"at commit ``{commit}``, and {rewrite} writes it again.\n",
        heading("Slack at sign-off", "-"),
        "Each level was timed on its own routed layout with its own extracted parasitics. WNS is the figure "
        "in the level's report. TNS adds up the worst negative slack of every endpoint in the run's endpoint "
        "list (``sta.tsv``), and Failing counts those endpoints out of all that were timed. Setup includes "
        "recovery and output setup, and hold includes removal and output hold. All values are in ns.\n",
        slack,
        heading("Flat timing", "-"),
        "The flat run times ``fmc_top`` with the four partitions read as netlists, in both modes at the slow "
        "and the fast corner. Failing counts the endpoints with negative setup or hold slack, and the "
        "boundary columns give the worst paths through the partitions' core pins. All values are in ns.\n",
        flat_timing, flat_timing_notes,
        heading("Clock insertion and skew", "-"),
        "Insertion runs from the block pin to every flop and SRAM clock pin of the flat layout, midway "
        "between early and late arrival. Skew is the latest less the earliest of these, and Late is the "
        "latest late arrival with derating. All values are in ns.\n",
        flat_clocks, flat_clock_notes,
        "Each level's sign-off gives the mean clock arrival at its registers, and the skew over the registers "
        "next to its ports, for every clock, mode and corner. Its summary figures follow, in ns except the "
        "slew in ps.\n",
        clocks, clock_figures,
        heading("Partition port budgets", "-"),
        "You must time the partition's pins with these budgets, given as input or output delay outside the "
        "partition. Ports marked pin are timed against the clock at the partition pin, and the others count "
        "from the mean clock arrival at the port registers, as the partition's functional constraints state "
        "under Core ports.\n",
        budgets,
        heading("Timing exceptions", "-"),
        "These are all the exceptions in the constraints of both levels, with the comment block above each. "
        "Run is the number of endpoints that the sign-off run reported for the exception at the slow corner. "
        "Recount comes from ``scripts/exception_counts.tcl``, which reads the routed layout with the slow "
        "libraries in OpenSTA, applies each path exception alone as a wide bound and lists the endpoints of "
        "the paths it names (``find_timing_paths`` with the exception's own -from, -through and -to). For "
        "case analysis it counts the register data pins and outputs that are constant with the value set and "
        "not without it, and the run reports none.\n"]
    if changed:
        parts.append(f"The constraints of {', '.join(changed)} changed after the run, so the run's counts do not "
                     "apply to them and only the recount is given.\n")
    if differ:
        parts.append(f"The run and the recount differ at {', '.join(differ)}. The recount reads the current "
                     "layout, libraries and partition views, which can be newer than those of the run.\n")
    parts += [
        exceptions,
        heading("Supply rails", "-"),
        "Static IR drop comes from each level's sign-off, with ideal supplies at the level's own pins. "
        "Electromigration is the DC check of ``scripts/em_check.py`` on the same layout, and its ratio is "
        "the worst current over its limit on any layer of the rail.\n",
        ir, em,
        heading("Power at the workload", "-"),
        "Power is the average over the bench's workload run, in mW. Clock, sequential, combinational, macro "
        "and pad add up to the total.\n",
        power, power_notes,
        heading("Runs", "-"),
        "Each run is identified by the file below. The other files of a run, such as ``sta.tsv``, are checked "
        f"to be no newer than it. The summary was written at commit ``{commit}``, where -dirty means that "
        "tracked files differed from it." + (" The last row is the ECO's patch." if options.eco else "") + "\n",
        runs_table(sources)]
    try:
        finish("timing-summary", options.out, "\n".join(parts))
    except Failure as error:
        print(f"timing-summary: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
