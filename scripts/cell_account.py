#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import textwrap
from collections import Counter

# KINDS
# Key, name in the table, the stages that add them. Taps, fillers and SRAMs follow the subtotal
# of placed cells, which counts standard cells as the VT share check does.
KINDS = [
    ("synthesis", "Logic from synthesis", "synthesis (flops made scan flops at scan_swap)"),
    ("resized", "Synthesis cells resized", "repair, global_place to repair"),
    ("rebuilt", "Logic rebuilt by repair", "detail_place"),
    ("port", "Port buffers", "global_place, detail_place"),
    ("scan_port", "Scan port buffers and gates", "scan_stitch"),
    ("scan_enable", "``scan_en`` tree", "scan_stitch"),
    ("clock", "Clock tree buffers", "cts"),
    ("hold", "Hold buffers", "cts, global_route, hold"),
    ("repair", "Repair buffers", "global_place, detail_place, cts"),
    ("tie", "Tie cells split by repair", "global_place"),
    ("tap", "Taps", "floorplan"),
    ("fill", "Fillers", "finish"),
    ("macro", "SRAM macros", "synthesis, placed at floorplan"),
]
NOT_PLACED_CELLS = ("tap", "fill", "macro")

# Names that the flow gives the cells it adds, and the masters each may take. Repair may size a
# buffer to a delay cell (HB), and a hold buffer to a plain buffer, so buffers of every kind may be
# either.
BUFFER = r"(BUF|HB)\w+"
ADDED = [
    ("tap", r"TAP_TAPCELL_ROW_\d+(_\d+)*|PHY_EDGE_ROW_\d+(_\d+)*_(Left|Right)_\d+", r"TAPCELL_\w+"),
    ("fill", r"FILLER_\d+_\d+", r"FILLER\w*"),
    ("port", r"(input|output)\d+|port_buffer_\w+", BUFFER),
    ("scan_port", r"scan_(in|out)_buffer_\d+", BUFFER),
    ("scan_port", r"scan_out_gate_\d+", r"AND2x\w+"),
    ("scan_enable", r"scan_enable_buffer_\d+_\d+", BUFFER),
    ("clock", r"clkbuf_\w+", r"BUF\w+"),
    ("hold", r"hold\d+", BUFFER),
    ("repair", r"(rebuffer|load_slew)\d+", r"(BUF|HB|INV|CKINV)\w+"),
    ("rebuilt", r"remap\d+", r"(?!TAPCELL|FILLER|TIE|DFF|SDF|ICG)\w+"),
]
ADDED = [(kind, re.compile(name), re.compile(master)) for kind, name, master in ADDED]

LEF_FILES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]


class AccountError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ROUTED DEF
# Every component with its master, placement status, origin and orientation. The names keep the
# DEF's escapes, as the nets name them.
def read_def(path):
    if not os.path.isfile(path):
        raise AccountError(f"{path} not found")
    units = None
    declared = None
    components = []
    statement = ""
    with open(path) as handle:
        for line in handle:
            if declared is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise AccountError(f"{path}: component line not understood: {' '.join(words)}")
            place = next((word for word in ("PLACED", "FIXED", "COVER") if word in words), None)
            if place is None:
                raise AccountError(f"{path}: component {words[1]} is not placed")
            at = words.index(place)
            components.append((words[1], words[2], place, int(words[at + 2]), int(words[at + 3]), words[at + 5]))
        else:
            raise AccountError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise AccountError(f"{path}: no UNITS DISTANCE MICRONS")
    if len(components) != declared:
        raise AccountError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return units, components


# The pins that each hold buffer drives, from the DEF's nets. Pin lists stand on the net's first
# line and on lines that start with a pin, never on the wiring lines.
def read_hold_loads(path, hold):
    loads = {}
    pins = []

    def close_net():
        for inst, pin in pins:
            if pin == "Y" and inst in hold:
                loads[inst] = [other for other in pins if other != (inst, pin)]

    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                close_net()
                break
            if line.startswith("    - "):
                close_net()
                pins = re.findall(r"\( (\S+) (\S+) \)", line)
            elif line.startswith("      ( "):
                pins.extend(re.findall(r"\( (\S+) (\S+) \)", line))
        else:
            raise AccountError(f"{path}: no complete NETS section")
    return loads


