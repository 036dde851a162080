# Stage a level's sign-off outputs for the hand-off

import argparse
import datetime
import hashlib
import json
import pathlib
import shutil
import sys

from eco import eco_record


def fail(text):
    print(f"stage: FAIL {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy(source, target):
    if not source.is_file():
        fail(f"missing input: {source}")
    shutil.copyfile(source, target)
    return sha256(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="folder of the level's views")
    parser.add_argument("work")
    parser.add_argument("--design", help="module of the level (default: the level)")
    parser.add_argument("--signoff", help="sign-off folder (default: build/signoff/LEVEL)")
    parser.add_argument("--build", help="build folder with final.gds (default: build/DESIGN)")
    parser.add_argument("--run", help="name in the sign-off report (default: the level)")
    parser.add_argument("--eco", help="patch that the block was built with")
    parser.add_argument("--eco-sources", default="build/eco1/src", help="patched copy of the sources")
    options = parser.parse_args()
    level, work = options.level, pathlib.Path(options.work)
    design = options.design or level
    signoff = pathlib.Path(options.signoff or f"build/signoff/{level}")
    build = pathlib.Path(options.build or f"build/{design}")
    run_name = options.run or level
    staged = work / level
    staged.mkdir(parents=True, exist_ok=True)
    notes = []

    # Copy the report first
    # A new sign-off run empties its folder first, so a report that is the
    # same after every copy proves the copies belong to it.
    report_file = signoff / "report.json"
    if not report_file.is_file():
        fail(f"missing input: {report_file}")
    written = datetime.datetime.fromtimestamp(report_file.stat().st_mtime, datetime.timezone.utc)
    report_sha = copy(report_file, staged / "report.json")
    report = json.loads((staged / "report.json").read_text())
    for key in ("name", "verdict", "version", "inputs"):
        if key not in report:
            fail(f"{report_file} has no '{key}'")
    if report["name"] != run_name:
        fail(f"{report_file} is a report of {report['name']}, not {run_name}")
    if report.get("top", design) != design:
        fail(f"{report_file} signs off the module {report['top']}, not {design}")
    inputs = report["inputs"]
    print(f"stage: {level} sign-off {report['verdict']}, report written {written:%Y-%m-%d %H:%M:%S} UTC")
    if report["verdict"] != "PASS":
        held = {}
        for name, check in report.get("checks", {}).items():
            if check.get("status") not in ("pass", "n/a"):
                held.setdefault(check.get("status"), []).append(name)
        detail = "; ".join(f"{status}: {', '.join(names)}" for status, names in sorted(held.items()))
        notes.append(f"sign-off verdict {report['verdict']}" + (f" ({detail})" if detail else ""))
    if report.get("not_run"):
        notes.append(f"sign-off checks not run: {', '.join(report['not_run'])}")

    # Copy the layout and its stream
    # Both must be the files that sign-off read.
    for name, source, key in (
        ("final.odb", signoff / "layout/final.odb", f"{build}/final.odb"),
        ("final.gds", build / "final.gds", f"{build}/final.gds"),
    ):
        digest = copy(source, staged / name)
        if key not in inputs:
            fail(f"{report_file} lists no input {key}")
        if inputs[key] != digest:
            fail(f"{source} is not the file that sign-off read ({key} changed since)")
        print(f"stage: {name} matches the sign-off input {key}")

    # Copy the parasitics of every corner that sign-off timed
    timed = sorted({path.name for path in signoff.glob("timing/*/*") if path.is_dir()})
    if not timed:
        fail(f"no timing corners under {signoff}/timing")
    extracted = sorted(path.stem for path in signoff.glob("parasitics/*.spef"))
    for corner in timed:
        if corner not in extracted:
            fail(f"sign-off timed {corner} but wrote no {corner}.spef")
    for corner in extracted:
        copy(signoff / f"parasitics/{corner}.spef", staged / f"{corner}.spef")
    print(f"stage: parasitics at {', '.join(extracted)}")

    # Tie the block to the partition run it was signed off with
    if design == "fmc_top":
        group = work / "fmc_group"
        if not (group / "stage.json").is_file():
            fail("stage fmc_group first")
        key = "build/fmc_group/final.gds"
        if inputs.get(key) != sha256(group / "final.gds"):
            fail(f"the block was signed off with another {key}")
        key = "build/signoff/fmc_group/report.json"
        if inputs.get(key) != json.loads((group / "stage.json").read_text())["report_sha256"]:
            notes.append("the block was signed off against an earlier partition report on the same GDS")

    # Tie the block to its ECO
    eco = None
    if options.eco:
        eco = eco_record(pathlib.Path(options.eco), pathlib.Path(options.eco_sources), inputs)
        if eco["missing"]:
            fail(f"missing input: {eco['missing']}")
        if not eco["problems"]:
            print(f"stage: {options.eco} ties to the run, which read {len(eco['read'])} of the "
                  f"{len(eco['files'])} files it changes")

    # Check that no new run started meanwhile
    if not report_file.is_file() or sha256(report_file) != report_sha:
        fail(f"{report_file} changed while staging, a new sign-off run is under way")

    record = {
        "level": level,
        "design": design,
        "run": run_name,
        "signoff": str(signoff),
        "build": str(build),
        "report_sha256": report_sha,
        "report_written": f"{written:%Y-%m-%dT%H:%M:%SZ}",
        "verdict": report["verdict"],
        "signoff_version": report["version"],
        "spef_corners": extracted,
        "notes": notes,
    }
    if eco:
        record["eco"] = eco
    (staged / "stage.json").write_text(json.dumps(record, indent=2) + "\n")
    for note in notes + (eco["notes"] if eco else []):
        print(f"stage: note: {level} {note}")
    for problem in eco["problems"] if eco else []:
        print(f"stage: eco problem, the check will fail: {problem}")
    print(f"stage: {level} staged in {staged}")


if __name__ == "__main__":
    main()
