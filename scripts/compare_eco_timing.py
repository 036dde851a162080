#!/usr/bin/env python3
"""Compare the block ECO's endpoint slacks with the sign-off run's."""
import argparse
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def fail(message):
    print(f"ECO TIMING FAIL: {message}")
    sys.exit(1)


def read_eco(path):
    slacks = {"max": {}, "min": {}}
    if not path.is_file():
        fail(f"missing report {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in slacks:
            fail(f"{path}:{number}: unparsed line '{line}'")
        slacks[fields[0]][fields[2]] = float(fields[1])
    return slacks


def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    if not path.is_file():
        fail(f"missing sign-off facts {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6 or fields[1] not in slacks:
            fail(f"{path}:{number}: unparsed slack line")
        side, value, endpoint = fields[1], float(fields[4]), fields[5]
        if endpoint not in slacks[side] or value < slacks[side][endpoint]:
            slacks[side][endpoint] = value
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_reports", type=pathlib.Path)
    parser.add_argument("signoff_timing", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.020)
    args = parser.parse_args()

    worst_gap = 0.0
    misses = 0
    for mode in MODES:
        for corner, folder in CORNERS.items():
            eco = read_eco(args.eco_reports / f"eco_timing_{mode}_{corner}.txt")
            signoff = read_signoff(args.signoff_timing / mode / folder / "sta.tsv")
            for side in ("max", "min"):
                if not signoff[side]:
                    fail(f"no {side} slacks in sign-off {mode} {corner}")
                worst = sorted(signoff[side].items(), key=lambda item: item[1])[: args.count]
                print(f"{mode} {corner} {'setup' if side == 'max' else 'hold'}: {args.count} worst sign-off endpoints")
                for endpoint, value in worst:
                    if endpoint not in eco[side]:
                        print(f"  {value:8.4f}  not in the ECO report  {endpoint}")
                        misses += 1
                        continue
                    gap = eco[side][endpoint] - value
                    worst_gap = max(worst_gap, abs(gap))
                    mark = "" if abs(gap) <= args.tolerance else "  OVER"
                    misses += bool(mark)
                    print(f"  {value:8.4f}  eco {eco[side][endpoint]:8.4f}  gap {gap:+.4f}{mark}  {endpoint}")
    print(f"FIGURE eco_signoff_gap_ns {worst_gap:.4f}")
    if misses:
        fail(f"{misses} endpoints differ by more than {args.tolerance} ns or are missing")
    print("ECO TIMING PASS")


if __name__ == "__main__":
    main()
