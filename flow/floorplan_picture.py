import os
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

# The cell account sorts the components into kinds. Its import leaves no bytecode in the tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import cell_account

def_file, netlist_file, png_file = sys.argv[1:4]
if not os.path.exists(def_file):
    sys.exit(f"floorplan picture: {def_file} not found")

# SRAM groups by the start of the instance name
macro_groups = [
    ("u_precoder.g_macro", "beam weights"),
    ("u_alloc.u_record", "EREG occupancy"),
    ("u_hash.g_set", "UE contexts"),
    ("u_mapper.g_buffer", "coded-bit buffers"),
]

# Port buses by the first word of the port name
bus_names = {
    "dci": "DCI",
    "gnt": "grant",
    "cb": "coded bits",
    "bw": "beam weights",
    "re": "RE output",
    "ring": "ring",
    "clk": "clock",
    "rst": "reset",
    "scan": "scan",
}

unit_colors = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0xb07aa1, 0x76b7b2, 0xedc948, 0x9c755f]
bus_colors = [0x202020, 0xc51b7d, 0x2166ac, 0x8c510a]
neutral_color = 0xc8c8c8

# Cells that the flow adds, in greys from light to dark, drawn in this order, with their legend text
added_kinds = [
    ("tap", 0xe4e4e4, "taps"),
    ("hold", 0xb0b0b0, "hold buffers"),
    ("repair", 0x949494, "repair buffers"),
    ("port", 0x7a7a7a, "port buffers"),
    ("scan_port", 0x626262, "scan port buffers and gates"),
    ("scan_enable", 0x4a4a4a, "scan_en tree"),
    ("tie", 0x303030, "tie cells split by repair"),
    ("clock", 0x000000, "clock tree buffers"),
]
logic_kinds = ("synthesis", "resized", "rebuilt")

# DEF
units_per_micron = 1000
design = "design"
die = None
rows = []
components = []
pins = []
nets = []
section = None
with open(def_file) as handle:
    for line in handle:
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) == 4:
                    die = db.Box(*numbers)
            elif words[0] == "ROW":
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
        elif line.startswith("END "):
            if line.split()[1] == section:
                section = None
        elif section == "COMPONENTS":
            words = line.split()
            for place in ("PLACED", "FIXED"):
                if place in words:
                    at = words.index(place)
                    components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
        elif section == "PINS":
            words = line.split()
            if words[0] == "-":
                pin = None if "POWER" in words or "GROUND" in words else words[1]
            elif pin and "LAYER" in words:
                pin_layer = words[words.index("LAYER") + 1]
            elif pin and ("PLACED" in words or "FIXED" in words):
                pins.append((pin, int(words[3]), int(words[4]), pin_layer))
        elif section == "NETS":
            if line.startswith("    - "):
                net = re.findall(r"\( (\S+) \S+ \)", line)
                nets.append(net)
            elif line.startswith("      ( "):
                net.extend(re.findall(r"\( (\S+) \S+ \)", line))

print(f"floorplan picture: {len(components)} components, {len(pins)} ports, {len(nets)} nets")
if die is None:
    sys.exit("floorplan picture: no rectangular DIEAREA")
if not pins:
    sys.exit("floorplan picture: no port found")

# KIT VIEWS AND KINDS
# Class and size of every master, the height of the row site, and the kind of every component as
# the cell account gives it
try:
    masters, sites = cell_account.read_lef({master for _, master, *_ in components}, units_per_micron)
    synthesis = cell_account.read_netlist(netlist_file)
    kind_of, unmatched = cell_account.classify(components, synthesis, masters)
except cell_account.AccountError as error:
    sys.exit(f"floorplan picture: {error}")
if unmatched:
    sys.exit(f"floorplan picture: {len(unmatched)} components of no kind, such as {' '.join(unmatched[0])}")

core = db.Box()
for site, x, y, count, step in rows:
    core += db.Box(x, y, x + count * step, y + sites[site])


# INSTANCES
def outline(master, x, y, orient):
    kind, width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


macros = []
cells = {}
for name, master, x, y, orient in components:
    if kind_of[name] == "macro":
        macros.append((name, master, outline(master, x, y, orient)))
    elif kind_of[name] != "fill":
        cells[name] = outline(master, x, y, orient)

# UNITS
# Synthesis keeps the unit's path on register names only. Its gates (_123_) and the gates that
# timing repair rebuilt (remap12) take the unit of the nearest register or SRAM over the nets.
# Cells that the flow added keep their kind and are not passed through, and nets of more than 64
# pins (enables, resets) are not followed, so that no unit spreads into another.
logic = [name for name in cells if kind_of[name] in logic_kinds]
named = [name for name in logic if re.search(r"[./]", name)] + [name for name, *_ in macros]
unit_of = {name: re.split(r"[./]", name)[0] for name in named}
nets_of = {}
for index, net in enumerate(nets):
    if len(net) <= 64:
        for name in net:
            nets_of.setdefault(name, []).append(index)

