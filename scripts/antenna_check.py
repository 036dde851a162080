"""Read the strict antenna run's report and fail on any violation.

The run is the kit's antenna deck with a driver or a diode counted only from
the metal that joins it to the gate (flow/antenna.mk builds that copy). Each
item of the report is a gate over the deck's own limit on one layer step.
This script lists every such gate with its cumulative ratio on that step,
writes a summary, and exits with 1 when:
- the report or the run's log is missing, or the log does not reach the
  deck's last rule (the run stopped);
- the report has no antenna categories (it is not this deck's);
- an item carries no ratio for its step, or the ratio is not a number;
- any item is reported at all.

Usage: antenna_check.py REPORT LOG DESIGN SUMMARY
Run with the Python that has the klayout module ($PYTHON_EXE).
"""

import math
import re
import sys

import klayout.rdb as rdb

# The deck's cumulative steps: the category's layer and the ratio it reads
STEP_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
LAST_RULE = "Executing rule Ant.i"
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"antenna check FAILED: {message}")
    sys.exit(1)


def gate_box(text):
    """Lower-left corner and size of a gate polygon given as x,y;x,y;..."""
    points = [tuple(float(v) for v in pair.split(",")) for pair in text.split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs) - min(xs), max(ys) - min(ys)


def main():
    if len(sys.argv) != 5:
        fail("usage: antenna_check.py REPORT LOG DESIGN SUMMARY")
    report, log, design, summary = sys.argv[1:]
    try:
        with open(log) as channel:
            log_text = channel.read()
    except OSError as error:
        fail(f"no run log: {error}")
    if LAST_RULE not in log_text:
        fail(f"the run's log {log} does not reach '{LAST_RULE}': the deck stopped")
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:  # klayout raises RuntimeError and others
        fail(f"report {report} unreadable: {error}")
    categories = {}
    for category in database.each_category():
        categories[category.rdb_id()] = category.name()
    if not any(name.startswith("Ant.") for name in categories.values()):
        fail(f"report {report} has no antenna categories")

    gates = {}
    for item in database.each_item():
        name = categories.get(item.category_id())
        if name is None:
            fail(f"item in unknown category {item.category_id()}")
        values = {}
        box = None
        for value in item.each_value():
            tag = database.tag_name(value.tag_id) if value.tag_id else ""
            text = value.to_s()
            match = POLYGON.match(text)
            if match and not tag:
                box = gate_box(match.group(1))
            elif tag:
                values[tag] = text
        step = name.split("_", 1)[1] if "_" in name else ""
        ratio_tag = STEP_RATIOS.get(step)
        ratio = None
        if ratio_tag is not None:
            if ratio_tag not in values:
                fail(f"{name} item carries no {ratio_tag}")
            number = values[ratio_tag].removeprefix("float: ")
            try:
                ratio = float(number)
            except ValueError:
                fail(f"{name} item has ratio '{values[ratio_tag]}'")
            if not math.isfinite(ratio):
                fail(f"{name} item has ratio {ratio}")
        if box is None:
            fail(f"{name} item has no gate polygon")
        key = tuple(round(v, 3) for v in box)
        gates.setdefault(key, []).append((name, ratio))

    lines = [f"strict antenna reading of {design}: {len(gates)} gates over the limit"]
    for (x, y, w, h), hits in sorted(gates.items()):
        worst = max(hits, key=lambda hit: -1 if hit[1] is None else hit[1])
        rules = ", ".join(name for name, _ in hits)
        figure = "" if worst[1] is None else f", worst {worst[1]:.1f} at {worst[0]}"
        lines.append(f"gate at ({x:.3f}, {y:.3f}) size {w:.3f} x {h:.3f} um{figure}; rules: {rules}")
    with open(summary, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if gates:
        fail(f"{len(gates)} gates of {design} over the antenna limit, see {summary}")
    print(f"antenna check passed: {design} has no gate over the limit")


if __name__ == "__main__":
    main()
