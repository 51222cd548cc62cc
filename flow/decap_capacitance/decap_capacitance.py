#!/usr/bin/env python3
"""Small-signal VDD to VSS capacitance of the kit's decap cells, per cell and for the block."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
DECK = HERE / "decap.cir"
CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]

# Model section, supply (V) and temperature (C), as the Liberty corners
CORNERS = {
    "typical": ("mos_tt", 1.20, 25),
    "slow": ("mos_ss", 1.08, 125),
    "fast": ("mos_ff", 1.32, -40),
}

FREQUENCY_SPREAD = 0.01
SUPPLY_NODES = {"VDD": "vdd", "VSS": "0"}


class CheckError(Exception):
    pass


def kit_files():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2"
    files = {
        "models": kit / "libs.tech/ngspice/models",
        "corners": kit / "libs.tech/ngspice/models/cornerMOSlv.lib",
        "osdi": kit / "libs.tech/ngspice/osdi/psp103.osdi",
        "osdi_nqs": kit / "libs.tech/ngspice/osdi/psp103_nqs.osdi",
        "cells": kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
    }
    for path in files.values():
        if not path.exists():
            raise CheckError(f"missing kit file {path}")
    return files


def subckt_ports(cells_file, cell):
    """Port names of a cell, with continuation lines joined."""
    text = re.sub(r"\n\+", " ", cells_file.read_text())
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", text, flags=re.M | re.I)
    if not match:
        raise CheckError(f"no cell {cell} in {cells_file}")
    ports = [port for port in match.group(1).split() if "=" not in port]
    if sorted(port.upper() for port in ports) != ["VDD", "VSS"]:
        raise CheckError(f"{cell} has ports {' '.join(ports)}, not exactly VDD and VSS")
    return ports


def simulate(ngspice, files, cell, corner, work):
    section, voltage, temperature = CORNERS[corner]
    ports = subckt_ports(files["cells"], cell)
    values = {
        "MODELS": str(files["models"]),
        "SECTION": section,
        "CELLS": str(files["cells"]),
        "TEMPERATURE": str(temperature),
        "VOLTAGE": f"{voltage:.2f}",
        "NODES": " ".join(SUPPLY_NODES[port.upper()] for port in ports),
        "CELL": cell,
        "OSDI": str(files["osdi"]),
        "OSDI_NQS": str(files["osdi_nqs"]),
    }
    deck = DECK.read_text()
    for key, value in values.items():
        deck = deck.replace(f"@{key}@", value)
    left = re.findall(r"@\w+@", deck)
    if left:
        raise CheckError(f"{DECK.name} keeps unfilled fields {' '.join(sorted(set(left)))}")

    deck_file = work / f"{cell}_{corner}.cir"
    deck_file.write_text(deck)
    log_file = deck_file.with_suffix(".log")

    # Skip every .spiceinit, so that the deck alone decides what is loaded.
    # A user's or the kit's init file would load the OSDI models a second time.
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run([ngspice, "-n", "-b", deck_file.name], cwd=work, env=environment,
                                capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise CheckError(f"ngspice timed out on {cell}, {corner} corner")
    output = result.stdout + result.stderr
    log_file.write_text(output)

    found = dict(re.findall(r"^capacitance_(1MHz|10MHz)\s+(\S+)\s*$", output, flags=re.M))
    if result.returncode != 0 or len(found) != 2:
        tail = "\n".join(output.splitlines()[-15:])
        raise CheckError(f"ngspice gave no capacitance for {cell}, {corner} corner "
                         f"(exit {result.returncode})\n{tail}")
    try:
        low = float(found["1MHz"])
        high = float(found["10MHz"])
    except ValueError:
        raise CheckError(f"unreadable capacitance for {cell}, {corner} corner: {found}")
    if not (math.isfinite(low) and low > 0):
        raise CheckError(f"capacitance of {cell} at the {corner} corner is {low} F")
    if abs(high - low) > FREQUENCY_SPREAD * low:
        raise CheckError(f"{cell} at the {corner} corner gives {low:.4e} F at 1 MHz and {high:.4e} F at 10 MHz")
    return low


def counts_from_log(log):
    """Decap cells by master, from the FLW-0991 lines of flow/decap.tcl."""
    if not log.is_file():
        raise CheckError(f"no decap log {log} (run make eco, or give the counts with --count)")
    counts = {}
    for count, cell in re.findall(r"FLW-0991\] Decap: (\d+) (\S+),", log.read_text()):
        counts[cell] = int(count)
    if not counts:
        raise CheckError(f"no decap counts (FLW-0991) in {log}")
    return counts


def parse_count(text):
    match = re.fullmatch(r"(\S+)=(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not CELL=COUNT")
    return match.group(1), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", choices=[*CORNERS, "all"], default="typical")
    parser.add_argument("--cell", action="append", help="cell to simulate (default: decap_4 and decap_8)")
    parser.add_argument("--count", action="append", type=parse_count, default=[], metavar="CELL=COUNT",
                        help="cells of one master in the block")
    parser.add_argument("--decap-log", type=Path, help="log of flow/decap.tcl to read the counts from")
    parser.add_argument("--keep", type=Path, help="directory to keep the decks and ngspice logs in")
    args = parser.parse_args()

    counts = counts_from_log(args.decap_log) if args.decap_log else {}
    for cell, count in args.count:
        if cell in counts:
            raise CheckError(f"count of {cell} given twice")
        counts[cell] = count
    cells = list(dict.fromkeys(args.cell or CELLS))
    cells += [cell for cell in counts if cell not in cells]
    corners = list(CORNERS) if args.corner == "all" else [args.corner]

    ngspice = shutil.which("ngspice")
    if not ngspice:
        raise CheckError("ngspice is not installed")
    files = kit_files()

    # Per-cell figures
    capacitance = {}
    with tempfile.TemporaryDirectory(prefix="decap_capacitance_") as scratch:
        work = args.keep or Path(scratch)
        work.mkdir(parents=True, exist_ok=True)
        for corner in corners:
            for cell in cells:
                capacitance[corner, cell] = simulate(ngspice, files, cell, corner, work.resolve())

    # Table
    print("Decap capacitance between VDD and VSS, small-signal AC at 1 MHz")
    print(f"models  {files['corners']} with the PSP 103 OSDI models")
    print(f"cells   {files['cells']}")
    if args.decap_log:
        print(f"counts  {args.decap_log}")
    print()
    rule = "  ".join("=" * width for width in (8, 7, 7, 6, 16, 9, 8, 9))
    print(rule)
    print(f"{'corner':8}  {'models':7}  {'supply':>7}  {'temp':>6}  {'cell':16}  {'per cell':>9}  {'cells':>8}  {'total':>9}")
    print(rule)
    totals = {}
    for corner in corners:
        section, voltage, temperature = CORNERS[corner]
        prefix = f"{corner:8}  {section:7}  {voltage:5.2f} V  {temperature:4d} C"
        for cell in cells:
            farads = capacitance[corner, cell]
            line = f"{prefix}  {cell:16}  {farads * 1e15:6.2f} fF"
            if cell in counts:
                total = farads * counts[cell]
                totals[corner] = totals.get(corner, 0.0) + total
                line += f"  {counts[cell]:8,}  {total * 1e9:6.3f} nF"
            print(line)
    print(rule)

    if counts:
        print()
        for corner in corners:
            section, voltage, temperature = CORNERS[corner]
            print(f"Block decap capacitance at the {corner} corner ({section}, {voltage:.2f} V, {temperature} C): "
                  f"{totals[corner] * 1e9:.3f} nF from {sum(counts.values()):,} cells")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"decap capacitance: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
