#!/usr/bin/env python3
# Gray pointer bus report for the hand-off
import argparse
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "handoff"))
from doc_tables import Failure, Sources, escape, fail, finish, git_commit, heading, literal, number, read_lines, table
from eco import eco_record

CORNERS = ("slow", "fast")
PARTITIONS = ("u_group0", "u_group1", "u_group2", "u_group3")
BUSES = ("write", "read")
BITS = 5
RUN = "flat gray"


def progress(text):
    print(f"gray-doc: {text}", flush=True)


# Limits of a report header, which must be those of the specification
def check_limits(path, line, spread_limit, delay_limit):
    values = [float(value) for value in re.findall(r"(\d+(?:\.\d+)?) ns", line)]
    if values != [spread_limit, delay_limit]:
        fail(f"{path}: limits {values} ns in '{line}', not spread {spread_limit} ns and delay {delay_limit} ns")


# Layouts that the run names, which must be those of the sign-off runs given
def check_layouts(path, named, layouts):
    for role, expected in layouts.items():
        if role not in named:
            fail(f"{path}: no '{role}:' line naming the layout it read")
        if pathlib.Path(named[role]).resolve() != pathlib.Path(expected).resolve():
            fail(f"{path}: the {role} layout is {named[role]}, not {expected} of the run given")


def read_summary(path, spread_limit, delay_limit):
    lines = read_lines(path, "flat Gray-bus summary")
    if not lines[0].startswith("Gray pointer buses of fmc_top (limits:"):
        fail(f"{path}: the first line is not the flat Gray-bus title")
    check_limits(path, lines[0], spread_limit, delay_limit)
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
    rows = {}
    index = header + 1
    while index < len(lines) and lines[index].strip():
        fields = lines[index].split()
        if len(fields) != 8 or fields[7] not in ("PASS", "FAIL"):
            fail(f"{path}:{index + 1}: unparsed row '{lines[index]}'")
        key = tuple(fields[:3])
        if key in rows:
            fail(f"{path}:{index + 1}: {' '.join(key)} twice")
        rows[key] = [int(number(fields[3], path))] + [number(field, path) for field in fields[4:7]] + [fields[7]]
        index += 1
    problems = [line[5:] for line in lines[index:] if line.startswith("FAIL ")]
    verdicts = [line.split()[-1] for line in lines[index:] if re.match(r"^GRAY (PASS|FAIL)$", line)]
    if not verdicts:
        fail(f"{path}: no GRAY verdict line, the report is cut short")
    return rows, problems, verdicts[-1], named


