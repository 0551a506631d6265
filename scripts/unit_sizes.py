#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

# UNITS
# Folder under the units' build, module, instances in the block, plan's estimate in cells.
UNITS = [
    ("u_hash", "epd_hash", 1, 2500),
    ("u_alloc", "epd_alloc", 1, 15000),
    ("u_mapper", "epd_mapper", 1, 7500),
    ("u_precoder", "epd_precoder", 1, 21000),
    ("u_ring", "epd_ring", 1, 4000),
    ("reset_sync", "epd_reset_sync", 2, None),
]


def fail(message):
    print(f"unit sizes: {message}", file=sys.stderr)
    sys.exit(1)


def read_results(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "registers", "area"):
            figures[words[0]] = float(words[1])
    missing = {"cells", "registers", "area"} - figures.keys()
    if missing:
        fail(f"{path}: no {', '.join(sorted(missing))}")
    return figures


# The cell report counts the memories among the cells, so they are taken out here to give
# standard cells alone, as the block's cell count is quoted.
def read_cells(path, macros):
    total = None
    counts = {"macros": 0, "macro_area": 0.0, "inverters": 0, "listed": 0}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*", line)
        if not match:
            continue
        count, area, name = int(match[1]), float(match[2]), match[3]
        if name == "cells":
            total = count
            continue
        counts["listed"] += count
        if name in macros:
            counts["macros"] += count
            counts["macro_area"] += area
        elif name.startswith("INV"):
            counts["inverters"] += count
    if total is None:
        fail(f"{path}: no cell total")
    if counts["listed"] != total:
        fail(f"{path}: cells listed add up to {counts['listed']}, not the total {total}")
    return counts


# The flops that synthesis may use have only an inverted output, and registers keep their polarity,
# so many flops are followed by an inverter. These are counted from the netlist.
def inverters_at_flops(path):
    instance = re.compile(r"^\s*(\w+)\s+(?:\\\S+|[^\s(]+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    flop_outputs, inverter_inputs = set(), []
    for match in instance.finditer(path.read_text()):
        pins = dict((pin, net.strip()) for pin, net in connection.findall(match[2]))
        if match[1].startswith(("DFF", "SDF")) and "QN" in pins:
            flop_outputs.add(pins["QN"])
        elif match[1].startswith("INV"):
            inverter_inputs.append(pins.get("A"))
    return len(flop_outputs), sum(net in flop_outputs for net in inverter_inputs)


def measure(folder, macros, instances=1):
    for name in ("synth_results.txt", "synth_cells.txt", "synth.v"):
        if not (folder / name).is_file():
            fail(f"{folder / name} is missing")
    results = read_results(folder / "synth_results.txt")
    cells = read_cells(folder / "synth_cells.txt", macros)
    if cells["listed"] != int(results["cells"]):
        fail(f"{folder}: results give {int(results['cells'])} cells, the cell report {cells['listed']}")
    flops, at_flops = inverters_at_flops(folder / "synth.v")
    if flops != int(results["registers"]):
        fail(f"{folder}: results give {int(results['registers'])} registers, the netlist {flops} flops")
    return {
        "cells": instances * (int(results["cells"]) - cells["macros"]),
        "registers": instances * int(results["registers"]),
        "inverters": instances * cells["inverters"],
        "at_flops": instances * at_flops,
        "area": instances * (results["area"] - cells["macro_area"]),
        "macros": instances * cells["macros"],
        "macro_area": instances * cells["macro_area"],
    }


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: unit_sizes.py BLOCK_BUILD UNITS_BUILD [DESIGN_JSON]")
    block_folder, units_folder = Path(sys.argv[1]), Path(sys.argv[2])
    design = Path(sys.argv[3] if len(sys.argv) == 4 else "design.json")
    if not design.is_file():
        fail(f"{design} is missing")
    macros = set(json.loads(design.read_text())["macros"])

    block = measure(block_folder, macros)
    rows = []
    for folder, module, instances, plan in UNITS:
        figures = measure(units_folder / folder, macros, instances)
        label = folder if instances == 1 else f"{folder} x{instances}"
        rows.append((label, module, plan, figures))

    total = {key: sum(row[3][key] for row in rows) for key in block}
    plan_total = sum(row[2] for row in rows if row[2])
    difference = {key: block[key] - total[key] for key in block}
    if total["macros"] != block["macros"]:
        fail(f"the units hold {total['macros']} memories, the block {block['macros']}")

    # TABLE
    header = ("Unit", "Module", "Plan", "Cells", "Registers", "Inverters", "At flops", "Area (um2)", "Share")
    lines = []

    def add(label, module, plan, figures):
        share = 100.0 * figures["cells"] / block["cells"]
        lines.append((label, module, f"{plan:,}" if plan else "-", f"{figures['cells']:,}",
                      f"{figures['registers']:,}", f"{figures['inverters']:,}", f"{figures['at_flops']:,}",
                      f"{figures['area']:,.1f}", f"{share:.1f}%"))

    for row in rows:
        add(*row)
    add("sum of units", "", plan_total, total)
    add("flat block", block_folder.name, None, block)
    add("difference", "top and cross-unit", None, difference)

    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    text = [rule]
    for number, line in enumerate([header] + lines):
        text.append("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                              for column, (cell, width) in enumerate(zip(line, widths))))
        if number in (0, len(rows)):
            text.append(rule)
    text.append(rule)
    text.append(f"Cells and area are standard cells. The {block['macros']} memories "
                f"({block['macro_area']:,.1f} um2) are left out. At flops counts the inverters\n"
                "driven straight by a flop's output. Share is of the flat block's cells.")

    report = "\n".join(text) + "\n"
    print(report, end="")
    (units_folder / "unit_sizes.txt").write_text(report)


if __name__ == "__main__":
    main()
