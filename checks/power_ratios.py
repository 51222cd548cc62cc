#!/usr/bin/env python3
"""Idle and K = 4 standard-cell power as shares of full load, from bench activity on the netlist."""

import argparse
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gatesim import RESULTS, ROOT, CheckError, cell_models, macros, netlist_from, pdk_root, run, sram_models
from saif_activity import write_tcl
import power_tables

HERE = Path(__file__).resolve().parent
RUNS = ["workload", "k4", "idle"]
LIMITS = {"idle": 15.0, "k4": 55.0}
SCOPE = "TOP/pahrump_demod_tb/dut/core"
PERIOD_PS = 8333
ANNOTATED_MIN = 95.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def open_gates(netlist, target):
    """Netlist copy with the enable of every clock gate tied high."""
    text = netlist.read_text()
    count = 0

    def tie(match):
        nonlocal count
        count += 1
        return re.sub(r"\.GATE\s*\((\\\S+\s|[^()]*?)\)", ".GATE(1'b1)", match.group(0), count=1)

    text = re.sub(r"^\s*sg13g2_s?lgcp_\d+\s.*?;", tie, text, flags=re.M | re.S)
    if count == 0:
        raise CheckError(f"no clock gates in {netlist.name}")
    target.write_text(text)
    print(f"fault: enable of {count} clock gates tied high in {target}")
    return target


def wrap(netlist, work):
    """Netlist renamed to pahrump_demod_core under a pahrump_demod wrapper of the same ports.

    The bench's file is left out of tracing, and Verilator then leaves out the
    signals of the module that the bench instantiates too, so the cells sit
    one level further down.
    """
    text = netlist.read_text()
    text, count = re.subn(r"^module\s+pahrump_demod\s*\(", "module pahrump_demod_core (", text, count=1, flags=re.M)
    if count != 1:
        raise CheckError(f"no module pahrump_demod in {netlist.name}")
    declarations = re.findall(r"^\s*((?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+))\s*;", text, flags=re.M)
    names = ", ".join(name for _, name in declarations)
    body = "".join(f"  {declaration};\n" for declaration, _ in declarations)
    connections = ", ".join(f".{name}({name})" for _, name in declarations)
    wrapper = f"module pahrump_demod ({names});\n{body}  pahrump_demod_core core ({connections});\nendmodule\n"
    target = work / "power_netlist.v"
    target.write_text(text + "\n" + wrapper)
    return target


def build_bench(netlist, work, models, testbench):
    objects = work / "bench"
    # With modules inlined, tracing the netlist stops release 5.046 in
    # V3Localize as well.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "-fno-inline", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "pahrump_demod_tb", "-Mdir", str(objects), "-o", "power_bench",
               str(HERE / "power_window.vlt"), str(testbench)]
    command += [str(path) for path in models + sram_models()]
    command += [str(wrap(netlist, work)), str(HERE / "power_main.cpp")]
    run(command, work, timeout=1800)
    return objects / "power_bench"


def simulate(bench, work, test):
    """Run a test once for its window figures, then again recording activity over that window."""
    first = run([str(bench), f"+test={test}", "+period_ns=8.333"], ROOT, timeout=1200)
    figures = dict(re.findall(r"^FIGURE (window_\w+_ns) ([\d.]+)", first, flags=re.M))
    if len(figures) != 2:
        raise CheckError(f"{test}: the bench printed no window figures")
    saif = work / f"{test}.saif"
    output = run([str(bench), f"+test={test}", "+period_ns=8.333", f"+saif={saif}",
                  f"+window_start_ns={figures['window_start_ns']}", f"+window_end_ns={figures['window_end_ns']}"],
                 ROOT, timeout=1200)
    (work / f"{test}.log").write_text(output)
    window = re.search(r"ACTIVITY window ([\d.]+) ns to ([\d.]+) ns", output)
    if not window:
        raise CheckError(f"{test}: no activity recorded")
    start, end = float(window.group(1)), float(window.group(2))
    if abs(start - float(figures["window_start_ns"])) > 0.1 or abs(end - float(figures["window_end_ns"])) > 0.1:
        raise CheckError(f"{test}: activity window {start}-{end} ns differs from the bench's figures {figures}")
    passed = re.search(r"^BENCH PASS$", output, flags=re.M) is not None and "BENCH FAIL" not in output
    return {"saif": saif, "start": start, "end": end, "passed": passed,
            "errors": re.findall(r"^ERROR .*$", output, flags=re.M)}


