# Floorplan and scan targets held against the placed database
#
# Run with: openroad -python -no_init -exit flow/check_floorplan.py
# FLOW_RESULTS names the flow's results folder, FLOW_DATABASE the placed
# database in it (3_3_place_gp.odb by default) and FLOW_SETTINGS the flow
# settings (flow/config.mk by default).

import os
import re
import sys

import odb
from openroad import Design, Tech

RESULTS = os.environ.get("FLOW_RESULTS", "build/flow/results/ihp-sg13g2/pahrump_demod/base")
DATABASE = os.environ.get("FLOW_DATABASE", "3_3_place_gp.odb")
SETTINGS = os.environ.get("FLOW_SETTINGS", "flow/config.mk")
FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

UTILIZATION = 0.54
UTILIZATION_MARGIN = 0.01
ASPECT = 1.6
ASPECT_MARGIN = 0.02
MACRO_GAP_UM = 40.0
HALO_UM = 5.0
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_LAYER = "TopMetal1"
SUPPLY_PINS = {"VDD": "VDD", "VSS": "VSS", "VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
WORD_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PHASE_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Planned rows: (kind, lane) -> row and orientation, pins toward the band
PLAN = {
    ("phase", 0): ("north edge", "R0"),
    ("phase", 1): ("north edge", "R0"),
    ("word", 0): ("north inner", "R0"),
    ("word", 1): ("north inner", "R0"),
    ("word", 2): ("south inner", "MX"),
    ("word", 3): ("south inner", "MX"),
    ("phase", 2): ("south edge", "MX"),
    ("phase", 3): ("south edge", "MX"),
}
SIDES = [
    ("adc_*", "west"),
    ("core_clk", "west"),
    ("core_rst_n", "west"),
    ("m_axis_*", "east"),
    ("ring_*", "south"),
    ("scan_*", "south"),
]

failures = []
checked = []


def check(condition, what, detail=""):
    checked.append(what)
    status = "ok  " if condition else "FAIL"
    print(f"{status} {what}" + (f": {detail}" if detail else ""))
    if not condition:
        failures.append(what)


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            included = re.match(r"\s*-?include\s+(\S+)", line)
            if included:
                # config.mk names its neighbours through PROJECT_DIR, the checkout
                target = included.group(1).replace("$(PROJECT_DIR)/", "")
                values.update(read_settings(target))
                continue
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def load(name):
    database = odb.dbDatabase.create()
    odb.read_db(database, os.path.join(RESULTS, name))
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# Floorplan: utilization and outline
block = load("2_floorplan.odb")
core = block.getCoreArea()
core_width = microns(block, core.dx())
core_height = microns(block, core.dy())
used = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts())
utilization = used / (core_width * core_height)
check(abs(utilization - UTILIZATION) <= UTILIZATION_MARGIN,
      f"utilization at the floorplan {UTILIZATION:.0%} +/- {UTILIZATION_MARGIN:.0%}",
      f"{utilization:.2%} of a {core_width:.2f} x {core_height:.2f} um core")
aspect = core_width / core_height
check(abs(aspect / ASPECT - 1) <= ASPECT_MARGIN,
      f"core aspect {ASPECT}:1 east-west within {ASPECT_MARGIN:.0%}", f"{aspect:.3f}:1")

# Placed design
placed_name = DATABASE
print(f"---- {placed_name}")
# The placed design is read into the session's own database, so that its
# Tcl commands (check_power_grid) can see it.
tech_session = Tech()
design = Design(tech_session)
design.readDb(os.path.join(RESULTS, placed_name))
block = tech_session.getDB().getChip().getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
core = block.getCoreArea()
die = block.getDieArea()

# Settings and layers
settings = read_settings(SETTINGS)
top = settings.get("MAX_ROUTING_LAYER", "")
check(top in ROUTING_LAYERS and ROUTING_LAYERS.index(top) <= ROUTING_LAYERS.index(TOP_LAYER),
      f"flow settings route signals no higher than {TOP_LAYER}", f"MAX_ROUTING_LAYER = {top or 'unset'} in {SETTINGS}")
database_top = block.getMaxRoutingLayer()
if database_top > 0:
    layer = tech.findRoutingLayer(database_top)
    check(layer is not None and ROUTING_LAYERS.index(layer.getName()) <= ROUTING_LAYERS.index(TOP_LAYER),
          f"database routing layers end at {TOP_LAYER} or below", layer.getName() if layer else str(database_top))

top_metal2 = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2":
                top_metal2.append(net.getName())
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() == "TopMetal2":
                top_metal2.append(bterm.getName())
check(not top_metal2, "no supply wire or pin on TopMetal2", ", ".join(sorted(set(top_metal2))[:5]))

