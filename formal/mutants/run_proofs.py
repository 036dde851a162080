#!/usr/bin/env python3
"""Formal proofs of the block's surviving mutants."""
import argparse
import concurrent.futures
import csv
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "formal" / "mutants"
SURVIVORS = ["m5", "m10", "m12", "m20", "m22", "m108"]
FAULT = ["m0"]
COLUMNS = ["job", "role", "scope", "expect", "timeout_seconds", "decides", "claim"]
ROLES = {"unit", "scope", "cover"}
STATUSES = {"PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT"}


def fail(message):
    print(f"mutant proofs: {message}", flush=True)
    print("MUTANT PROOFS FAIL", flush=True)
    sys.exit(1)


def read_jobs(mutant):
    path = HERE / mutant / "jobs.csv"
    if not path.is_file():
        fail(f"{mutant}: missing input {path.relative_to(ROOT)}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            fail(f"{mutant}: jobs.csv header is {reader.fieldnames}, not {COLUMNS}")
        jobs = list(reader)
    if not jobs:
        fail(f"{mutant}: jobs.csv lists no job")
    for job in jobs:
        if None in job.values() or None in job:
            fail(f"{mutant}: jobs.csv line of {job.get('job')} has the wrong number of fields")
        if job["role"] not in ROLES or job["expect"] not in ("pass", "fail") or job["decides"] not in ("yes", "no"):
            fail(f"{mutant}: jobs.csv line of {job['job']} has an unknown role, expect or decides value")
        if not re.fullmatch(r"[0-9]+", job["timeout_seconds"]):
            fail(f"{mutant}: jobs.csv line of {job['job']} has no timeout")
        if not (HERE / mutant / f"{job['job']}.sby").is_file():
            fail(f"{mutant}: missing job file {job['job']}.sby")
    if [job["decides"] for job in jobs].count("yes") != 1:
        fail(f"{mutant}: jobs.csv must mark exactly one job as deciding")
    return jobs


def mode_of(sby):
    match = re.search(r"^\s*mode\s+(\w+)", sby.read_text(), re.M)
    return match.group(1) if match else "unknown"


def prepare(mutant, out):
    folder = out / mutant
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    result = subprocess.run([sys.executable, str(HERE / "prepare.py"), str(folder), str(HERE / f"{mutant}.patch")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{mutant}: {result.stdout.strip()} {result.stderr.strip()}")
    for source in (HERE / "models", HERE / "common", HERE / mutant):
        for item in source.iterdir():
            if item.is_file():
                shutil.copyfile(item, folder / item.name)
    return folder


def run_job(folder, job):
    name = job["job"]
    limit = int(job["timeout_seconds"])
    log = folder / f"{name}.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            process.send_signal(signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                subprocess.run(["kill", "-9", "--", f"-{process.pid}"], check=False)
                process.wait()
            return "TIMEOUT", time.monotonic() - started, f"no result after {limit} s"
    seconds = time.monotonic() - started
    status_file = folder / name / "status"
    if not status_file.is_file():
        return "ERROR", seconds, f"no status file, see {log}"
    words = status_file.read_text().split()
    status = words[0] if words else "ERROR"
    if status not in STATUSES:
        return "ERROR", seconds, f"unparsed status '{status_file.read_text().strip()}'"
    text = log.read_text()
    detail = ""
    if status == "FAIL":
        failed = re.findall(r"failed assertion (\S+) at (\S+) step (\d+)", text)
        trace = re.findall(r"counterexample trace: (\S+)", text)
        unreached = re.findall(r"unreached cover statement (\S+) at (\S+)", text)
        if failed:
            path = trace[0] if trace else f"{name}/engine_0/trace.vcd"
            detail = f"assertion {failed[0][1]} fails at step {failed[0][2]}, trace {folder.name}/{path}"
        elif unreached:
            detail = f"cover {unreached[0][1]} not reached"
        else:
            return "ERROR", seconds, f"FAIL without an assertion, trace or cover line, see {log}"
    elif status == "PASS":
        reached = re.findall(r"reached cover statement \S+ at (\S+) step (\d+)", text)
        if reached:
            detail = "covers reached at steps " + ", ".join(step for _, step in reached)
        elif "induction" in text.lower() or "pdr" in text.lower() or "abc" in text.lower():
            detail = "proved"
    return status, seconds, detail


def trace_table(vcd, limit=40):
    """Top-level signals of a counterexample trace, one line per step."""
    names, widths, values, steps = {}, {}, {}, []
    scope_depth = 0
    current = {}
    time_now = None
    try:
        lines = vcd.read_text().splitlines()
    except OSError:
        return [f"cannot read {vcd}"]
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope_depth += 1
        elif words[0] == "$upscope":
            scope_depth -= 1
        elif words[0] == "$var" and scope_depth == 1 and len(words) >= 5:
            names[words[3]] = words[4]
            widths[words[3]] = int(words[2])
        elif words[0].startswith("#"):
            if time_now is not None:
                steps.append((time_now, dict(current)))
            time_now = int(words[0][1:])
        elif words[0][0] in "01xz" and words[0][1:] in names:
            current[words[0][1:]] = words[0][0]
        elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
            current[words[1]] = words[0][1:]
    if time_now is not None:
        steps.append((time_now, dict(current)))
    shown = sorted((name, code) for code, name in names.items() if not name.startswith("_"))
    table = ["step " + " ".join(name for name, _ in shown)]
    for number, (_, state) in enumerate(steps[:limit]):
        cells = []
        for name, code in shown:
            bits = state.get(code, "x")
            cells.append(f"{int(bits, 2):x}" if set(bits) <= {"0", "1"} and widths[code] > 1 else bits)
        table.append(f"{number:>4} " + " ".join(cells))
    return table


def main():
    parser = argparse.ArgumentParser(description="Formal proofs of the block's surviving mutants")
    parser.add_argument("--only", nargs="+", help="survivors to run, such as m5 m108")
    parser.add_argument("--fault", action="store_true", help="run the proofs of a mutant that the bench catches")
    parser.add_argument("--jobs", type=int, default=4, help="solver processes at once")
    parser.add_argument("--out", default="build/mutant_proofs")
    arguments = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("yosys") is None:
        fail("sby or yosys is not installed")
    mutants = FAULT if arguments.fault else (arguments.only or SURVIVORS)
    for mutant in mutants:
        if mutant not in SURVIVORS + FAULT:
            fail(f"unknown mutant {mutant}")
    out = ROOT / arguments.out
    plans = {}
    for mutant in mutants:
        plans[mutant] = read_jobs(mutant)
    folders = {}
    for mutant in mutants:
        print(f"mutant proofs: preparing {mutant}", flush=True)
        folders[mutant] = prepare(mutant, out)

    print(f"mutant proofs: {sum(len(jobs) for jobs in plans.values())} jobs, {arguments.jobs} at once", flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for mutant in mutants:
            for job in plans[mutant]:
                futures[pool.submit(run_job, folders[mutant], job)] = (mutant, job)
        for future in concurrent.futures.as_completed(futures):
            mutant, job = futures[future]
            status, seconds, detail = future.result()
            results[(mutant, job["job"])] = (status, seconds, detail)
            print(f"mutant proofs: {mutant} {job['job']} {status} in {seconds:.0f} s {detail}".rstrip(), flush=True)

    failed = False
    table = out / "summary.txt"
    lines = [f"{'mutant':<7} {'job':<28} {'role':<6} {'mode':<6} {'expect':<6} {'status':<8} {'seconds':>8}  detail"]
    for mutant in mutants:
        for job in plans[mutant]:
            status, seconds, detail = results[(mutant, job["job"])]
            mode = mode_of(HERE / mutant / f"{job['job']}.sby")
            lines.append(f"{mutant:<7} {job['job']:<28} {job['role']:<6} {mode:<6} {job['expect']:<6} {status:<8} "
                         f"{seconds:>8.0f}  {detail}")
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)

    # One line for each survivor, from its deciding job
    for mutant in mutants:
        for job in plans[mutant]:
            status, seconds, detail = results[(mutant, job["job"])]
            if status not in ("PASS", "FAIL"):
                print(f"mutant proofs: {mutant} {job['job']} is undecided ({status}: {detail})", flush=True)
                failed = True
            elif status.lower() != job["expect"]:
                print(f"mutant proofs: {mutant} {job['job']} gave {status}, the record expects {job['expect'].upper()}"
                      f" {detail}".rstrip(), flush=True)
                failed = True
        decider = next(job for job in plans[mutant] if job["decides"] == "yes")
        status, seconds, detail = results[(mutant, decider["job"])]
        mode = mode_of(HERE / mutant / f"{decider['job']}.sby")
        if status == "PASS" and mode == "prove":
            verdict = "PROVED"
        elif status == "PASS" and mode == "cover":
            verdict = "REACHABLE"
        elif status == "FAIL" and mode == "prove":
            verdict = "COUNTEREXAMPLE"
        else:
            verdict = "UNDECIDED"
            failed = True
        refuted = "refutes: " if verdict == "COUNTEREXAMPLE" else ""
        print(f"MUTANT {mutant[1:]} {verdict} by {decider['job']} ({decider['scope']}, {status} in {seconds:.0f} s): "
              f"{refuted}{decider['claim']}", flush=True)
    # Counterexamples that the record does not expect
    for mutant in mutants:
        for job in plans[mutant]:
            status, seconds, detail = results[(mutant, job["job"])]
            if status == "FAIL" and job["expect"] == "pass":
                vcd = folders[mutant] / job["job"] / "engine_0" / "trace.vcd"
                print(f"mutant proofs: counterexample of {mutant} {job['job']} ({vcd.relative_to(ROOT)}):", flush=True)
                for line in trace_table(vcd):
                    print(f"  {line}", flush=True)
    print("MUTANT PROOFS FAIL" if failed else "MUTANT PROOFS PASS", flush=True)
    sys.exit(1 if failed else 0)


main()
