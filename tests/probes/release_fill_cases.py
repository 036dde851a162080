#!/usr/bin/env python3
# Cases of the release-fill probe: skewed markers with a long deskew timeout
#
# Each run holds six firings whose lane 1 marker comes 9 to 14 words after the
# other lanes' markers, with DESKEW_TIMEOUT at 255 so that only the high-water
# mark or a lost word can end a held firing. The seed picks the lane clock
# phases and offsets of the bench, so the runs differ in phase only.
# Outcomes are left open ("exact or abandoned"): the probe reports what the
# block did and judges nothing.

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "top"))
sys.path.insert(0, str(ROOT / "model"))

import gen_top_cases as base  # noqa: E402
import more_cases  # noqa: E402

SKEWS = (9, 10, 11, 12, 13, 14)
SPACING = 700


def write_case(folder, seed):
    case = more_cases.Case(f"fill_{seed}", seed=seed)
    case.folder = folder / f"fill_{seed}"
    base.start_case(case, 0, 2, 16, 0x22)
    case.write(base.DESKEW_TIMEOUT, 255)
    case.mark()
    for number, skew in enumerate(SKEWS):
        case.text(f"lane 1 marker {skew} words late")
        case.fire(100 + SPACING * number, number, 0, outcome=base.EITHER, cause="timeout_or_loss",
                  skews=(0, skew, 0, 0))
    case.wait_quiet(500)
    case.end()
    case.write_files()


def main():
    if len(sys.argv) < 3:
        print("usage: release_fill_cases.py FOLDER SEED [SEED ...]")
        return 2
    folder = pathlib.Path(sys.argv[1])
    for seed in sys.argv[2:]:
        write_case(folder, int(seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
