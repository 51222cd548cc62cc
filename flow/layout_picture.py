# Placement picture for the README: standard cells colored by unit
#
# Run with: openroad -python -no_init -exit flow/layout_picture.py DATABASE PICTURE

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

database, picture = sys.argv[1:3]
picture_width = 800

# Units by the first level of the instance name
units = [
    ("u_frontend", "front end", 0x1F77B4),
    ("u_binavg", "bin averager", 0x17BECF),
    ("u_diffrot", "differential and offset", 0xD62728),
    ("u_atan", "CORDIC", 0xFF7F0E),
    ("u_unwrap", "unwrap", 0x8C564B),
    ("g_lane", "lanes", 0x2CA02C),
    ("u_ctrl", "control", 0x9467BD),
    ("u_ring", "register ring", 0xE377C2),
    ("top", "top glue", 0xBCBD22),
]
shared_color = 0xA8A8A8

if not os.path.isfile(database):
    sys.exit(f"No database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None:
    sys.exit(f"No design in {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def prefix_unit(name):
    # An escaped slash belongs to a net name copied into a clock buffer's name
    # (clkbuf_5_27__f_u_diffrot\/clk5), not to the hierarchy.
    parts = re.split(r"(?<!\\)/", name)
    if len(parts) > 1:
        first = parts[0]
        if re.fullmatch(r"g_lane\\?\[\d+\\?\]\.u_lane", first):
            return "g_lane"
        if first in [prefix for prefix, _, _ in units]:
            return first
        return "top"
    # Synthesized cells of the top module keep the names that yosys gave them.
    if re.fullmatch(r"_\d+_", name) or "$" in name:
        return "top"
    return None


# Cells, macros and the back-end cells left to place by connection
cells = []
macros = []
unit_of = {}
pending = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    if not inst.isPlaced():
        sys.exit(f"{inst.getName()} is not placed in {database}")
    cells.append(inst)
    unit = prefix_unit(inst.getName())
    if unit is None:
        pending.append(inst)
    else:
        unit_of[inst.getName()] = unit
for inst in macros:
    unit_of[inst.getName()] = prefix_unit(inst.getName())

mixed = set()


def neighbour_units(inst, toward_loads):
    found = set()
    for iterm in inst.getITerms():
        if not (iterm.isOutputSignal() if toward_loads else iterm.isInputSignal()):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.isOutputSignal() == toward_loads:
                continue
            name = other.getInst().getName()
            if name != inst.getName():
                found.add("mixed" if name in mixed else unit_of.get(name, "pending"))
    return found


# Back-end cells
# A buffer, tree cell or diode takes the unit of everything that it drives,
# level by level up each tree. One that drives more than one unit takes the
# unit of its own driver, so a repair buffer goes with the net that it
# carries. The clock trunk, the scan enable tree and what hangs from them
# across units stay grey.
changed = True
while changed:
    changed = False
    for inst in pending:
        name = inst.getName()
        if name in unit_of or name in mixed:
            continue
        found = neighbour_units(inst, True)
        known = found - {"pending", "mixed"}
        if len(known) > 1 or "mixed" in found:
            mixed.add(name)
            changed = True
        elif len(known) == 1 and "pending" not in found:
            unit_of[name] = known.pop()
            changed = True
for inst in pending:
    if inst.getName() not in unit_of:
        mixed.add(inst.getName())

changed = True
while changed:
    changed = False
    for inst in pending:
        name = inst.getName()
        if name not in mixed:
            continue
        found = neighbour_units(inst, False) - {"pending"}
        if len(found) == 1 and "mixed" not in found:
            unit_of[name] = found.pop()
            mixed.discard(name)
            changed = True
for name in mixed:
    unit_of[name] = "shared"

# Layout of boxes
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
layer_of = {}
for index, (prefix, _, _) in enumerate(units + [("shared", "", 0)]):
    layer_of[prefix] = layout.layer(index + 1, 0)
macro_layer = layout.layer(20, 0)
outline_layer = layout.layer(21, 0)
text_layer = layout.layer(22, 0)

counts = {prefix: 0 for prefix in layer_of}
for inst in cells:
    box = inst.getBBox()
    unit = unit_of[inst.getName()]
    counts[unit] += 1
    top.shapes(layer_of[unit]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

die = block.getDieArea()
top.shapes(outline_layer).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# Macro labels
text_size = 24 * dbu
for inst in sorted(macros, key=lambda inst: inst.getName()):
    box = inst.getBBox()
    top.shapes(macro_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    lane = re.search(r"g_lane\\?\[(\d+)", inst.getName())
    words = inst.getMaster().getName().split("_")[3]
    label = f"lane {lane.group(1) if lane else '?'} {words}"
    text = kdb.Text(label, kdb.Trans(kdb.Trans.R0, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    text.size = text_size
    text.halign = kdb.Text.HAlignCenter
    text.valign = kdb.Text.VAlignCenter
    top.shapes(text_layer).insert(text)

# Legend below the die, in rows of three
die_width = die.xMax() - die.xMin()
column_width = die_width // 3
row_pitch = 40 * dbu
swatch = 22 * dbu
entries = [(prefix, name) for prefix, name, _ in units] + [("shared", "back end, shared")]
for index, (prefix, name) in enumerate(entries):
    x = die.xMin() + (index % 3) * column_width
    y = die.yMin() - (index // 3 + 1) * row_pitch
    top.shapes(layer_of[prefix]).insert(kdb.Box(x, y, x + swatch, y + swatch))
    label = f"{name} ({counts[prefix]:,})"
    text = kdb.Text(label, kdb.Trans(kdb.Trans.R0, x + swatch + 8 * dbu, y + swatch // 2))
    text.size = text_size
    text.valign = kdb.Text.VAlignCenter
    top.shapes(text_layer).insert(text)
legend_bottom = die.yMin() - ((len(entries) + 2) // 3) * row_pitch - 10 * dbu

# View
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
colors = {prefix: color for prefix, _, color in units}
colors["shared"] = shared_color
for prefix, layer in layer_of.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = colors[prefix]
    node.frame_color = colors[prefix]
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for layer in (macro_layer, outline_layer):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = f"{layout.get_info(text_layer).layer}/0@1"
node.frame_color = 0x000000
node.fill_color = 0x000000
node.width = 0
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")

margin = 10 * dbu
region = kdb.DBox(
    (die.xMin() - margin) / dbu, legend_bottom / dbu, (die.xMax() + margin) / dbu, (die.yMax() + margin) / dbu
)
picture_height = round(picture_width * region.height() / region.width())
view.save_image_with_options(picture, picture_width, picture_height, 0, 0, 0, region, False)

for prefix, name in entries:
    print(f"{name:36s} {counts[prefix]:7,d}")
print(f"{'cells drawn':36s} {len(cells):7,d}")
