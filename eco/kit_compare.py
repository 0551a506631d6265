import fnmatch
import gzip
import hashlib
import os
import re
import sys

RATIO = 1.1
# Values carry six significant digits, so a raised term can be off by 5e-6 of itself.
TOLERANCE = 1e-5
RAISED_LAYERS = (2, 3, 4, 5)
CORNERS = ("SS", "TT", "FF")
VTS = ("RVT", "LVT", "SLVT")
LIBRARIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
QUOTED = re.compile(r'"[^"\n]*"')

problems = []


def problem(text):
    problems.append(text)
    print(f"problem: {text}")


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1").splitlines(keepends=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def ratio_ok(old, new):
    return abs(new - RATIO * old) <= TOLERANCE * abs(new)


def code_of(line, state):
    """The line without its comments and strings, and the state at its end: None, "comment" or "string"."""
    if state is None and "/*" not in line and line.count('"') % 2 == 0:
        return QUOTED.sub("", line), None
    code = []
    position = 0
    for mark in re.finditer(r'"|/\*|\*/', line):
        if state is None and mark[0] in ('"', "/*"):
            code.append(line[position:mark.start()])
            state = "string" if mark[0] == '"' else "comment"
        elif (state, mark[0]) in (("string", '"'), ("comment", "*/")):
            state = None
            position = mark.end()
    if state is None:
        code.append(line[position:])
    return "".join(code), state


def liberty_cells(lines, name):
    """Cell name -> (first line, line after the last), from a brace count line by line."""
    cells = {}
    depth = 0
    state = None
    current = None
    for index, line in enumerate(lines):
        code, state = code_of(line, state)
        header = re.fullmatch(r'\s*cell\s*\(\s*"?([^"()\s]+)"?\s*\)\s*\{\s*', code)
        if depth == 1 and header:
            current = (header[1], index)
        elif depth == 1 and re.search(r"\bcell\s*\(", code):
            raise ValueError(f"{name} line {index + 1}: unread cell header")
        depth += code.count("{") - code.count("}")
        if depth < 0:
            raise ValueError(f"{name} line {index + 1}: more closing than opening braces")
        if current and depth == 1:
            if code.strip() != "}":
                raise ValueError(f"{name} line {index + 1}: cell {current[0]} does not close on a line of its own")
            if current[0] in cells:
                raise ValueError(f"{name}: cell {current[0]} appears twice")
            cells[current[0]] = (current[1], index + 1)
            current = None
    if depth != 0 or state:
        raise ValueError(f"{name}: the file ends inside a group, a string or a comment")
    if not cells:
        raise ValueError(f"{name}: no cell found")
    return cells


def three_input_group(cell):
    found = re.match(r"(AOI|OAI)(\d+)x", cell)
    return bool(found) and found[2][0] == "3"


