import hashlib
import os
import re
import shutil
import sys

source, output = sys.argv[1:3]
faults = sys.argv[3:] or ["kept_flop", "m6_capacitance", "m3_resistance", "setrc_m6"]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# COPY OF THE UPDATED KIT
if os.path.isdir(output):
    shutil.rmtree(output)
shutil.copytree(source, output)


def edit(name, change):
    path = os.path.join(output, name)
    with open(path, encoding="latin-1", newline="") as handle:
        text = handle.read()
    new_text = change(text)
    if new_text == text:
        sys.exit(f"make_case: {name} left unchanged")
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.write(new_text)
    print(f"make_case: {name} changed")


def raise_field(text, section, row, column):
    """Raises one number of a DIST row by 10%: the row-th row of the table after the section line."""
    lines = text.splitlines(keepends=True)
    start = lines.index(section + "\n") + 2
    fields = lines[start + row].split()
    fields[column] = f"{float(fields[column]) * 1.1:g}"
    lines[start + row] = " ".join(fields) + "\n"
    return "".join(lines)


# FAULTS
# An SLVT flop kept in one Liberty file, put back from the kit where the update took it out.
def keep_flop(text):
    with open(f"{kit}/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", encoding="latin-1", newline="") as handle:
        original = handle.read()
    group = re.search(r"^  cell \(DFFLQx4_ASAP7_75t_SL\) \{\n.*?^  \}\n", original, re.M | re.S)[0]
    return text.replace("  cell (DHLx1_ASAP7_75t_SL) {\n", group + "  cell (DHLx1_ASAP7_75t_SL) {\n", 1)


changes = {
    "kept_flop": ("lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", keep_flop),
    "m6_capacitance": ("rcx_patterns.rules", lambda text: raise_field(text, "Metal 6 OVER 0", 0, 1)),
    "m3_resistance": ("rcx_patterns.rules", lambda text: raise_field(text, "Metal 3 RESOVER 0", 0, 3)),
    "setrc_m6": ("setRC.tcl", lambda text: text.replace("-layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01",
                                                        "-layer M6 -resistance 1.18619E-02 -capacitance 1.93761E-01")),
}
for fault in faults:
    edit(*changes[fault])

# MANIFEST
# Rewritten for the copy, so that only the content checks can find the faults.
lines = []
with open(os.path.join(output, "manifest.txt")) as handle:
    for line in handle:
        digest, path = line.rstrip("\n").split("  ", 1)
        if path.startswith(source.rstrip("/") + "/"):
            path = os.path.join(output, path[len(source.rstrip("/")) + 1:])
            with open(path, "rb") as data:
                digest = hashlib.sha256(data.read()).hexdigest()
        lines.append(f"{digest}  {path}\n")
with open(os.path.join(output, "manifest.txt"), "w") as handle:
    handle.writelines(lines)