# Hold buffers whose chains end on scan inputs alone, counted chain by chain from its first buffer
def hold_on_scan_paths(loads, master_of):
    fed = {inst for pins in loads.values() for inst, _ in pins if inst in loads}
    found = 0
    for head in sorted(set(loads) - fed):
        members = 0
        ends = set()
        stack = [head]
        while stack:
            inst = stack.pop()
            members += 1
            for load, pin in loads[inst]:
                if load in loads:
                    stack.append(load)
                else:
                    ends.add((load, pin))
        if ends and all(pin == "SI" and master_of.get(load, "").startswith("SDF") for load, pin in ends):
            found += members
    return found


# SYNTHESIS NETLIST
# The flat netlist's instances and their masters.
def read_netlist(path):
    if not os.path.isfile(path):
        raise AccountError(f"{path} not found")
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise AccountError(f"{path}: not a flat netlist of one module")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    instances = {}
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = found.groups()
        if master not in keywords:
            instances[name.lstrip("\\")] = master
    if not instances:
        raise AccountError(f"{path}: no instance found")
    return instances


# KIT VIEWS
# Class and size of each master in DEF units, and the height of each site, from the installed
# platform's LEF.
def read_lef(masters, units):
    if "FLOW_HOME" not in os.environ:
        raise AccountError("FLOW_HOME is not set, so the kit's LEF cannot be found")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    paths = [os.path.join(lef_dir, name) for name in LEF_FILES]
    paths += sorted({os.path.join(lef_dir, f"{master}.lef") for master in masters
                     if os.path.exists(os.path.join(lef_dir, f"{master}.lef"))})
    views = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise AccountError(f"{path} not found")
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^\s*(MACRO|SITE) (\S+)(.*?)^\s*END \2\b", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found[3])
            if size is None:
                continue
            width, height = (round(float(value) * units) for value in size.groups())
            if found[1] == "SITE":
                sites[found[2]] = height
            else:
                kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", found[3], re.M)
                views[found[2]] = (kind[1] if kind else "", width, height)
    missing = sorted(set(masters) - set(views))
    if missing:
        raise AccountError(f"no LEF size for {', '.join(missing)}")
    return views, sites


# CLASSIFICATION
# A synthesis instance keeps its kind under the same master or its scan twin, and is resized under
# any other. Every other name must match one of the flow's rules, master included.
def scan_twin(master):
    found = re.fullmatch(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)", master)
    return f"SDF{found[1]}x{found[2]}_{found[3]}" if found else None


def classify(components, synthesis, views):
    kinds = {}
    unmatched = []
    for name, master, *_ in components:
        plain = unescape(name)
        block = views[master][0] == "BLOCK"
        kind = None
        if plain in synthesis:
            original = synthesis[plain]
            if block:
                kind = "macro" if master == original else None
            elif views.get(original, ("",))[0] == "BLOCK" or re.match(r"TAPCELL|FILLER", master):
                kind = None
            elif master in (original, scan_twin(original)):
                kind = "synthesis"
            else:
                kind = "resized"
        elif not block:
            for rule, name_pattern, master_pattern in ADDED:
                if name_pattern.fullmatch(plain) and master_pattern.fullmatch(master):
                    kind = rule
                    break
            # Repair names a tie cell that it splits off after one of the tie's loads.
            load = re.fullmatch(r"(.+)_\d+", plain)
            if kind is None and load and load[1] in synthesis and master.startswith("TIE"):
                kind = "tie"
        if kind is None:
            unmatched.append((name, master))
        else:
            kinds[name] = kind
    return kinds, unmatched


# FRAGMENT
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def count(value):
    return f"{value:,}"


def area(value, units):
    return f"{value / units ** 2:,.1f}"