def compare_liberty(kit, update):
    originals = {}
    for group, date in LIBRARIES.items():
        for vt in VTS:
            for corner in CORNERS:
                name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
                path = f"{kit}/lib/NLDM/{name}"
                originals[name] = path + ".gz" if os.path.exists(path + ".gz") else path

    # FILE NAMES
    present = sorted(os.listdir(f"{update}/lib"))
    for name in sorted(set(present) - set(originals)):
        problem(f"lib/{name}: not one of the flow's Liberty files")
    for name in sorted(set(originals) - set(present)):
        problem(f"lib/{name}: missing")
    for name in present:
        tokens = [corner for corner in CORNERS if f"_{corner}_" in name]
        if len(tokens) != 1:
            problem(f"lib/{name}: corner tokens {tokens}, expected exactly one")
    for corner in CORNERS:
        picked = fnmatch.filter(present, f"*_{corner}_*")
        wanted = [name for name in originals if f"_{corner}_" in name]
        if sorted(picked) != sorted(wanted):
            problem(f"lib/*_{corner}_* picks {len(picked)} files, expected {len(wanted)}")

    # BANNED SET FROM THE ORIGINALS
    parsed = {}
    banned = set()
    for name, path in originals.items():
        lines = read_lines(path)
        cells = liberty_cells(lines, name)
        parsed[name] = cells
        banned.update(cell for cell in cells if three_input_group(cell))
        if "_SEQ_SLVT_" in name:
            for cell, (first, last) in cells.items():
                if any(re.match(r"\s*ff\s*\(", line) for line in lines[first:last]):
                    banned.add(cell)
    with open(f"{update}/banned_cells.txt") as handle:
        listed = handle.read().split()
    if listed != sorted(banned):
        problem(f"banned_cells.txt lists {len(listed)} cells, the originals give {len(banned)}: "
                f"{sorted(set(listed) ^ banned)[:5]}")
    print(f"liberty: {len(banned)} banned cells derived from the originals")

    # CONTENT
    removed_total = 0
    for name, cells in parsed.items():
        if name not in present:
            continue
        lines = read_lines(originals[name])
        drop = set()
        removed = sorted(cell for cell in cells if cell in banned)
        for cell in removed:
            drop.update(range(*cells[cell]))
        expected = "".join(line for index, line in enumerate(lines) if index not in drop)
        written_lines = read_lines(f"{update}/lib/{name}")
        if "".join(written_lines) == expected:
            removed_total += len(removed)
            print(f"liberty: {name}: {len(removed)} cells removed, the rest identical"
                  + (f" ({', '.join(removed)})" if removed else ""))
            continue
        try:
            written_cells = liberty_cells(written_lines, name)
        except ValueError as error:
            problem(f"lib/{name}: {error}")
            continue
        kept = sorted(set(written_cells) & banned)
        lost = sorted(set(cells) - set(written_cells) - banned)
        added = sorted(set(written_cells) - set(cells))
        if kept:
            problem(f"lib/{name}: banned cells kept: {' '.join(kept)}")
        if lost:
            problem(f"lib/{name}: cells removed that are not banned: {' '.join(lost)}")
        if added:
            problem(f"lib/{name}: cells not in the original: {' '.join(added)}")
        if not (kept or lost or added):
            expected_lines = expected.splitlines(keepends=True)
            line = next((index + 1 for index, (a, b) in enumerate(zip(expected_lines, written_lines)) if a != b),
                        min(len(expected_lines), len(written_lines)) + 1)
            problem(f"lib/{name}: text differs from the original without its banned cells, from line {line}")
    return len(banned), removed_total


def compare_rules(kit, update):
    original = read_lines(f"{kit}/rcx_patterns.rules")
    written = read_lines(f"{update}/rcx_patterns.rules")
    if len(original) != len(written):
        problem(f"rcx_patterns.rules: {len(written)} lines, the original has {len(original)}")
        return 0
    changed = {layer: [] for layer in RAISED_LAYERS}
    found = len(problems)
    metal = 0
    section = ""
    in_table = False
    for number, (old, new) in enumerate(zip(original, written), 1):
        words = old.split()
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            section = words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        raised = in_table and words[:1] != ["DIST"] and metal in RAISED_LAYERS and section != "RESOVER"
        if not raised:
            if old != new:
                problem(f"rcx_patterns.rules line {number}: Metal {metal} {section} changed: '{old.strip()}' -> '{new.strip()}'")
            continue
        new_words = new.split()
        if len(words) != 4 or len(new_words) != 4 or re.sub(r"\S+", "x", old) != re.sub(r"\S+", "x", new):
            problem(f"rcx_patterns.rules line {number}: row layout changed: '{old.strip()}' -> '{new.strip()}'")
            continue
        # Distance and resistance stay, coupling and fringe capacitance rise.
        for column in (0, 3):
            if words[column] != new_words[column]:
                problem(f"rcx_patterns.rules line {number}: Metal {metal} column {column + 1} (not a capacitance) changed")
        for column in (1, 2):
            before, after = float(words[column]), float(new_words[column])
            if before == 0 and after == 0:
                continue
            if not ratio_ok(before, after):
                problem(f"rcx_patterns.rules line {number}: Metal {metal} capacitance {words[column]} -> "
                        f"{new_words[column]}, ratio {after / before if before else float('inf'):.5f}")
            else:
                changed[metal].append(after / before)
    for metal, ratios in changed.items():
        if not ratios:
            problem(f"rcx_patterns.rules: no capacitance term of Metal {metal} raised")
        else:
            print(f"rules: Metal {metal}: {len(ratios)} capacitance terms raised, ratio {min(ratios):.6f} to {max(ratios):.6f}")
    if len(problems) == found:
        print("rules: nothing changed beyond the capacitance columns of Metal 2 to 5")
    return sum(len(ratios) for ratios in changed.values())


