import os
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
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
            elif pin and ("PLACED" in words or "FIXED" in words):
                pins.append((pin, int(words[3]), int(words[4])))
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

# KIT VIEWS
# Class and size of every master, and the height of the row site
lef_dir = f"{platform}/lef"
lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"]
lef_files += [f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef", f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef"]
lef_files += sorted({f"{lef_dir}/{master}.lef" for _, master, *_ in components
                     if os.path.exists(f"{lef_dir}/{master}.lef")})
masters = {}
sites = {}
for path in lef_files:
    with open(path) as handle:
        text = handle.read()
    for found in re.finditer(r"^\s*(MACRO|SITE) (\S+)(.*?)^\s*END \2\b", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found[3])
        width, height = (round(float(value) * units_per_micron) for value in size.groups())
        if found[1] == "SITE":
            sites[found[2]] = height
        else:
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", found[3], re.M)[1]
            masters[found[2]] = (kind, width, height)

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
    kind = masters[master][0]
    if kind == "BLOCK":
        macros.append((name, master, outline(master, x, y, orient)))
    elif kind not in ("CORE SPACER", "CORE WELLTAP"):
        cells[name] = outline(master, x, y, orient)

# UNITS
# Synthesis keeps the unit's path on register names only. Gates named by synthesis (_123_) or
# rewritten by timing repair (remap12) take the unit of the nearest register or SRAM over the nets.
# Buffers that the flow added keep no unit and are not passed through, and nets of more than 64
# pins (enables, resets) are not followed, so that no unit spreads into another.
named = [name for name in cells if re.search(r"[./]", name)] + [name for name, *_ in macros]
unit_of = {name: re.split(r"[./]", name)[0] for name in named}
gate_name = re.compile(r"_\d+_$|remap\d+$")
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
            if other not in unit_of and other in cells and gate_name.match(other):
                unit_of[other] = unit_of[name]
                queue.append(other)

unit_of = {name: unit for name, unit in unit_of.items() if name in cells}
unit_counts = {}
for unit in unit_of.values():
    unit_counts[unit] = unit_counts.get(unit, 0) + 1
unit_list = sorted(unit_counts, key=lambda unit: -unit_counts[unit])
neutral_count = len(cells) - len(unit_of)
loose_gates = sum(1 for name in cells if name not in unit_of and gate_name.match(name))
for unit in unit_list:
    print(f"floorplan picture: unit {unit} {unit_counts[unit]} cells")
print(f"floorplan picture: {neutral_count} cells of no unit, {loose_gates} of them gates")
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


# Later layers are drawn over earlier ones, so the buffers go first.
neutral_shapes = add_layer(neutral_color)
for name, box in cells.items():
    if name not in unit_of:
        neutral_shapes.insert(box)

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
for name, x, y in pins:
    edge = min([("west", x - die.left), ("east", die.right - x), ("south", y - die.bottom), ("north", die.top - y)],
               key=lambda pair: pair[1])[0]
    buses.setdefault(edge, {}).setdefault(name.split("_")[0], []).append((x, y))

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

# Units on the left, SRAM groups and the cells of no unit on the right
left = [(unit_shapes[unit], f"{unit}, {unit_counts[unit]} cells") for unit in unit_list]
right = [(group_shapes[group], f"{group}: {group_masters[group]}") for group in group_list]
right.append((neutral_shapes, f"buffers and gates of no unit, {neutral_count} cells"))
column = die.left
for entries in (left, right):
    for row, (shapes, text) in enumerate(entries):
        y = top_line - (row + 1) * line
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
