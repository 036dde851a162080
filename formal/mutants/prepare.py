#!/usr/bin/env python3
"""Write a gold and a gate copy of the RTL for a mutant proof.

usage: prepare.py OUT [PATCH]

Copies the design's sources (design.json) into OUT/gold and OUT/gate,
applies PATCH (a unified diff against the repository, as `patch -p1`
reads it) to the gate copy only, and renames every module of each copy
with the prefix gold_ or gate_, so that both can be read into one design.
The package fmc_pkg and the clock gate cell keep their names. A file that
the patch adds is kept in the gate copy. OUT/gold.files and OUT/gate.files
list each copy's sources in the design's order, the package first.
The repository's own files are never written.
"""
import json
import pathlib
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"prepare: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: prepare.py OUT [PATCH]")
    root = pathlib.Path(__file__).resolve().parents[2]
    out = pathlib.Path(sys.argv[1]).absolute()
    patch = pathlib.Path(sys.argv[2]).resolve() if len(sys.argv) == 3 else None
    try:
        files = json.load(open(root / "design.json"))["files"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the file list of design.json: {error}")
    for copy in ("gold", "gate"):
        tree = out / f"{copy}_tree"
        shutil.rmtree(tree, ignore_errors=True)
        for name in files:
            source = root / name
            if not source.is_file():
                fail(f"missing input: {name}")
            (tree / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, tree / name)
        listed = list(files)
        if copy == "gate" and patch is not None:
            if not patch.is_file():
                fail(f"missing patch: {patch}")
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(tree), "-i", str(patch)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"the patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")
            for added in sorted(tree.rglob("*.sv")):
                name = str(added.relative_to(tree))
                if name not in listed:
                    listed.insert(len(listed) - 1, name)
            if all((tree / name).read_text() == (root / name).read_text() for name in files if (tree / name).is_file()) \
                    and len(listed) == len(files):
                fail("the patch changes nothing")
        modules = set()
        for name in listed:
            modules.update(re.findall(r"^\s*module\s+(\w+)", (tree / name).read_text(), re.M))
        modules.discard("fmc_pkg")
        pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
        target = out / copy
        shutil.rmtree(target, ignore_errors=True)
        target.mkdir(parents=True)
        written = []
        for name in listed:
            text = (tree / name).read_text()
            if pathlib.Path(name).name != "fmc_pkg.sv":
                text = pattern.sub(lambda match: f"{copy}_{match.group(1)}", text)
            path = target / pathlib.Path(name).name
            path.write_text(f"// Written by formal/mutants/prepare.py from {name}\n" + text)
            written.append(str(path))
        (out / f"{copy}.files").write_text("\n".join(written) + "\n")
        shutil.rmtree(tree)
    print(f"prepare: {out}/gold and {out}/gate written" + (f", {patch.name} applied to gate" if patch else ""))


main()