queue = deque(unit_of)
while queue:
    name = queue.popleft()
    for index in nets_of.get(name, []):
        for other in nets[index]:
            if other not in unit_of and other in cells and kind_of[other] in logic_kinds:
                unit_of[other] = unit_of[name]
                queue.append(other)

unit_of = {name: unit for name, unit in unit_of.items() if name in cells}
unit_counts = {}
for unit in unit_of.values():
    unit_counts[unit] = unit_counts.get(unit, 0) + 1
unit_list = sorted(unit_counts, key=lambda unit: -unit_counts[unit])
neutral_count = sum(1 for name in logic if name not in unit_of)
kind_counts = {kind: sum(1 for name in cells if kind_of[name] == kind) for kind in set(kind_of.values())}
for unit in unit_list:
    print(f"floorplan picture: unit {unit} {unit_counts[unit]} cells")
print(f"floorplan picture: {neutral_count} synthesis cells of no unit")
for kind, color, text in added_kinds:
    print(f"floorplan picture: {text}, {kind_counts.get(kind, 0)} cells")
if not unit_list:
    sys.exit("floorplan picture: no unit found in the cell names")

# MACRO GROUPS
if not macros:
    sys.exit("floorplan picture: no macro found")
group_of = {}
for name, master, box in macros:
    group = next((label for prefix, label in macro_groups if name.startswith(prefix)), None)
    if group is None:
        sys.exit(f"floorplan picture: macro {name} belongs to no group")
    group_of[name] = group

group_list = [label for _, label in macro_groups if label in group_of.values()]
group_masters = {}
for group in group_list:
    found = [master for name, master, _ in macros if group_of[name] == group]
    group_masters[group] = ", ".join(f"{found.count(master)} {master}" for master in sorted(set(found)))
    print(f"floorplan picture: macros {group}: {group_masters[group]}")

# SHAPES
layout = db.Layout()
layout.dbu = 1 / units_per_micron
top = layout.create_cell("floorplan")
layers = []


def add_layer(color, fill=True, width=1):
    index = layout.layer(len(layers) + 1, 0)
    props = lay.LayerPropertiesNode()
    props.source = f"{len(layers) + 1}/0@1"
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = 0 if fill else 1
    props.width = width
    layers.append(props)
    return top.shapes(index)


def micron(value):
    return round(value * units_per_micron)


text_height = micron(5)
font = db.TextGenerator.default_generator()
font_scale = text_height * layout.dbu / (font.height() * font.dbu())


def text_width(text):
    return font.text(text, layout.dbu, font_scale).bbox().width()


