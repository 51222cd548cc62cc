#!/usr/bin/env python3
"""Power estimate of a placed or clock-tree database, with the activity of an earlier bench run.

The activity files of check-power's runs (ACTIVITY_DIR/TEST.activity.tcl) are
reused for the pins whose instances the database holds. Pins of cells that the
database lacks are dropped, and the cells that only it holds get the activity
that OpenSTA propagates from their inputs. Parasitics are estimated from
placement, so only databases at the same stage compare.
"""

import argparse
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import power_tables
from gatesim import CheckError, run
from power_ratios import RUNS, measure

HERE = Path(__file__).resolve().parent

NAMES_TCL = """read_db $::env(DB)
set channel [open $::env(NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel [$inst getName]
}
close $channel
"""


def instance_names(database, work):
    script = work / "names.tcl"
    script.write_text(NAMES_TCL)
    names = work / "names.txt"
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work, timeout=600,
        env={**os.environ, "DB": str(database), "NAMES": str(names)})
    return set(unescaped(name) for name in names.read_text().split("\n")) - {""}


def unescaped(name):
    return name.replace("\\", "")


def filtered(source, names, target):
    """The activity file with only the pins of instances in names. Returns (kept, dropped)."""
    kept = dropped = 0
    lines = []
    for line in source.read_text().split("\n"):
        match = re.match(r"^set_power_activity -pins \[get_pins \{(.*)\}\] (.*)$", line)
        if not match:
            lines.append(line)
            continue
        pins = [pin for pin in match.group(1).split(" ") if pin]
        present = [pin for pin in pins if unescaped(pin.rsplit("/", 1)[0]) in names]
        kept += len(present)
        dropped += len(pins) - len(present)
        if present:
            lines.append(f"set_power_activity -pins [get_pins {{{' '.join(present)}}}] {match.group(2)}")
    target.write_text("\n".join(lines))
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--activity-dir", type=Path, required=True,
                        help="work folder of a check-power run, with its TEST.activity.tcl files")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tables", type=Path, required=True)
    args = parser.parse_args()

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    try:
        if not args.db.is_file():
            raise CheckError(f"{args.db} not found")
        names = instance_names(args.db.resolve(), work)
        activities = {}
        for test in RUNS:
            source = args.activity_dir / f"{test}.activity.tcl"
            if not source.is_file():
                raise CheckError(f"{source} not found")
            activities[test] = work / f"{test}.activity.tcl"
            kept, dropped = filtered(source, names, activities[test])
            print(f"{test}: activity of {kept} pins kept, {dropped} of cells not in {args.db.name} dropped")
        with ThreadPoolExecutor(max_workers=3) as pool:
            powers = dict(zip(RUNS, pool.map(
                lambda test: measure(args.db.resolve(), None, activities[test], work, test,
                                     work / f"{test}.breakdown.csv"), RUNS)))
        cells = {test: sum(powers[test]["groups"][group][3] for group in ("Sequential", "Combinational", "Clock", "Pad"))
                 * 1e3 for test in RUNS}
        lines = power_tables.write({test: work / f"{test}.breakdown.csv" for test in RUNS}, cells, args.tables,
                                   f"Standard-cell power of {args.db}, parasitics estimated from placement, "
                                   f"typical corner, activity of {args.activity_dir}")
    except CheckError as error:
        print(f"error: {error}")
        print("stage power: FAIL")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