# Bits and buses of one corner
def read_corner(path, corner, spread_limit, delay_limit):
    bits = {}
    buses = {}
    problems = []
    session = None
    for line_number, line in enumerate(read_lines(path, f"flat Gray-bus {corner} corner"), 1):
        where = f"{path}:{line_number}"
        fields = line.split()
        if line.startswith("# Gray pointer buses") and not line.endswith(f"{corner} corner, func mode"):
            fail(f"{where}: not the {corner} corner in func mode, '{line}'")
        elif line.startswith("# limits:"):
            check_limits(path, line, spread_limit, delay_limit)
        elif line.startswith("#"):
            continue
        elif fields[:1] == ["bit"] and len(fields) == 6:
            key = (fields[1], fields[2])
            bits.setdefault(key, {})[int(number(fields[3], where))] = number(fields[4], where)
        elif fields[:1] == ["bus"] and len(fields) == 12 and fields[11] in ("PASS", "FAIL"):
            buses[(fields[1], fields[2])] = [int(number(fields[4], where)), number(fields[6], where),
                                            number(fields[8], where), number(fields[10], where), fields[11]]
        elif fields[:1] == ["problem"]:
            problems.append(line[8:])
        elif fields[:1] == ["session"] and len(fields) == 3 and fields[1] == corner:
            session = fields[2]
        else:
            fail(f"{where}: unparsed line '{line}'")
    if session is None:
        fail(f"{path}: no session line, the report is cut short")
    return bits, buses, problems, session


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off Gray pointer bus report")
    parser.add_argument("--flat", default="build/reports/flat")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--top-signoff", help="the block's sign-off folder (default: SIGNOFF/fmc_top)")
    parser.add_argument("--eco", help="patch of an ECO'd block, for a release after 1.0")
    parser.add_argument("--eco-sources", default="build/eco1/src", help="patched copy of the sources")
    parser.add_argument("--release", default="1.2.2", help="release of the ECO'd block")
    parser.add_argument("--spread-limit", type=float, default=2.0)
    parser.add_argument("--delay-limit", type=float, default=8.0)
    parser.add_argument("--out", default="doc/gray_buses.rst")
    options = parser.parse_args()
    os.chdir(pathlib.Path(__file__).resolve().parent.parent)
    flat = pathlib.Path(options.flat)
    spread_limit, delay_limit = options.spread_limit, options.delay_limit
    top_signoff = pathlib.Path(options.top_signoff or pathlib.Path(options.signoff) / "fmc_top")
    layouts = {"top": top_signoff / "layout" / "final.v",
               "partition": pathlib.Path(options.signoff) / "fmc_group" / "layout" / "final.v"}

    try:
        sources = Sources()
        commit = git_commit()
        summary_path = flat / "flat_gray.txt"
        sources.add(RUN, summary_path, identifies=True)
        summary, run_problems, verdict, named = read_summary(summary_path, spread_limit, delay_limit)
        check_layouts(summary_path, named, layouts)
        progress(f"read {summary_path}, verdict {verdict}, {len(summary)} rows")
        bus_rows = []
        bit_rows = []
        failing = 0
        for corner in CORNERS:
            path = flat / f"flat_gray_{corner}.txt"
            sources.add(RUN, path)
            bits, buses, _, session = read_corner(path, corner, spread_limit, delay_limit)
            expected = {(partition, bus) for partition in PARTITIONS for bus in BUSES}
            if set(buses) != expected or set(bits) != expected:
                fail(f"{path}: buses {sorted(buses)} are not the eight of u_group0 to u_group3")
            for partition in PARTITIONS:
                for bus in BUSES:
                    delays = bits[(partition, bus)]
                    if sorted(delays) != list(range(BITS)):
                        fail(f"{path}: {partition} {bus} has bits {sorted(delays)}, not 0 to {BITS - 1}")
                    # Take the bus line's spread, which the run worked out before rounding
                    low, high = min(delays.values()), max(delays.values())
                    count, stated_low, stated_high, spread, stated = buses[(partition, bus)]
                    if (count != BITS or abs(stated_low - low) > 1e-3 or abs(stated_high - high) > 1e-3
                            or abs(spread - (high - low)) > 2e-3):
                        fail(f"{path}: bus line of {partition} {bus} disagrees with its bit lines")
                    row = summary.get((corner, partition, bus))
                    if row is None:
                        fail(f"{summary_path}: no row for {corner} {partition} {bus}")
                    if (row[0] != count or abs(row[1] - stated_low) > 1e-3 or abs(row[2] - stated_high) > 1e-3
                            or abs(row[3] - spread) > 1e-3 or row[4] != stated):
                        fail(f"{summary_path}: {corner} {partition} {bus} disagrees with {path}")
                    result = "PASS" if spread <= spread_limit and high <= delay_limit else "FAIL"
                    if result != stated:
                        fail(f"{path}: {partition} {bus} is {stated} in the run, {result} against the limits")
                    failing += result == "FAIL"
                    bus_rows.append([corner, partition, bus, str(count), f"{low:.3f}", f"{high:.3f}",
                                     f"{delay_limit:.1f}", f"{spread:.3f}", f"{spread_limit:.1f}", result, RUN])
                    bit_rows.append([corner, partition, bus] + [f"{delays[bit]:.3f}" for bit in range(BITS)] + [RUN])
                    progress(f"{corner} {partition} {bus}: worst {high:.3f} ns, spread {spread:.3f} ns, {result}")
            if session != "PASS":
                progress(f"{corner} session of the run ended {session}")
        if len(summary) != len(CORNERS) * len(PARTITIONS) * len(BUSES):
            fail(f"{summary_path}: {len(summary)} rows, not {len(CORNERS) * len(PARTITIONS) * len(BUSES)}")
        # Tie the block's run to the patch
        if options.eco:
            report_path = top_signoff / "report.json"
            sources.add(f"signoff top {pathlib.Path(options.eco).stem}", report_path, identifies=True)
            try:
                inputs = json.loads(report_path.read_text())["inputs"]
            except (json.JSONDecodeError, KeyError) as error:
                fail(f"{report_path}: no inputs section ({error})")
            sources.add(f"patch {pathlib.Path(options.eco).stem}", options.eco, identifies=True)
            tie = eco_record(pathlib.Path(options.eco), pathlib.Path(options.eco_sources), inputs)
            if tie["problems"]:
                fail(f"{report_path}: {tie['problems'][0]}")
            progress(f"{options.eco}: sha256 {sources.identified[-1][2][:16]}, {len(tie['read'])} of its files "
                     f"read by the run")
    except Failure as error:
        print(f"gray-doc: FAIL {error}")
        return 1

    newer = [file for file in named.values()
             if pathlib.Path(file).is_file() and pathlib.Path(file).stat().st_mtime > summary_path.stat().st_mtime]
    run, path, digest, stamp = sources.identified[0]
    if options.eco:
        release = (f"This is release {options.release} of ``fmc_top``, the keep-all block: the base block's routed database "
                   f"with ``{options.eco}`` (sha256 {sources.identified[-1][2][:16]}) applied, signed off by the run "
                   f"in ``{top_signoff}``, with the partition's own run in ``{options.signoff}/fmc_group``. The "
                   f"flat run's reports are in ``{flat}``. ")
        measure, rewrite = "make eco1-flat-gray", "``make gray-doc-eco1``"
    else:
        release = ""
        measure, rewrite = "make flat-gray", "``make gray-doc``"
    notes = [f"The run's verdict was {verdict}."]
    if run_problems:
        notes = [notes[0] + " It listed these failures, which are not failures of a bus:", ""]
        notes += [f"* {escape(problem)}" for problem in run_problems]
    if newer:
        notes += ["", "Note that these inputs are newer than the run, so it may not show the current layout: "
                  + ", ".join(literal(file) for file in newer) + "."]
    text = "\n".join([
        f".. Generated by scripts/gray_doc.py from {flat}/flat_gray.txt, flat_gray_slow.txt and flat_gray_fast.txt\n",
        heading("Gray pointer buses", "="),
        "Each partition's lane buffer passes its write pointer from ``lane_clk`` to ``core_clk``, and its read "
        "pointer back, as 5-bit Gray codes through two-flop synchronizers. A bus is safe when every bit reaches "
        f"its first synchronizer stage within {delay_limit:.1f} ns of its source clock edge, and when the bits "
        f"arrive within {spread_limit:.1f} ns of each other, so that the synchronizer never samples a code that "
        "skipped a step. These are the eight buses of ``fmc_top`` on the final flat layout, measured by "
        f"``scripts/flat_gray.tcl`` (``{measure}``) at the slow and the fast corner in functional mode. {release}"
        f"The file was written by ``scripts/gray_doc.py`` at commit ``{commit}``, and {rewrite} writes "
        "it again.\n",
        heading("Buses", "-"),
        "Each bit's delay runs from the clock pin of its source flop to the D pin of its first synchronizer "
        "stage, the later of its rising and falling paths. Worst is the latest bit and Spread is the latest "
        f"less the earliest, both in ns. {failing} of {len(bus_rows)} bus checks fail.\n",
        table(["Corner", "Partition", "Bus", "Bits", "Earliest", "Worst", "Limit", "Spread", "Limit", "Result",
               "Run"], bus_rows),
        "\n".join(notes) + "\n",
        heading("Bits", "-"),
        "The delay of every bit, in ns.\n",
        table(["Corner", "Partition", "Bus"] + [f"Bit {bit}" for bit in range(BITS)] + ["Run"], bit_rows),
        heading("Run", "-"),
        f"The run is identified by its summary file. The corner files beside it are checked to be no newer. The "
        f"document was written at commit ``{commit}``, where -dirty means that tracked files differed from it."
        + (" The other rows are the block's sign-off run and the ECO's patch." if options.eco else "") + "\n",
        table(["Run", "Identified by", "sha256", "File time"],
              [[run, literal(path), digest, stamp] for run, path, digest, stamp in sources.identified]),
    ])
    try:
        finish("gray-doc", options.out, text)
    except Failure as error:
        print(f"gray-doc: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