def label(shapes, text, x, y, align="left"):
    region = font.text(text, layout.dbu, font_scale)
    box = region.bbox()
    shift = {"left": 0, "center": box.width() // 2, "right": box.width()}[align]
    shapes.insert(region.moved(x - box.left - shift, y - box.bottom - box.height() // 2))


# Later layers are drawn over earlier ones, so the cells of no unit go first.
neutral_shapes = add_layer(neutral_color)
for name in logic:
    if name not in unit_of:
        neutral_shapes.insert(cells[name])
added_shapes = {kind: add_layer(color) for kind, color, _ in added_kinds}
for name, box in cells.items():
    if kind_of[name] in added_shapes:
        added_shapes[kind_of[name]].insert(box)

unit_color = {unit: unit_colors[index % len(unit_colors)] for index, unit in enumerate(unit_list)}
unit_shapes = {unit: add_layer(unit_color[unit]) for unit in unit_list}
for name, unit in unit_of.items():
    unit_shapes[unit].insert(cells[name])

# Each SRAM group takes a dark shade of its unit's colour.
group_colors = {}
for name, master, box in macros:
    color = unit_color.get(re.split(r"[./]", name)[0], neutral_color)
    group_colors[group_of[name]] = sum(int(((color >> shift) & 0xff) * 0.55) << shift for shift in (0, 8, 16))
group_shapes = {group: add_layer(group_colors[group]) for group in group_list}
for name, master, box in macros:
    group_shapes[group_of[name]].insert(box)

add_layer(0x909090, fill=False).insert(core)
add_layer(0x000000, fill=False, width=2).insert(die)

# PORTS
# A tick per port outside its edge, and the bus names beside the ticks
tick = micron(4)
half = micron(0.25)
gap = micron(4)
buses = {}
edge_pins = {}
for name, x, y, layer in pins:
    edge = min([("west", x - die.left), ("east", die.right - x), ("south", y - die.bottom), ("north", die.top - y)],
               key=lambda pair: pair[1])[0]
    buses.setdefault(edge, {}).setdefault(name.split("_")[0], []).append((x, y))
    edge_pins.setdefault(edge, []).append((y if edge in ("west", "east") else x, layer))

for edge, edge_buses in buses.items():
    names = []
    for index, bus in enumerate(sorted(edge_buses)):
        shapes = add_layer(bus_colors[index % len(bus_colors)])
        for x, y in edge_buses[bus]:
            if edge == "west":
                shapes.insert(db.Box(die.left - tick, y - half, die.left, y + half))
            elif edge == "east":
                shapes.insert(db.Box(die.right, y - half, die.right + tick, y + half))
            elif edge == "south":
                shapes.insert(db.Box(x - half, die.bottom - tick, x + half, die.bottom))
            else:
                shapes.insert(db.Box(x - half, die.top, x + half, die.top + tick))
        along = [y if edge in ("west", "east") else x for x, y in edge_buses[bus]]
        names.append((sum(along) // len(along), bus_names.get(bus, bus), shapes))

    # Each name goes to the middle of its bus, pushed along the edge clear of the one before.
    end = None
    for middle, text, shapes in sorted(names):
        size = text_height * 3 // 2 if edge in ("west", "east") else text_width(text) + gap
        start = middle - size // 2 if end is None else max(middle - size // 2, end)
        end = start + size
        middle = start + size // 2
        if edge == "west":
            label(shapes, text, die.left - tick - gap // 2, middle, "right")
        elif edge == "east":
            label(shapes, text, die.right + tick + gap // 2, middle)
        elif edge == "south":
            label(shapes, text, middle, die.bottom - tick - gap // 2 - text_height // 2, "center")
        else:
            label(shapes, text, middle, die.top + tick + gap // 2 + text_height // 2, "center")

# LEGEND
legend_shapes = add_layer(0x000000)
line = text_height * 2
swatch = text_height
top_line = die.bottom - tick - gap - text_height - line
size = f"{die.width() / units_per_micron:.1f} x {die.height() / units_per_micron:.1f} um"
label(legend_shapes, f"{design}: die {size}, core outline in grey", die.left, top_line)

# Units and the synthesis cells of no unit on the left, SRAM groups and the cells that the flow
# added on the right. Cells that repair resized or rebuilt keep the shade of their unit, so their
# count stands on a line without a swatch.
left = [(unit_shapes[unit], f"{unit}, {unit_counts[unit]} cells") for unit in unit_list]
left.append((None, f"units: {kind_counts.get('resized', 0)} resized, {kind_counts.get('rebuilt', 0)} rebuilt"))
left.append((neutral_shapes, f"logic of no unit, {neutral_count} cells"))
right = [(group_shapes[group], f"{group}: {group_masters[group]}") for group in group_list]
right += [(added_shapes[kind], f"{text}, {kind_counts.get(kind, 0)} cells") for kind, _, text in added_kinds]

# Pin density of each edge: the span of its pins, pins a micron, and the pins on each layer.
for edge in ("west", "east", "north", "south"):
    if edge not in edge_pins:
        continue
    along = sorted(position for position, _ in edge_pins[edge])
    span = (along[-1] - along[0]) / units_per_micron
    layer_counts = {}
    for _, layer in edge_pins[edge]:
        layer_counts[layer] = layer_counts.get(layer, 0) + 1
    split = ", ".join(f"{layer} {count}" for layer, count in sorted(layer_counts.items()))
    density = len(along) / span if span > 0 else 0
    left.append((None, f"{edge} edge: {len(along)} pins over {span:.1f} um, {density:.1f} a um ({split})"))
column = die.left
for entries in (left, right):
    for row, (shapes, text) in enumerate(entries):
        y = top_line - (row + 1) * line
        if shapes is not None:
            shapes.insert(db.Box(column, y - swatch // 2, column + swatch, y + swatch // 2))
        label(legend_shapes, text, column + swatch * 2, y)
    column += swatch * 2 + max(text_width(text) for _, text in entries) + gap * 3

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for props in layers:
    view.insert_layer(view.end_layers(), props)
view.max_hier()

frame = top.bbox().enlarged(micron(3), micron(3))
width = 800
height = round(width * frame.height() / frame.width())
view.save_image_with_options(png_file, width, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)
print(f"floorplan picture: {png_file} written, {width} x {height} pixels")
