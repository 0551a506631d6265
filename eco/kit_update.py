import gzip
import hashlib
import os
import re
import sys
import time

FACTOR = 1.1
CAP_LAYERS = ("M2", "M3", "M4", "M5")
CORNERS = ("SS", "TT", "FF")
VT_SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIBRARY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}

# Strings and comments are skipped, so that only the braces of the groups are counted.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
CELL_HEADER = re.compile(r'[ \t]*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*')
THREE_INPUT_GROUP = re.compile(r"(AOI|OAI)3\d*x\w*_ASAP7_75t_(R|L|SL)")
SLVT_FLOP_NAME = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_SL")
FF_GROUP = re.compile(r"^\s*ff\s*\(", re.M)


def fail(message):
    print(f"kit update: {message}", file=sys.stderr)
    sys.exit(1)


def scaled(text):
    value = float(text) * FACTOR
    exponent_form = re.fullmatch(r"[-+]?\d\.(\d+)([eE])[-+]?\d+", text)
    if exponent_form:
        return f"{value:.{len(exponent_form[1])}{exponent_form[2]}}"
    return f"{value:g}"


def write_file(path, text):
    with open(path + ".new", "w", encoding="latin-1", newline="") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def read_file(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def cell_groups(text, name):
    """Each cell group of the library, as the span from its header line to the end of its closing line."""
    cells = {}
    depth = 0
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match[0]
        if token == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, match.start()) + 1
                header = text[line_start:match.start()]
                found = CELL_HEADER.fullmatch(header)
                if found:
                    cell = (found[1], line_start)
                elif re.search(r"\bcell\s*\(", header):
                    fail(f"{name}: cannot read the cell header '{header.strip()}'")
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                fail(f"{name}: unmatched closing brace at offset {match.start()}")
            if depth == 1 and cell:
                line_end = text.find("\n", match.end())
                line_end = len(text) if line_end < 0 else line_end + 1
                if text[match.end():line_end].strip():
                    fail(f"{name}: text after the closing brace of cell {cell[0]}")
                if cell[0] in cells:
                    fail(f"{name}: cell {cell[0]} defined twice")
                cells[cell[0]] = (cell[1], line_end)
                cell = None
    if depth != 0:
        fail(f"{name}: {depth} groups left open at the end of the file")
    if not cells:
        fail(f"{name}: no cell group found")
    return cells


