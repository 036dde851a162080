# Stage a level's sign-off outputs for the hand-off

import datetime
import hashlib
import json
import pathlib
import shutil
import sys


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
    level, work = sys.argv[1], pathlib.Path(sys.argv[2])
    signoff = pathlib.Path("build/signoff") / level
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
    if report["name"] != level:
        fail(f"{report_file} is a report of {report['name']}")
    inputs = report["inputs"]
    print(f"stage: {level} sign-off {report['verdict']}, report written {written:%Y-%m-%d %H:%M:%S} UTC")
    if report["verdict"] != "PASS":
        notes.append(f"sign-off verdict {report['verdict']}")
    if report.get("not_run"):
        notes.append(f"sign-off checks not run: {', '.join(report['not_run'])}")

    # Copy the layout and its stream
    # Both must be the files that sign-off read.
    for name, source, key in (
        ("final.odb", signoff / "layout/final.odb", f"build/{level}/final.odb"),
        ("final.gds", pathlib.Path(f"build/{level}/final.gds"), f"build/{level}/final.gds"),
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
    if level == "fmc_top":
        group = work / "fmc_group"
        if not (group / "stage.json").is_file():
            fail("stage fmc_group first")
        key = "build/fmc_group/final.gds"
        if inputs.get(key) != sha256(group / "final.gds"):
            fail(f"the block was signed off with another {key}")
        key = "build/signoff/fmc_group/report.json"
        if inputs.get(key) != json.loads((group / "stage.json").read_text())["report_sha256"]:
            notes.append("the block was signed off against an earlier partition report on the same GDS")

    # Check that no new run started meanwhile
    if not report_file.is_file() or sha256(report_file) != report_sha:
        fail(f"{report_file} changed while staging, a new sign-off run is under way")

    record = {
        "level": level,
        "report_sha256": report_sha,
        "report_written": f"{written:%Y-%m-%dT%H:%M:%SZ}",
        "verdict": report["verdict"],
        "signoff_version": report["version"],
        "spef_corners": extracted,
        "notes": notes,
    }
    (staged / "stage.json").write_text(json.dumps(record, indent=2) + "\n")
    for note in notes:
        print(f"stage: note: {level} {note}")
    print(f"stage: {level} staged in {staged}")


if __name__ == "__main__":
    main()
