"""Netlist and cell models for the gate-level simulations of the checks."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/pahrump_demod/base"
CLOCK_GATES = ROOT / "tests/scan/clock_gates.v"


class CheckError(Exception):
    pass


def pdk_root():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk"))


def macros():
    return json.loads((ROOT / "design.json").read_text())["macros"]


def sram_models():
    folder = pdk_root() / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{name}.v" for name in macros()]
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    return files


def run(command, work, timeout=1800, env=None):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout, env=env)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:])
        sys.stdout.write(result.stderr[-3000:])
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}")
    return result.stdout


def netlist_from(source, work):
    """The netlist itself, or one written from a database."""
    source = Path(source).resolve()
    if not source.is_file():
        raise CheckError(f"{source} not found")
    if source.suffix != ".odb":
        return source
    script = work / "write_netlist.tcl"
    target = work / f"{source.stem}.v"
    # Fill cells have no pins, and the 290,000 of a routed block made the
    # simulation's build time out, so they stay out of the netlist.
    script.write_text(f"read_db {{{source}}}\n"
                      f"write_verilog -remove_cells {{sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}} {{{target}}}\n")
    run(["openroad", "-no_init", "-exit", str(script)], work)
    return target


def cell_models(netlist, work):
    """Cell models built by yosys from the typical Liberty, and empty modules for cells without pins."""
    stdcell = pdk_root() / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not stdcell.is_file():
        raise CheckError(f"{stdcell} not found")
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {stdcell}; write_verilog -noattr {cells}"], work)
    text = netlist.read_text()
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modeled = set(re.findall(r"^module\s+(\w+)", cells.read_text() + CLOCK_GATES.read_text(), flags=re.M))
    modeled |= set(macros())
    used = {}
    for master, connections in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\((.*?)\);", body, flags=re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        used[master] = used.get(master, False) or bool(connections.strip())
    stubs = sorted(master for master, connected in used.items() if master not in modeled and not connected)
    unknown = sorted(master for master, connected in used.items() if master not in modeled and connected)
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown)}")
    stub_file = work / "stubs.v"
    stub_file.write_text("".join(f"module {master}();\nendmodule\n" for master in stubs))
    return [cells, CLOCK_GATES, stub_file]