def main():
    if len(sys.argv) != 2:
        fail("usage: kit_update.py OUTPUT_FOLDER")
    output = sys.argv[1]
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    started = time.time()
    lib_output = os.path.join(output, "lib")
    os.makedirs(lib_output, exist_ok=True)

    # A stale manifest must not survive a failed run, since make depends on it.
    manifest_path = os.path.join(output, "manifest.txt")
    if os.path.exists(manifest_path):
        os.remove(manifest_path)
    written = []

    # LIBERTY FILES OF THE FLOW
    libraries = []
    for group, date in LIBRARY_DATES.items():
        for vt, suffix in VT_SUFFIXES.items():
            for corner in CORNERS:
                stem = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
                sources = [path for path in (f"{kit}/lib/NLDM/{stem}.gz", f"{kit}/lib/NLDM/{stem}") if os.path.exists(path)]
                if len(sources) != 1:
                    fail(f"{stem}: {len(sources)} files in the kit, expected one (plain or gzip)")
                if sum(f"_{token}_" in stem for token in CORNERS) != 1:
                    fail(f"{stem}: the name does not hold exactly one corner token")
                libraries.append({"group": group, "vt": vt, "suffix": suffix, "stem": stem, "source": sources[0]})

    # BANNED CELLS
    # AOI and OAI cells whose first group has three inputs, and the SLVT cells with an ff group.
    # The flops are found from their groups, and the name pattern must agree with them.
    banned = set()
    for library in libraries:
        text = read_file(library["source"])
        library["cells"] = cell_groups(text, library["stem"])
        for cell in library["cells"]:
            if not cell.endswith("_ASAP7_75t_" + library["suffix"]):
                fail(f"{library['stem']}: cell {cell} does not carry the {library['vt']} suffix")
        banned.update(cell for cell in library["cells"] if THREE_INPUT_GROUP.fullmatch(cell))
        if library["group"] == "SEQ" and library["vt"] == "SLVT":
            flops = {cell for cell, (start, end) in library["cells"].items() if FF_GROUP.search(text, start, end)}
            named = {cell for cell in library["cells"] if SLVT_FLOP_NAME.fullmatch(cell)}
            if flops != named:
                fail(f"{library['stem']}: cells with an ff group {sorted(flops - named)} and flop names "
                     f"{sorted(named - flops)} disagree")
            if not flops:
                fail(f"{library['stem']}: no flip-flop found")
            banned.update(flops)
    for vt, suffix in VT_SUFFIXES.items():
        if not any(re.match(r"AOI3", cell) and cell.endswith("_" + suffix) for cell in banned):
            fail(f"no AOI cell with a three-input group found in {vt}")
        if not any(re.match(r"OAI3", cell) and cell.endswith("_" + suffix) for cell in banned):
            fail(f"no OAI cell with a three-input group found in {vt}")

    for cell in sorted(banned):
        print(f"banned {cell}")
    banned_path = os.path.join(output, "banned_cells.txt")
    write_file(banned_path, "".join(f"{cell}\n" for cell in sorted(banned)))
    written.append((banned_path, [library["source"] for library in libraries]))

    # LIBERTY WITHOUT THE BANNED CELLS
    removed_total = 0
    lib_names = set()
    for library in libraries:
        text = read_file(library["source"])
        spans = sorted(span for cell, span in library["cells"].items() if cell in banned)
        pieces = []
        position = 0
        for start, end in spans:
            pieces.append(text[position:start])
            position = end
        pieces.append(text[position:])
        path = os.path.join(lib_output, library["stem"])
        write_file(path, "".join(pieces))
        written.append((path, [library["source"]]))
        lib_names.add(library["stem"])
        removed_total += len(spans)
        print(f"lib {library['stem']}: {len(spans)} of {len(library['cells'])} cells removed")
    for name in sorted(os.listdir(lib_output)):
        if name not in lib_names:
            os.remove(os.path.join(lib_output, name))
            print(f"lib {name}: stale file removed")

    # OPENRCX RULES
    # Rows of a DIST table hold distance, coupling capacitance, fringe capacitance and resistance.
    # RESOVER tables hold spacings and resistance only, so they are left alone. New values are
    # written with %g, as OpenRCX writes them.
    rules_source = f"{kit}/rcx_patterns.rules"
    lef_source = f"{kit}/lef/asap7_tech_1x_201209.lef"
    lef_text = read_file(lef_source)
    lef_widths = {}
    for layer in CAP_LAYERS:
        block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", lef_text, re.M | re.S)
        width = block and re.search(r"^\s*WIDTH\s+(\S+)\s*;", block[1], re.M)
        if not width:
            fail(f"{lef_source}: no WIDTH for layer {layer}")
        lef_widths[int(layer[1:])] = float(width[1])

    rules_lines = read_file(rules_source).splitlines(keepends=True)
    raised = {layer: 0 for layer in CAP_LAYERS}
    metal = kind = None
    rows_left = None
    for number, line in enumerate(rules_lines, 1):
        fields = line.split()
        where = f"rcx_patterns.rules line {number}"
        if rows_left:
            if len(fields) != 4 or line[0].isspace():
                fail(f"{where}: expected 4 numbers in a DIST row, found '{line.strip()}'")
            try:
                [float(field) for field in fields]
            except ValueError:
                fail(f"{where}: not a number in '{line.strip()}'")
            rows_left -= 1
            if f"M{metal}" in CAP_LAYERS and kind != "RESOVER":
                parts = re.split(r"(\s+)", line)
                for index in (2, 4):
                    if float(parts[index]) != 0:
                        parts[index] = f"{float(parts[index]) * FACTOR:g}"
                        raised[f"M{metal}"] += 1
                rules_lines[number - 1] = "".join(parts)
            continue
        header = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+( UNDER \d+)?)?", line.strip())
        dist = re.fullmatch(r"DIST count (\d+) width (\S+)", line.strip())
        if header:
            metal = int(header[1])
            kind = header[2]
        elif dist:
            if metal is None:
                fail(f"{where}: DIST table outside a Metal section")
            if metal in lef_widths and abs(float(dist[2]) - lef_widths[metal]) > 1e-9:
                fail(f"{where}: Metal {metal} width {dist[2]} is not the width of M{metal} in the technology LEF")
            rows_left = int(dist[1])
        elif line.strip() == "END DIST":
            if rows_left != 0:
                fail(f"{where}: END DIST before the counted rows")
            rows_left = None
        elif not re.fullmatch(r"|Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*"
                              r"|(END )?DensityModel \d+|WIDTH Table \d+ entries:.*", line.strip()):
            fail(f"{where}: cannot read '{line.strip()}'")
    if rows_left:
        fail("rcx_patterns.rules: the file ends inside a DIST table")
    if not all(raised.values()):
        fail(f"rcx_patterns.rules: no capacitance term on {[layer for layer, count in raised.items() if not count]}")
    rules_path = os.path.join(output, "rcx_patterns.rules")
    write_file(rules_path, "".join(rules_lines))
    written.append((rules_path, [rules_source, lef_source]))
    rules_count = sum(raised.values())
    print(f"rules rcx_patterns.rules: {rules_count} capacitance terms raised by 10%, "
          + ", ".join(f"{layer} {count}" for layer, count in raised.items()))

    # RC SETTINGS
    # set_wire_rc -signal and -clock are averages over every layer, not M2 to M5 terms, so they stay.
    # The clock estimate of the flow names M5, and takes the raised layer value from set_layer_rc.
    setrc_source = f"{kit}/setRC.tcl"
    setrc_lines = read_file(setrc_source).splitlines(keepends=True)
    setrc_layers = []
    for number, line in enumerate(setrc_lines, 1):
        if "-capacitance" not in line:
            continue
        layer_line = re.fullmatch(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*\n?)", line)
        if layer_line and layer_line[2] in CAP_LAYERS:
            setrc_lines[number - 1] = layer_line[1] + scaled(layer_line[3]) + layer_line[4]
            setrc_layers.append(layer_line[2])
        elif layer_line:
            continue
        elif re.match(r"\s*set_wire_rc\s+-(signal|clock)\s", line):
            print(f"setRC setRC.tcl line {number}: {line.split()[1]} average left unchanged")
        else:
            fail(f"setRC.tcl line {number}: cannot read '{line.strip()}'")
    if sorted(setrc_layers) != list(CAP_LAYERS):
        fail(f"setRC.tcl: set_layer_rc capacitance found for {setrc_layers}, expected each of {list(CAP_LAYERS)} once")
    setrc_path = os.path.join(output, "setRC.tcl")
    write_file(setrc_path, "".join(setrc_lines))
    written.append((setrc_path, [setrc_source]))
    print(f"setRC setRC.tcl: {len(setrc_layers)} capacitance terms raised by 10%, set_layer_rc {' '.join(setrc_layers)}")

    # TECHNOLOGY LEF
    lef_lines = lef_text.splitlines(keepends=True)
    layer = None
    lef_found = 0
    lef_raised = 0
    for number, line in enumerate(lef_lines, 1):
        start = re.fullmatch(r"LAYER\s+(\S+)\s*", line)
        if start:
            layer = start[1]
        elif layer and re.fullmatch(rf"END\s+{re.escape(layer)}\s*", line):
            layer = None
        if "CAPACITANCE" not in line.upper():
            continue
        term = re.fullmatch(r"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*\n?)", line)
        if not term or not layer:
            fail(f"asap7_tech_1x_201209.lef line {number}: cannot read '{line.strip()}'")
        lef_found += 1
        if layer in CAP_LAYERS:
            lef_lines[number - 1] = term[1] + scaled(term[2]) + term[3]
            lef_raised += 1
    lef_path = os.path.join(output, "tech.lef")
    write_file(lef_path, "".join(lef_lines))
    written.append((lef_path, [lef_source]))
    if lef_found:
        print(f"tech LEF tech.lef: {lef_raised} of {lef_found} capacitance terms raised by 10%")
    else:
        print("tech LEF tech.lef: found 0 capacitance terms in asap7_tech_1x_201209.lef, copied unchanged")

    # MANIFEST
    # Written files and the kit files they came from, in the format of sha256sum.
    lines = []
    sums = {}
    for path, sources in written:
        lines.append(f"{sha256(path)}  {path}\n")
        for source in sources:
            if source not in sums:
                sums[source] = sha256(source)
                lines.append(f"{sums[source]}  {source}\n")
    write_file(manifest_path, "".join(lines))

    print(f"kit update: {len(libraries)} Liberty files, {len(banned)} banned cells, {removed_total} cell groups removed")
    print(f"kit update: {rules_count} rules terms, {len(setrc_layers)} setRC terms and {lef_raised} tech LEF terms raised")
    print(f"kit update: {len(written)} files and manifest.txt written to {output} in {time.time() - started:.0f} s")


try:
    main()
except OSError as error:
    fail(f"{error.filename}: {error.strerror}")