def liberty_files():
    folder = pdk_root() / "ihp-sg13g2/libs.ref"
    files = [folder / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    files += [folder / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in macros()]
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    return files


def netlist_names(netlist, models):
    """Master of each instance, ports of each master, and the netlist's input ports."""
    text = netlist.read_text()
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|\S+)\s*\(", text, flags=re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(2).strip().lstrip("\\")] = match.group(1)
    ports = {}
    for path in models + sram_models():
        for name, header in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)\);", path.read_text(), flags=re.M | re.S):
            ports[name] = set(re.findall(r"\w+", header))
    inputs = set()
    for high, low, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, flags=re.M):
        if high:
            inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            inputs.add(name)
    return masters, ports, inputs


def measure(database, spef, activity, work, test, breakdown=None):
    environment = dict(os.environ)
    environment.update({
        "DB": str(database),
        "LIBERTY": " ".join(str(path) for path in liberty_files()),
        "SDC": str(ROOT / "constraints/pahrump_demod.func.sdc"),
        "ACTIVITY": str(activity),
        "SPEF": str(spef) if spef else "",
        "PLATFORM_RC": "/opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl",
        "BREAKDOWN": str(breakdown) if breakdown else "",
    })
    output = run(["openroad", "-no_init", "-threads", "1", "-exit", str(HERE / "power_report.tcl")],
                 work, timeout=1800, env=environment)
    (work / f"{test}.power.txt").write_text(output)
    if "POWER" not in output:
        raise CheckError(f"{test}: no power report")
    if breakdown and not re.search(r"^BREAKDOWN \d+ instances$", output, flags=re.M):
        raise CheckError(f"{test}: no power of the instances")
    annotation, power = output.split("POWER", 1)
    counts = dict((origin, int(count)) for origin, count in
                  re.findall(r"^(\w+)\s+(\d+)\s*$", annotation.split("ANNOTATION", 1)[-1], flags=re.M))
    if not counts:
        raise CheckError(f"{test}: no activity annotation summary")
    pins = sum(counts.values())
    covered = pins - counts.get("unannotated", 0)
    groups = {}
    for line in power.split("\n"):
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                continue
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{test}: power report lacks {', '.join(missing)}")
    return {"pins": pins, "annotated": covered, "groups": groups}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, default=RESULTS / "6_final.odb")
    parser.add_argument("--netlist", type=Path, default=None,
                        help="netlist to simulate (default: written from the database)")
    parser.add_argument("--spef", type=Path, default=RESULTS / "6_final.spef")
    parser.add_argument("--placement", action="store_true",
                        help="estimate parasitics from placement instead of reading a SPEF (placed database only)")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb/pahrump_demod_tb.sv",
                        help="testbench, with the cases it reads")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/power")
    parser.add_argument("--open-gates", action="store_true",
                        help="simulate with every clock gate held open; the check must then fail")
    parser.add_argument("--full-load-max", type=float, metavar="MW",
                        help="fail where the full-load standard-cell power is above this")
    parser.add_argument("--breakdown", type=Path, metavar="FILE",
                        help="also write the power of each run by group, unit and cell kind there")
    parser.add_argument("--write", type=Path, metavar="NETLIST",
                        help="with --open-gates, write the netlist with the gates held open there and stop")
    args = parser.parse_args()
    if args.write and not args.open_gates:
        parser.error("--write needs --open-gates")

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    failures = []
    try:
        for tool in ("verilator", "yosys", "openroad"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        if args.write:
            open_gates(netlist_from(args.netlist or args.db, work), args.write)
            return 0
        if not args.db.is_file():
            raise CheckError(f"{args.db} not found")
        # A copy, so that a flow run in the meantime cannot split the netlist from the database
        database = work / args.db.name
        shutil.copyfile(args.db, database)
        spef = None
        if not args.placement:
            spef = args.spef.resolve()
            if not spef.is_file():
                raise CheckError(f"{spef} not found")
        netlist = netlist_from(args.netlist or database, work)
        models = cell_models(netlist, work)
        simulated = open_gates(netlist, work / "open_gates.v") if args.open_gates else netlist
        if not args.bench.is_file():
            raise CheckError(f"{args.bench} not found")
        bench = build_bench(simulated, work, models, args.bench.resolve())

        with ThreadPoolExecutor(max_workers=3) as pool:
            runs = dict(zip(RUNS, pool.map(lambda test: simulate(bench, work, test), RUNS)))
        masters, ports, inputs = netlist_names(netlist, models)
        activities = {}
        for test in RUNS:
            activities[test] = work / f"{test}.activity.tcl"
            write_tcl(runs[test]["saif"], SCOPE, masters, ports, inputs, PERIOD_PS, activities[test])
        with ThreadPoolExecutor(max_workers=3) as pool:
            powers = dict(zip(RUNS, pool.map(
                lambda test: measure(database, spef, activities[test], work, test,
                                     work / f"{test}.breakdown.csv" if args.breakdown else None), RUNS)))
    except CheckError as error:
        print(f"error: {error}")
        print("power ratios: FAIL")
        return 1

    print(f"netlist {netlist.name}, database {database.name}, "
          f"parasitics {'estimated from placement' if spef is None else spef.name}, typical corner (1.20 V, 25 C)")
    print("standard-cell power is the total less the SRAM macros' own (the Macro group); pads none")
    print()
    print(f"{'run':9}  {'window ns':>19}  {'bench':5}  {'annotated':>10}  {'seq mW':>8}  {'comb mW':>8}  "
          f"{'clock mW':>8}  {'cells mW':>8}  {'macro mW':>8}")
    cells = {}
    for test in RUNS:
        simulation, power = runs[test], powers[test]
        groups = power["groups"]
        cells[test] = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock", "Pad")) * 1e3
        share = 100.0 * power["annotated"] / power["pins"] if power["pins"] else 0.0
        print(f"{test:9}  {simulation['start']:>9.1f}-{simulation['end']:<9.1f}  "
              f"{'pass' if simulation['passed'] else 'FAIL':5}  {share:>9.1f}%  "
              f"{groups['Sequential'][3] * 1e3:>8.3f}  {groups['Combinational'][3] * 1e3:>8.3f}  "
              f"{groups['Clock'][3] * 1e3:>8.3f}  {cells[test]:>8.3f}  {groups['Macro'][3] * 1e3:>8.3f}")
        if not simulation["passed"]:
            failures.append(f"bench run {test} fails on the netlist: "
                            + (simulation["errors"][0] if simulation["errors"] else "no BENCH PASS"))
        if share < ANNOTATED_MIN:
            failures.append(f"{test}: only {share:.1f}% of pins have simulated activity")
    print()
    if args.breakdown:
        try:
            power_tables.write({test: work / f"{test}.breakdown.csv" for test in RUNS}, cells, args.breakdown,
                               f"Standard-cell power of {args.db}, typical corner, bench windows")
            print(f"power by group, unit and cell kind in {args.breakdown}")
        except CheckError as error:
            failures.append(str(error))
    if args.full_load_max is not None:
        verdict = "ok" if cells["workload"] <= args.full_load_max else "FAIL"
        print(f"full load: {cells['workload']:.3f} mW (at most {args.full_load_max:.1f} mW) {verdict}")
        if cells["workload"] > args.full_load_max:
            failures.append(f"full-load power {cells['workload']:.3f} mW is over {args.full_load_max:.1f} mW")
    if cells["workload"] <= 0.0:
        failures.append("full-load power is zero")
    else:
        for test, limit in LIMITS.items():
            ratio = 100.0 * cells[test] / cells["workload"]
            verdict = "ok" if ratio <= limit else "FAIL"
            print(f"{test}/full load: {ratio:.1f}% (limit {limit:.0f}%) {verdict}")
            if ratio > limit:
                failures.append(f"{test} power is {ratio:.1f}% of full load, over {limit:.0f}%")
    for failure in failures:
        print(f"error: {failure}")
    print(f"power ratios: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
