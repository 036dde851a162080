# ECO patch and the run that read its sources

import hashlib
import pathlib
import re
import shutil
import subprocess
import tempfile


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Tie an ECO patch to the patched sources that the run read
# The patch is taken back out of those sources and put in again, so a
# source that holds exactly this patch comes back unchanged. The tree's own
# copy of a file is only compared, because others may have edited it since.
def eco_record(patch, sources, inputs):
    record = {"patch": str(patch), "sources": str(sources), "missing": None,
              "files": [], "read": [], "problems": [], "notes": []}
    if not patch.is_file():
        record["missing"] = str(patch)
        return record
    record["sha256"] = sha256(patch)
    targets = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)
    if not targets:
        record["problems"].append(f"{patch} changes no file")
        return record
    record["files"] = targets
    for target in targets:
        key = f"{sources}/{target}"
        if key not in inputs:
            continue
        record["read"].append(target)
        if not (sources / target).is_file() or sha256(sources / target) != inputs[key]:
            record["problems"].append(f"{key} changed since the run read it")
    if not record["read"]:
        record["problems"].append(f"the run read none of the {len(targets)} files that {patch} changes "
                                  f"(no input under {sources}/)")
        return record

    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        for target in targets:
            if not (sources / target).is_file():
                record["problems"].append(f"{sources}/{target} missing")
                return record
            (scratch / target).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(sources / target, scratch / target)
        for direction in (["-R"], []):
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--batch", "-s", *direction,
                                     "-d", str(scratch), "-i", str(patch.absolute())], capture_output=True, text=True)
            if result.returncode != 0:
                what = "taken out of" if direction else "put back into"
                record["problems"].append(f"{patch} cannot be {what} the patched sources: "
                                          f"{(result.stdout + result.stderr).strip()[:200]}")
                return record
            if not direction:
                continue
            for target in targets:
                base = pathlib.Path(target)
                if not base.is_file() or sha256(base) != sha256(scratch / target):
                    record["notes"].append(f"{target} in the tree differs from the file that {patch} was applied to")
        for target in record["read"]:
            if sha256(scratch / target) != inputs[f"{sources}/{target}"]:
                record["problems"].append(f"{target} with {patch} applied is not the file that the run read")
    return record