# Macros
kinds = {WORD_SRAM: "word", PHASE_SRAM: "phase"}
macros = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    kind = kinds.get(master.getName())
    found = re.search(r"lane[^0-9]*([0-3])", inst.getName()) or re.search(r"\[([0-3])\]", inst.getName())
    check(kind is not None and found is not None, f"macro {inst.getName()} is a planned SRAM", master.getName())
    if kind and found:
        macros[(kind, int(found.group(1)))] = inst
check(len(macros) == 8 and set(macros) == set(PLAN), "eight SRAMs, one of each kind per lane", f"{len(macros)} found")

for key, inst in sorted(macros.items()):
    box = inst.getBBox()
    name = f"{key[0]} SRAM of lane {key[1]}"
    check(box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax()
          and box.yMax() <= core.yMax(), f"{name} inside the core")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} fixed", inst.getPlacementStatus())
    check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{name} on the manufacturing grid",
          f"{box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")
    row, orient = PLAN[key]
    check(inst.getOrient() == orient, f"{name} in {orient} for the {row} row, pins toward the band",
          inst.getOrient())
    keepout = None
    for blockage in block.getBlockages():
        if blockage.getInstance() is not None and blockage.getInstance().getId() == inst.getId() \
                and not blockage.isSoft():
            keepout = blockage.getBBox()
    halo = int(HALO_UM * dbu)
    covered = keepout is not None and all([
        keepout.xMin() <= max(box.xMin() - halo, core.xMin()),
        keepout.yMin() <= max(box.yMin() - halo, core.yMin()),
        keepout.xMax() >= min(box.xMax() + halo, core.xMax()),
        keepout.yMax() >= min(box.yMax() + halo, core.yMax()),
    ])
    check(covered, f"{name} has a keep-out of at least {HALO_UM} um")

names = sorted(macros)
for first in range(len(names)):
    for second in range(first + 1, len(names)):
        a = macros[names[first]].getBBox()
        b = macros[names[second]].getBBox()
        overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
        check(not overlap, f"{names[first][0]} {names[first][1]} and {names[second][0]} {names[second][1]} apart")

if len(macros) == 8:
    def y(key):
        return macros[key].getBBox().yMin()

    check(macros[("phase", 0)].getBBox().yMax() == core.yMax() and y(("phase", 1)) == y(("phase", 0)),
          "north edge row: phase SRAMs 0 and 1 on the core's north edge")
    check(y(("phase", 2)) == core.yMin() and y(("phase", 3)) == y(("phase", 2)),
          "south edge row: phase SRAMs 2 and 3 on the core's south edge")
    check(y(("phase", 0)) > y(("word", 0)) == y(("word", 1)) > y(("word", 2)) == y(("word", 3)) > y(("phase", 2)),
          "rows in order: north edge, north inner, south inner, south edge")
    for west, east in [(0, 1), (2, 3)]:
        for kind in ("word", "phase"):
            gap = (macros[(kind, east)].getBBox().xMin() - macros[(kind, west)].getBBox().xMax()) / dbu
            check(gap >= MACRO_GAP_UM - 0.5, f"{kind} SRAMs {west} and {east} at least {MACRO_GAP_UM} um apart",
                  f"{gap:.2f} um")
    channel = (y(("phase", 0)) - macros[("word", 0)].getBBox().yMax()) / dbu
    check(channel >= 50.0, "north port channel at least 50 um", f"{channel:.2f} um")
    channel = (y(("word", 2)) - macros[("phase", 2)].getBBox().yMax()) / dbu
    check(channel >= 50.0, "south port channel at least 50 um", f"{channel:.2f} um")
    west_column = (macros[("word", 0)].getBBox().xMin() - core.xMin()) / dbu
    check(150.0 <= west_column <= 300.0, "inner rows start about 250 um from the west edge", f"{west_column:.1f} um")
    phase_east = macros[("phase", 1)].getBBox().xMax()
    check(macros[("phase", 0)].getBBox().xMin() > (core.xMin() + core.xMax()) / 2 - 150 * dbu
          and phase_east <= macros[("word", 1)].getBBox().xMax(), "phase rows in the east half")
    band_low = macros[("word", 2)].getBBox().yMax()
    band_high = macros[("word", 0)].getBBox().yMin()
    south_phase_west = macros[("phase", 2)].getBBox().xMin()
else:
    band_low, band_high, south_phase_west = core.yMin(), core.yMax(), core.xMax()

