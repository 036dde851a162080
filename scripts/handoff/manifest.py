# Hand-off manifest

import hashlib
import json
import pathlib
import subprocess
import sys

LEVELS = ("fmc_group", "fmc_top")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def maker(name):
    if name.endswith(".gds"):
        return "scripts/handoff/gds.py"
    if name.endswith(".lib"):
        return "scripts/handoff/liberty.tcl"
    if name.endswith(".sdc"):
        return "scripts/handoff/sdc.tcl"
    if name.endswith(".spef"):
        return "copied from sign-off"
    return "scripts/handoff/physical.tcl"


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"manifest: FAIL git {' '.join(arguments)}: {result.stderr.strip()}")
        sys.exit(1)
    return result.stdout


def main():
    folder = pathlib.Path(sys.argv[1])

    # Find the commit and the sign-off runs
    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += "-dirty"
    runs = {}
    for level in LEVELS:
        stage = folder / "work" / level / "stage.json"
        if not stage.is_file():
            print(f"manifest: FAIL missing {stage}")
            sys.exit(1)
        runs[level] = json.loads(stage.read_text())

    lines = [
        "# FMC hand-off views",
        "# Written by scripts/handoff/manifest.py. The sign-off report has no run number,",
        "# so a run is named by its level and the time its report.json was written.",
        f"commit {commit}",
    ]
    for level, run in runs.items():
        lines.append(
            f"run {level}@{run['report_written']} verdict {run['verdict']} signoff {run['signoff_version']} "
            f"report.json sha256 {run['report_sha256']}"
        )
        lines += [f"note {level}: {note}" for note in run["notes"]]
    lines.append("")
    lines.append("# sha256 bytes file run made-by")

    # List every view
    count = 0
    for level in LEVELS:
        for path in sorted((folder / level).iterdir()):
            name = f"{level}/{path.name}"
            run = f"{level}@{runs[level]['report_written']}"
            lines.append(f"{sha256(path)} {path.stat().st_size} {name} {run} {maker(path.name)}")
            count += 1
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {count} files listed in {folder / 'MANIFEST.txt'}, commit {commit}")


if __name__ == "__main__":
    main()
