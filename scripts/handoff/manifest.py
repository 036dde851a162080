# Hand-off manifest

import hashlib
import json
import pathlib
import subprocess
import sys

LEVELS = ("fmc_group", "fmc_top", "fmc_top_eco1")
CONTENTS = {
    "fmc_group": "the partition of both block configurations",
    "fmc_top": "the base block, with release 1.0's function",
    "fmc_top_eco1": "the keep-all block, with release 1.1's function: the base block's routed database with the ECO below",
}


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
        runs[level]["name"] = f"{runs[level].get('run', level)}@{runs[level]['report_written']}"

    lines = [
        "# FMC hand-off views",
        "# Written by scripts/handoff/manifest.py. The sign-off report has no run number,",
        "# so a run is named by the name in its report.json and the time that file was written.",
    ]
    for level in LEVELS:
        lines.append(f"# {level}/ holds {CONTENTS[level]}.")
    lines += [
        "# The files in fmc_top_eco1/ keep the module's name fmc_top, so they replace",
        "# those of fmc_top/ one for one, and the partition's views serve both configurations.",
        f"commit {commit}",
    ]
    for level, run in runs.items():
        lines.append(
            f"run {run['name']} verdict {run['verdict']} signoff {run['signoff_version']} "
            f"report.json sha256 {run['report_sha256']} views {level}/"
        )
    for level, run in runs.items():
        eco = run.get("eco")
        if eco:
            lines.append(f"eco {level}/ patch {eco['patch']} sha256 {eco['sha256']} files {len(eco['files'])} "
                         f"read {len(eco['read'])} problems {len(eco['problems'])} run {run['name']}")
    for level, run in runs.items():
        lines += [f"note {level}: {note}" for note in run["notes"]]
        eco = run.get("eco", {})
        lines += [f"note {level}: eco: {note}" for note in eco.get("notes", [])]
        lines += [f"note {level}: eco problem: {problem}" for problem in eco.get("problems", [])]
    lines.append("")
    lines.append("# sha256 bytes file run made-by")

    # List every view
    count = 0
    for level in LEVELS:
        for path in sorted((folder / level).iterdir()):
            name = f"{level}/{path.name}"
            lines.append(f"{sha256(path)} {path.stat().st_size} {name} {runs[level]['name']} {maker(path.name)}")
            count += 1
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {count} files listed in {folder / 'MANIFEST.txt'}, commit {commit}")


if __name__ == "__main__":
    main()