# Ports
wrong = []
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in ports:
    name = bterm.getName()
    side = next((side for pattern, side in SIDES if glob(pattern, name)), None)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if side is None or not boxes:
        wrong.append(f"{name} ({'no side planned' if side is None else 'not placed'})")
        continue
    box = boxes[0]
    actual = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
              else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
    if actual != side:
        wrong.append(f"{name} ({actual}, planned {side})")
    elif side in ("west", "east") and not band_low <= box.yMin() <= band_high:
        wrong.append(f"{name} (outside the center band)")
    elif side == "south" and box.xMax() >= south_phase_west:
        wrong.append(f"{name} (not west of the south phase row)")
check(not wrong, f"{len(ports)} ports on their planned edges", ", ".join(wrong[:6]))

# Supply
unconnected = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if pin in SUPPLY_PINS:
            net = iterm.getNet()
            if net is None or net.getName() != SUPPLY_PINS[pin]:
                unconnected.append(f"{inst.getName()}/{pin}")
check(not unconnected, "every supply pin on VDD or VSS", f"{len(unconnected)} not, first {unconnected[:3]}")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    check(net is not None and net.isSpecial() and len(net.getBTerms()) > 0,
          f"{net_name} is a special net with block pins")
    if net is not None:
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(pin_layers == {"TopMetal1"}, f"{net_name} pins on TopMetal1 only", ", ".join(sorted(pin_layers)))
        # Before detailed placement the cells are off their rows, so only the
        # fixed instances (the SRAMs) can be held to the grid.
        legal = not re.match(r"[12]_|3_[1-4]_", placed_name)
        scope = "" if legal else " -floorplanning"
        result = design.evalTclString(f"catch {{check_power_grid -net {net_name}{scope}}} message; set message")
        check(result.strip() in ("", "1"),
              f"{net_name} grid reaches every {'instance' if legal else 'SRAM'}", result.strip()[:200])


# Scan chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_s?lgcp", master):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|clkbuf|dlygate|inv|clkinv)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def next_scan_flops(net, seen=0):
    found = []
    if net is None or seen > 16:
        return found
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SCD":
            found.append(inst)
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            out = next(term for term in inst.getITerms() if term.isOutputSignal())
            found += next_scan_flops(out.getNet(), seen + 1)
    return found


def reaches_port(net, port, seen=0):
    if net is None or seen > 16:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if not iterm.isOutputSignal() and re.match(r"sg13g2_(buf|dlygate)", iterm.getInst().getMaster().getName()):
            out = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            if reaches_port(out.getNet(), port, seen + 1):
                return True
    return False


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
stitched = [inst for inst in scan_flops if inst.findITerm("SCD").getNet() is not None]
plain = [inst for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
check(scan_flops and not plain, "every flop is a scan flop", f"{len(scan_flops)} scan, {len(plain)} plain")
if not os.path.exists(os.path.join(FLOW_DIR, "scan_stitch.tcl")):
    check(False, "scan chains", "not checked: the flow has no scan_stitch.tcl yet")
else:
    check(len(stitched) == len(scan_flops), "every scan flop stitched", f"{len(stitched)} of {len(scan_flops)}")
    chained = 0
    for chain in range(9):
        port = block.findBTerm(f"scan_in[{chain}]")
        flops = next_scan_flops(port.getNet()) if port is not None else []
        members = []
        while len(flops) == 1 and len(members) <= len(scan_flops):
            flop = flops[0]
            members.append(flop)
            outputs = [term for term in flop.getITerms() if term.isOutputSignal() and term.getNet() is not None]
            flops = [nxt for term in outputs for nxt in next_scan_flops(term.getNet())]
        last = members[-1] if members else None
        ends = last is not None and any(
            reaches_port(term.getNet(), f"scan_out[{chain}]") for term in last.getITerms() if term.isOutputSignal())
        clocks = {clock_root(flop) for flop in members}
        expected = {"ring_clk"} if chain == 8 else {"core_clk"}
        chained += len(members)
        check(ends and not flops and clocks == expected,
              f"scan chain {chain}: scan_in to scan_out on {expected.pop()} alone",
              f"{len(members)} flops, clocks {sorted(str(clock) for clock in clocks)}"
              + ("" if ends else ", does not end on its scan_out"))
        if last is not None:
            # A synchronizer's first register is named stage1 in demod_sync
            # and the reset synchronizers; a pipeline register such as
            # u_frontend/stage1_valid is not one.
            check(not re.search(r"(^|/)stage1(\$|$)", last.getName()),
                  f"scan chain {chain} does not end on a synchronizer's first stage", last.getName())
    check(chained == len(scan_flops), "nine chains hold every scan flop", f"{chained} of {len(scan_flops)}")

print(f"---- {len(checked)} checks, {len(failures)} failed")
print("FLOORPLAN CHECK " + ("PASS" if not failures else "FAIL"))
sys.exit(1 if failures else 0)