def fragment(def_path, netlist_path, units, counts, areas, synthesis_cells, macro_count, removed, scan_hold):
    rows = []
    placed_count = placed_area = 0
    for key, name, stage in KINDS:
        if key == NOT_PLACED_CELLS[0]:
            rows.append(("**Placed cells**", count(placed_count), area(placed_area, units), ""))
        rows.append((name, count(counts[key]), area(areas[key], units), stage))
        if key not in NOT_PLACED_CELLS:
            placed_count += counts[key]
            placed_area += areas[key]
    rows.append(("**All components**", count(sum(counts.values())), area(sum(areas.values()), units), ""))

    lines = [
        ".. Generated by make cell-account (scripts/cell_account.py) from the routed DEF. Do not edit.",
        "",
        f"Counted from ``{os.path.basename(def_path)}`` (SHA-256 ``{sha256(def_path)[:16]}``) and the synthesis",
        f"netlist ``{os.path.basename(netlist_path)}`` (SHA-256 ``{sha256(netlist_path)[:16]}``).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Kind",
        "     - Cells",
        "     - Area (um2)",
        "     - Added by",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])

    kept = counts["synthesis"] + counts["resized"]
    summary = (f"Synthesis gave {count(synthesis_cells)} standard cells and {macro_count} SRAMs. {count(kept)} of "
               f"these cells are placed under their own names, and {count(synthesis_cells - kept)} are not in the "
               f"layout ({count(removed['tie'])} tie cells, {count(removed['buffer'])} buffers and inverters, "
               f"{count(removed['gate'])} other gates). {count(scan_hold)} of the hold buffers stand in chains that "
               f"end on scan inputs (SI) alone.")
    lines += [""] + textwrap.wrap(summary, 115) + [""]
    return "\n".join(lines)


def family(master):
    if master.startswith("TIE"):
        return "tie"
    if re.match(r"(BUF|HB|INV|CKINV)", master):
        return "buffer"
    return "gate"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/epdcch/final.def")
    parser.add_argument("--netlist", default="build/epdcch/synth.v")
    parser.add_argument("--out", default="doc/cell_account.inc")
    args = parser.parse_args()

    try:
        units, components = read_def(args.def_path)
        synthesis = read_netlist(args.netlist)
        masters = {master for _, master, *_ in components} | set(synthesis.values())
        views, _ = read_lef(masters, units)
        kinds, unmatched = classify(components, synthesis, views)
    except AccountError as error:
        print(f"cell account: FAIL, {error}")
        return 1

    if unmatched:
        print(f"cell account: FAIL, {len(unmatched)} components match no rule")
        for name, master in unmatched[:100]:
            print(f"  {name} {master}")
        if len(unmatched) > 100:
            print(f"  and {len(unmatched) - 100} more")
        return 1

    counts = Counter({key: 0 for key, *_ in KINDS})
    areas = Counter({key: 0 for key, *_ in KINDS})
    for name, master, *_ in components:
        _, width, height = views[master]
        counts[kinds[name]] += 1
        areas[kinds[name]] += width * height
    if sum(counts.values()) != len(components):
        print(f"cell account: FAIL, {sum(counts.values())} cells counted of {len(components)} components")
        return 1

    placed = {unescape(name) for name, *_ in components}
    macros = [name for name, master in synthesis.items() if views[master][0] == "BLOCK"]
    missing_macros = sorted(name for name in macros if name not in placed)
    if missing_macros:
        print(f"cell account: FAIL, SRAMs of synthesis not in the layout: {', '.join(missing_macros)}")
        return 1
    removed = Counter({"tie": 0, "buffer": 0, "gate": 0})
    removed.update(family(master) for name, master in synthesis.items() if name not in placed)
    hold = {name for name, kind in kinds.items() if kind == "hold"}
    try:
        loads = read_hold_loads(args.def_path, hold)
    except AccountError as error:
        print(f"cell account: FAIL, {error}")
        return 1
    scan_hold = hold_on_scan_paths(loads, {name: master for name, master, *_ in components})

    text = fragment(args.def_path, args.netlist, units, counts, areas, len(synthesis) - len(macros), len(macros),
                    removed, scan_hold)
    with open(args.out, "w") as handle:
        handle.write(text)
    for key, name, _ in KINDS:
        print(f"cell account: {name.replace('``', '')}, {counts[key]} cells, {area(areas[key], units)} um2")
    placed_cells = sum(counts[key] for key, *_ in KINDS if key not in NOT_PLACED_CELLS)
    print(f"cell account: {len(components)} components, {placed_cells} placed cells without taps, fillers and SRAMs")
    print(f"cell account: {scan_hold} hold buffers in chains that end on scan inputs alone")
    print(f"cell account: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