def compare_setrc(kit, update):
    original = read_lines(f"{kit}/setRC.tcl")
    written = read_lines(f"{update}/setRC.tcl")
    if len(original) != len(written):
        problem(f"setRC.tcl: {len(written)} lines, the original has {len(original)}")
        return 0
    count = 0
    found = len(problems)
    for number, (old, new) in enumerate(zip(original, written), 1):
        words = old.split()
        layer = words[2] if words[:2] == ["set_layer_rc", "-layer"] else ""
        if layer not in [f"M{metal}" for metal in RAISED_LAYERS] or "-capacitance" not in words:
            if old != new:
                problem(f"setRC.tcl line {number}: changed: '{old.strip()}' -> '{new.strip()}'")
            continue
        new_words = new.split()
        position = words.index("-capacitance") + 1
        others_same = len(words) == len(new_words) and all(
            a == b for index, (a, b) in enumerate(zip(words, new_words)) if index != position)
        if not others_same:
            problem(f"setRC.tcl line {number}: more than the capacitance changed: '{new.strip()}'")
            continue
        before, after = float(words[position]), float(new_words[position])
        if not ratio_ok(before, after):
            problem(f"setRC.tcl line {number}: {layer} capacitance ratio {after / before:.5f}")
            continue
        count += 1
        print(f"setRC: {layer} capacitance {words[position]} -> {new_words[position]}, ratio {after / before:.6f}")
    if count != len(RAISED_LAYERS):
        problem(f"setRC.tcl: {count} layer capacitances raised, expected {len(RAISED_LAYERS)}")
    if len(problems) == found:
        print("setRC: nothing changed beyond the capacitance of M2 to M5")
    return count


def compare_lef(kit, update):
    original = read_lines(f"{kit}/lef/asap7_tech_1x_201209.lef")
    written = read_lines(f"{update}/tech.lef")
    if len(original) != len(written):
        problem(f"tech.lef: {len(written)} lines, the original has {len(original)}")
        return 0
    layer = ""
    terms = 0
    count = 0
    for number, (old, new) in enumerate(zip(original, written), 1):
        words = old.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif words == ["END", layer]:
            layer = ""
        is_term = words[:2] == ["CAPACITANCE", "CPERSQDIST"] or words[:1] == ["EDGECAPACITANCE"]
        terms += is_term
        if not (is_term and layer in [f"M{metal}" for metal in RAISED_LAYERS]):
            if old != new:
                problem(f"tech.lef line {number}: changed: '{old.strip()}' -> '{new.strip()}'")
            continue
        position = 2 if words[0] == "CAPACITANCE" else 1
        new_words = new.split()
        if len(new_words) != len(words) or not ratio_ok(float(words[position]), float(new_words[position])):
            problem(f"tech.lef line {number}: {layer} capacitance not raised by 10%: '{new.strip()}'")
            continue
        count += 1
    print(f"tech LEF: {terms} capacitance terms in the original, {count} raised"
          + (", file identical" if original == written else ""))
    return count


def compare_manifest(update):
    sums = {}
    with open(f"{update}/manifest.txt") as handle:
        for line in handle:
            found = re.fullmatch(r"([0-9a-f]{64})  (.+)\n?", line)
            if not found:
                raise ValueError(f"manifest.txt: cannot read '{line.strip()}'")
            sums[os.path.abspath(found[2])] = found[1]
    files = ["banned_cells.txt", "rcx_patterns.rules", "setRC.tcl", "tech.lef"]
    files += [f"lib/{name}" for name in os.listdir(f"{update}/lib")]
    for name in files:
        path = os.path.abspath(f"{update}/{name}")
        if sums.get(path) != sha256(path):
            problem(f"manifest.txt: {name} is missing or has another sum")
    sources = [path for path in sums if not path.startswith(os.path.abspath(update) + os.sep)]
    for path in sources:
        if not os.path.exists(path) or sha256(path) != sums[path]:
            problem(f"manifest.txt: kit file {path} changed since the update was written")
    print(f"manifest: {len(files)} written files and {len(sources)} kit files checked")


def main():
    if len(sys.argv) != 3:
        print("kit update: FAIL, usage: kit_compare.py KIT_FOLDER UPDATE_FOLDER")
        return 1
    kit, update = sys.argv[1:3]
    try:
        banned, removed = compare_liberty(kit, update)
        rules = compare_rules(kit, update)
        setrc = compare_setrc(kit, update)
        lef = compare_lef(kit, update)
        compare_manifest(update)
    except Exception as error:
        print(f"kit update: FAIL, the check stopped: {error}")
        return 1
    figures = (f"{banned} banned cells, {removed} cell groups removed, capacitance terms raised: "
               f"{rules} in the rules, {setrc} in setRC, {lef} in the LEF")
    if problems:
        print(f"kit update: FAIL, {len(problems)} problem{'s' * (len(problems) > 1)}, first: {problems[0]}")
        return 1
    print(f"kit update: PASS, {figures}")
    return 0


sys.exit(main())
