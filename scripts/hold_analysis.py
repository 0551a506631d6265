#!/usr/bin/env python3

import collections
import csv
import glob
import json
import math
import os
import re
import statistics
import sys

INPUTS = os.environ.get("HOLD_INPUTS", "build/released-r8")
OUTPUT = os.environ.get("HOLD_OUTPUT", "build/hold-analysis")
MODES = ("func", "shift")
UNCERTAINTY = 8.0
MARGINS = (3.0, 10.0)
SRAM_TARGET = 30.0
DERATE_EARLY = 0.95
DERATE_LATE = 1.05
PS = 1e12
TOOL_MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")


def fail(message):
    sys.exit(f"hold analysis: {message}")


def plain(name):
    return name.replace("\\", "")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# NETLIST TABLES
def read_netlist(path):
    holds, flops, clocks, sram_pins = {}, {}, {}, set()
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "hold" and len(fields) == 7:
                name, master, x, y, driver, loads = fields[1:]
                holds[name] = dict(master=master, x=float(x), y=float(y), driver=plain(driver),
                                   loads=[plain(load) for load in loads.split()])
            elif kind == "flop" and len(fields) == 6:
                name, master, x, y, driver = fields[1:]
                flops[plain(name)] = dict(master=master, x=float(x), y=float(y), leaf=plain(driver).rsplit("/", 1)[0])
            elif kind == "clock" and len(fields) == 6:
                name, master, x, y, driver = fields[1:]
                clocks[plain(name)] = dict(master=master, x=float(x), y=float(y), parent=plain(driver).rsplit("/", 1)[0])
            elif kind == "sram" and len(fields) == 6:
                sram_pins.add(plain(fields[1]) + "/" + fields[5])
            else:
                fail(f"{path} line {number} not understood: {line.strip()[:120]}")
    return holds, flops, clocks, sram_pins


# PATHS
def read_reports(path):
    """Every path of a file that holds one or more JSON reports, tool messages aside."""
    with open(need(path)) as report:
        lines = report.read().split("\n")
    text = "\n".join(line for line in lines if not TOOL_MESSAGE.match(line))
    decoder = json.JSONDecoder()
    checks, position = [], 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return checks
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
        if set(document) != {"checks"}:
            fail(f"{path}: a report with {sorted(document)}")
        checks.extend(document["checks"])


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def compact(check, holds):
    """The figures of one hold path, in ps."""
    for key in ("endpoint", "startpoint", "slack", "source_path", "data_arrival_time", "required_time"):
        if key not in check:
            fail(f"a path without {key}: {check.get('endpoint')}")
    data = [(point["pin"], point["arrival"] * PS) for point in check["source_path"]]
    launch = [(point["pin"], point["arrival"] * PS) for point in check.get("source_clock_path", [])]
    capture = [(point["pin"], point["arrival"] * PS) for point in check.get("target_clock_path", [])]
    buffer_delay, buffers, index = 0.0, [], 0
    while index < len(data):
        if instance_of(data[index][0]) in holds:
            first = index
            while index < len(data) and instance_of(data[index][0]) in holds:
                buffers.append(instance_of(data[index][0]))
                index += 1
            if index == len(data):
                fail(f"path to {check['endpoint']} ends inside a hold buffer")
            buffer_delay += data[index][1] - data[first][1]
        else:
            index += 1
    record = dict(
        end=check["endpoint"], start=check["startpoint"], type=check["type"],
        slack=check["slack"] * PS, crpr=check.get("crpr", 0.0) * PS, margin=check.get("margin", 0.0) * PS,
        required=check["required_time"] * PS, arrival=check["data_arrival_time"] * PS,
        buffer_delay=buffer_delay, buffers=list(dict.fromkeys(buffers)),
        launch=launch, capture=capture, data=data)
    if capture:
        record["uncertainty"] = record["required"] - capture[-1][1] - record["crpr"] - record["margin"]
    return record


def read_mode(mode, holds):
    folder = os.path.join(OUTPUT, mode)
    ends = collections.defaultdict(list)
    for edge in ("rise", "fall"):
        files = sorted(glob.glob(os.path.join(folder, f"ends_*_{edge}.json")))
        if not files:
            fail(f"no {edge} path reports in {folder}")
        for path in files:
            for check in read_reports(path):
                record = compact(check, holds)
                record["mode"], record["edge"] = mode, edge
                ends[record["end"]].append(record)
    through = [compact(check, holds) for check in read_reports(os.path.join(folder, "through.json"))]
    for record in through:
        record["mode"] = mode
    return ends, through


# CLOCK TREE
def common_point(launch, capture):
    """The last pin that the launch and capture clock paths share."""
    last = None
    for (pin_a, _), (pin_b, _) in zip(launch, capture):
        if pin_a != pin_b:
            break
        last = pin_a
    return last


def ancestors(name, clocks):
    chain = [name]
    while name in clocks and clocks[name]["parent"] in clocks:
        name = clocks[name]["parent"]
        chain.append(name)
    return chain


def stats(values):
    values = sorted(values)
    if not values:
        return "none"
    return f"min {values[0]:.1f}, median {statistics.median(values):.1f}, max {values[-1]:.1f} (n {len(values)})"


def place_key(name, flops, stripe=5.4):
    row = int(flops[name]["y"] / stripe)
    return row, -flops[name]["x"] if row % 2 else flops[name]["x"]


def serpentine(names, flops):
    return sorted(names, key=lambda name: place_key(name, flops))


def wire(a, b, flops):
    return abs(flops[a]["x"] - flops[b]["x"]) + abs(flops[a]["y"] - flops[b]["y"])


def main():
    holds, flops, clocks, sram_pins = read_netlist(os.path.join(OUTPUT, "func", "netlist.tsv"))
    report = open(os.path.join(OUTPUT, "summary.txt"), "w")

    def say(text=""):
        print(text)
        report.write(text + "\n")

    # HOLD BUFFER CHAINS
    driven_by = {}
    for name, buffer in holds.items():
        for load in buffer["loads"]:
            driven_by[load] = name
    root_of = {}
    for name in holds:
        root = name
        while instance_of(holds[root]["driver"]) in holds:
            root = instance_of(holds[root]["driver"])
        root_of[name] = root
    chains = collections.defaultdict(list)
    for name, root in root_of.items():
        chains[root].append(name)

    def load_kind(load):
        inst, _, pin = load.rpartition("/")
        if not inst:
            return "port"
        if load in sram_pins:
            return "sram"
        if inst in flops and pin in ("SI", "D"):
            return pin
        return "logic"

    chain_kind, chain_sinks = {}, {}
    for root, members in chains.items():
        sinks = [load for member in members for load in holds[member]["loads"] if instance_of(load) not in holds]
        if not sinks:
            fail(f"hold chain {root} drives nothing")
        kinds = {load_kind(load) for load in sinks}
        chain_kind[root] = kinds.pop() if len(kinds) == 1 else "mixed"
        chain_sinks[root] = sinks
    say(f"Hold buffers (hold*): {len(holds)}, by cell " + ", ".join(
        f"{master.split('_')[0]} {count}" for master, count in
        sorted(collections.Counter(h["master"] for h in holds.values()).items())))
    say(f"Chains (connected hold buffers): {len(chains)}")
    for kind in ("SI", "D", "sram", "port", "logic", "mixed"):
        roots = [root for root in chains if chain_kind[root] == kind]
        count = sum(len(chains[root]) for root in roots)
        if roots:
            say(f"  ending on {kind}: {len(roots)} chains, {count} buffers ({count / len(roots):.2f} a chain)")

    # PATHS OF BOTH MODES
    # Each end keeps its worst path, and the path of either edge and mode that has the least slack
    # once its hold buffers are taken out.
    per_mode = {mode: read_mode(mode, holds) for mode in MODES}
    ends = {}
    all_records = collections.defaultdict(list)
    for mode in MODES:
        for end, records in per_mode[mode][0].items():
            all_records[end].extend(records)
    for end, records in all_records.items():
        worst = min(records, key=lambda r: r["slack"])
        binding = min(records, key=lambda r: r["slack"] - r["buffer_delay"])
        ends[end] = dict(worst, binding=binding, unbuffered=binding["slack"] - binding["buffer_delay"])
    say(f"Ends with a hold path: {len(ends)}; worst hold slack {min(r['slack'] for r in ends.values()):.2f} ps")
    for mode in MODES:
        worst = min(r["slack"] for records in per_mode[mode][0].values() for r in records)
        say(f"  {mode}: worst {worst:.2f} ps over {len(per_mode[mode][0])} ends")

    early, late = {}, {}
    for record in (r for records in all_records.values() for r in records):
        if record["type"] != "check" or instance_of(record["start"]) not in flops:
            continue
        for pin, time in record["launch"]:
            early[pin] = time
        for pin, time in record["capture"]:
            late[pin] = time

    # SCAN LINKS
    links = []
    with open(need(os.path.join(INPUTS, "scan_chains.txt"))) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) < 5 or fields[0] != "chain" or int(fields[3]) != len(fields) - 4:
                fail(f"scan_chains.txt line {number} not understood")
            names = [plain(name) for name in fields[4:]]
            for name in names:
                if name not in flops:
                    fail(f"scan_chains.txt line {number}: {name} is no scan flop of the layout")
            for position in range(len(names) - 1):
                links.append(dict(chain=int(fields[1]), domain=fields[2], position=position,
                                  source=names[position], sink=names[position + 1]))
    chain_members = collections.defaultdict(list)
    for link in links:
        chain_members[link["chain"]].append(link)

    for link in links:
        if link["sink"] + "/SI" not in ends:
            fail(f"no hold path to {link['sink']}/SI")
        record = ends[link["sink"] + "/SI"]["binding"]
        if record["start"] != link["source"] + "/QN":
            fail(f"the worst path to {link['sink']}/SI starts at {record['start']}, not {link['source']}/QN")
        link["record"] = record
        link["buffers"] = record["buffers"]
        link["same_leaf"] = flops[link["source"]]["leaf"] == flops[link["sink"]]["leaf"]
        common = common_point(record["launch"], record["capture"])
        launch_clk, capture_clk = record["launch"][-1], record["capture"][-1]
        launch_uncommon = launch_clk[1] - early[common]
        capture_uncommon = capture_clk[1] - late[common]
        link.update(
            common=instance_of(common) or common, launch_clock=launch_clk[1], capture_clock=capture_clk[1],
            launch_uncommon=launch_uncommon, capture_uncommon=capture_uncommon,
            derate=launch_uncommon * (1 / DERATE_EARLY - 1) + capture_uncommon * (1 - 1 / DERATE_LATE),
            clock_to_qn=record["data"][0][1] - launch_clk[1], hold=record["margin"],
            crpr=record["crpr"], slack=record["slack"], buffer_delay=record["buffer_delay"],
            unbuffered=record["slack"] - record["buffer_delay"],
            other_delay=record["data"][-1][1] - record["data"][0][1] - record["buffer_delay"],
            distance=wire(link["source"], link["sink"], flops))
        if abs(record["crpr"] + (late[common] - early[common])) > 0.2:
            fail(f"CRPR of {link['sink']}/SI is {record['crpr']:.2f} ps, the common pin {common} gives "
                 f"{early[common] - late[common]:.2f} ps")

    buffered = [link for link in links if link["buffers"]]
    say()
    say(f"Scan links: {len(links)}; with hold buffers {len(buffered)} carrying "
        f"{sum(len(link['buffers']) for link in buffered)} buffers")
    same = [link for link in links if link["same_leaf"]]
    say(f"  same leaf: {len(same)} links, {sum(1 for link in same if link['buffers'])} buffered "
        f"({sum(len(link['buffers']) for link in same)} buffers)")
    cross = [link for link in links if not link["same_leaf"]]
    say(f"  different leaves: {len(cross)} links, {sum(1 for link in cross if link['buffers'])} buffered "
        f"({sum(len(link['buffers']) for link in cross)} buffers)")
    for label, group in (("buffered", buffered), ("unbuffered", [l for l in links if not l["buffers"]])):
        say(f"  {label} links:")
        for key, text in (("launch_clock", "launch clock arrival (early)"),
                          ("capture_clock", "capture clock arrival (late)"),
                          ("launch_uncommon", "launch clock after the common point (early)"),
                          ("capture_uncommon", "capture clock after the common point (late)"),
                          ("derate", "derate on the uncommon part"),
                          ("crpr", "CRPR credit"),
                          ("clock_to_qn", "CLK to QN (early)"),
                          ("hold", "SI hold time"),
                          ("buffer_delay", "delay of the hold buffers"),
                          ("other_delay", "delay QN to SI outside the hold buffers"),
                          ("distance", "QN to SI distance (um)"),
                          ("slack", "hold slack"),
                          ("unbuffered", "slack without the buffers")):
            say(f"    {text}: {stats([link[key] for link in group])}")
    depth = collections.Counter()
    for link in buffered:
        common = link["common"]
        depth[("leaf" if common == flops[link["sink"]]["leaf"] else
               "ICG" if clocks.get(common, {}).get("master", "").startswith("ICG") else "buffer above the leaf")] += 1
    say("  common point of buffered links: " + ", ".join(f"{k} {v}" for k, v in depth.most_common()))

    # LEAVES ALONG THE CHAINS
    leaves = collections.Counter(f["leaf"] for f in flops.values())
    say()
    say(f"Leaves (cells driving a flop clock pin): {len(leaves)}, flops a leaf {stats(list(leaves.values()))}")
    visits, distinct = 0, 0
    for chain, members in chain_members.items():
        names = [members[0]["source"]] + [link["sink"] for link in members]
        runs = 1 + sum(1 for a, b in zip(names, names[1:]) if flops[a]["leaf"] != flops[b]["leaf"])
        visits += runs
        distinct += len({flops[n]["leaf"] for n in names})
    say(f"Stitched order: {visits} runs of one leaf over {distinct} (chain, leaf) pairs, "
        f"{visits / distinct:.2f} entries into each leaf of a chain")

    # ESTIMATED SLACK OF ANY LINK
    # A link's slack without buffers is taken as the launch flop's clock after the common point,
    # its CLK to QN and a direct wire, less the capture flop's clock after the common point, its
    # SI hold time and the uncertainty. Each flop keeps the CLK to QN and hold time measured today.
    clock_to_qn = {link["source"]: link["clock_to_qn"] for link in links}
    hold_time = {link["sink"]: link["hold"] for link in links}
    unbuffered_wires = sorted(link["other_delay"] for link in links if not link["buffers"] and link["distance"] < 10)
    wire_delay = statistics.median(unbuffered_wires)
    say(f"Direct wire delay taken as {wire_delay:.2f} ps, the median over unbuffered links under 10 um")

    def clock_path(name):
        path = [name] + ancestors(flops[name]["leaf"], clocks)
        return path

    def output_pin(inst):
        for pin in (inst + "/Y", inst + "/GCLK"):
            if pin in early and pin in late:
                return pin
        fail(f"no clock arrival at {inst}")

    path_cache = {}

    default_clock_to_qn = statistics.median(clock_to_qn.values())
    default_hold = statistics.median(hold_time.values())

    def estimate(source, sink):
        for name in (source, sink):
            if name not in path_cache:
                path_cache[name] = clock_path(name)
        launch_path, capture_path = path_cache[source], path_cache[sink]
        capture_set = set(capture_path)
        common = next((inst for inst in launch_path[1:] if inst in capture_set), None)
        if common is None:
            return None
        pin = output_pin(common)
        launch_clk = early.get(source + "/CLK")
        capture_clk = late.get(sink + "/CLK")
        if launch_clk is None or capture_clk is None:
            return None
        return ((launch_clk - early[pin]) + clock_to_qn.get(source, default_clock_to_qn) + wire_delay
                - (capture_clk - late[pin]) - hold_time.get(sink, default_hold) - UNCERTAINTY)

    errors = []
    for link in links:
        value = estimate(link["source"], link["sink"])
        if value is not None:
            errors.append((value - link["unbuffered"], link))
    say(f"Estimate against measured slack without buffers over {len(errors)} links: error "
        f"{stats([e for e, _ in errors])}, within 1 ps for {sum(1 for e, _ in errors if abs(e) <= 1)}")
    for error, link in sorted(errors, key=lambda item: item[0])[:3]:
        say(f"  off by {error:.1f} ps: {link['source']} -> {link['sink']}, delay outside the buffers "
            f"{link['other_delay']:.1f} ps over {link['distance']:.0f} um")

    # BUFFERS AGAINST THE SHORTFALL
    def shortfall_bin(value):
        return min(int(max(value, 0.0) // 2.5), 12)

    per_bin = collections.defaultdict(list)
    for link in buffered:
        per_bin[shortfall_bin(10.0 - link["unbuffered"])].append(len(link["buffers"]))
    mean_buffers = {b: statistics.mean(v) for b, v in per_bin.items()}

    def buffers_for(shortfall):
        if shortfall <= 0:
            return 0.0
        b = shortfall_bin(shortfall)
        while b not in mean_buffers and b > 0:
            b -= 1
        return mean_buffers.get(b, 1.0)

    say("Buffers a scan link by shortfall against 10 ps (2.5 ps bins): " + ", ".join(
        f"{2.5 * b:.1f}+ {mean_buffers[b]:.2f} ({len(per_bin[b])})" for b in sorted(per_bin)))

    # REORDERED CHAINS
    def order_by_leaf(names, by_clock):
        groups = collections.defaultdict(list)
        for name in names:
            groups[flops[name]["leaf"]].append(name)
        runs = [serpentine(group, flops) for group in groups.values()]
        if by_clock:
            runs.sort(key=lambda run: -statistics.mean(late.get(n + "/CLK", 0.0) for n in run))
        else:
            runs.sort(key=lambda run: place_key(run[0], flops))
        return [name for run in runs for name in run]

    def judge(orders, target):
        count, needing, buffers, length, unknown = 0, 0, 0.0, 0.0, 0
        for names in orders:
            for a, b in zip(names, names[1:]):
                count += 1
                length += wire(a, b, flops)
                value = estimate(a, b)
                if value is None:
                    unknown += 1
                    continue
                if value < target:
                    needing += 1
                    buffers += buffers_for(target - value)
        return count, needing, buffers, length, unknown

    stitched = []
    for chain, members in sorted(chain_members.items()):
        stitched.append([members[0]["source"]] + [link["sink"] for link in members])
    say()
    say("Scan links needing buffers, estimated (links, needing at 10 ps, buffers, wire um, not estimated):")
    scenarios = [("stitched order", stitched),
                 ("by leaf within each chain, leaves in stitched place order",
                  [order_by_leaf(names, False) for names in stitched]),
                 ("by leaf within each chain, latest leaf clock first",
                  [order_by_leaf(names, True) for names in stitched])]
    domains = collections.defaultdict(list)
    for names, members in zip(stitched, [chain_members[c] for c in sorted(chain_members)]):
        domains[members[0]["domain"]].append(names)
    regrouped = []
    for domain, orders in domains.items():
        walk = order_by_leaf([n for names in orders for n in names], False)
        sizes = [len(names) for names in orders]
        start = 0
        for size in sizes:
            regrouped.append(walk[start:start + size])
            start += size
    scenarios.append(("whole leaves to chains, domain walked leaf by leaf", regrouped))
    for label, orders in scenarios:
        for target in MARGINS:
            count, needing, buffers, length, unknown = judge(orders, target)
            cross_links = sum(1 for names in orders for a, b in zip(names, names[1:])
                              if flops[a]["leaf"] != flops[b]["leaf"])
            say(f"  {label}, target {target:.0f} ps: {count} links, {cross_links} across leaves, "
                f"{needing} needing buffers, about {buffers:.0f} buffers, {length:.0f} um, {unknown} not estimated")

    # ALL BUFFERED ENDS
    def classify(end):
        if "/" not in end:
            return "port"
        if end in sram_pins:
            return "sram"
        pin = end.rsplit("/", 1)[1]
        return pin if instance_of(end) in flops and pin in ("SI", "D") else "other"

    say()
    say("Buffered ends by kind (worst path of each end; a buffer can serve several ends):")
    by_kind = collections.defaultdict(list)
    for end, record in ends.items():
        if record["binding"]["buffers"] or record["buffers"]:
            by_kind[classify(end)].append(record)
    for kind in ("SI", "D", "sram", "port", "other"):
        group = by_kind.get(kind, [])
        if not group:
            continue
        say(f"  {kind}: {len(group)} ends")
        say(f"    slack {stats([r['slack'] for r in group])}")
        say(f"    buffer delay {stats([r['binding']['buffer_delay'] for r in group])}")
        say(f"    slack without buffers {stats([r['unbuffered'] for r in group])}")
        say(f"    hold time at the end {stats([r['binding']['margin'] for r in group])}")
        skews = [r["binding"]["capture"][-1][1] - r["binding"]["launch"][-1][1] for r in group
                 if r["binding"]["capture"] and r["binding"]["launch"] and r["binding"]["type"] == "check"]
        say(f"    capture clock less launch clock {stats(skews)}")
    # D pins are deselected in shift, so their shift paths only matter if a capture cycle clocks
    # both domains together.
    func_only = {}
    for r in (ends[end] for end in ends if classify(end) == "D"):
        records = [x for x in all_records[r["end"]] if x["mode"] == "func"]
        func_only[r["end"]] = min((x["slack"] - x["buffer_delay"] for x in records), default=None)
    shift_bound = [r for r in by_kind.get("D", []) if r["binding"]["mode"] == "shift"]
    say(f"  D ends bound by shift: {len(shift_bound)}; of these, slack without buffers in func "
        + ", ".join(f">= {t:.0f} ps: {sum(1 for r in shift_bound if func_only[r['end']] is not None and func_only[r['end']] >= t)}"
                    for t in MARGINS)
        + f", not timed in func: {sum(1 for r in shift_bound if func_only[r['end']] is None)}")
    through = {}
    for mode in MODES:
        for record in per_mode[mode][1]:
            key = record["end"], tuple(record["buffers"])
            if key not in through or record["slack"] < through[key]["slack"]:
                through[key] = record

    # Each chain is kept for the least slack without buffers over the ends that it serves: the ends
    # that it drives, and the paths reported through its buffers.
    chain_need = {}
    for root, members in chains.items():
        member_set = set(members)
        candidates = []
        for sink in chain_sinks[root]:
            if sink in ends:
                record = ends[sink]["binding"]
                candidates.append((ends[sink]["unbuffered"], record))
        for record in through.values():
            if member_set.intersection(record["buffers"]):
                candidates.append((record["slack"] - record["buffer_delay"], record))
        if candidates:
            chain_need[root] = min(candidates, key=lambda item: item[0])
    shift_only = [root for root in chains if chain_kind[root] == "D"
                  and all(func_only.get(sink) is None for sink in chain_sinks[root])]
    say(f"  D chains whose ends have no hold path in func: {len(shift_only)}, "
        f"{sum(len(chains[root]) for root in shift_only)} buffers")
    say()
    say(f"Chains with a measured need: {len(chain_need)} of {len(chains)}")
    say("Chains by kind, slack without buffers against a target beyond the 8 ps uncertainty, and the")
    say("buffers that each target would keep (each chain scaled by the delay a buffer gives on its path):")
    for kind in ("SI", "D", "sram", "logic", "mixed"):
        roots = [r for r in chains if chain_kind[r] == kind and r in chain_need]
        if not roots:
            continue
        missing = sum(1 for r in chains if chain_kind[r] == kind and r not in chain_need)
        total = sum(len(chains[r]) for r in roots)
        current = SRAM_TARGET if kind == "sram" else 10.0
        parts = []
        for target in sorted({3.0, 10.0, current}):
            free = [r for r in roots if chain_need[r][0] >= target]
            kept = 0
            for r in roots:
                slack, record = chain_need[r]
                if slack >= target:
                    continue
                on_path = [b for b in record["buffers"] if b in set(chains[r])]
                per_buffer = record["buffer_delay"] / max(len(record["buffers"]), 1)
                kept += min(len(chains[r]), math.ceil((target - slack) / per_buffer)) if on_path else len(chains[r])
            parts.append(f"{target:.0f} ps: {len(free)} chains need none ({sum(len(chains[r]) for r in free)} buffers), "
                         f"about {kept} buffers kept")
        say(f"  {kind}: {len(roots)} chains, {total} buffers, {missing} without a path; " + "; ".join(parts))

    # WORST CASES
    say()
    say("Ten buffered scan links with the least slack without buffers:")
    say("source | sink | leaves | common | launch clk | capture clk | derate | CLK-QN | hold | buffers | buffer delay | slack | without")
    for link in sorted(buffered, key=lambda l: l["unbuffered"])[:10]:
        say(" | ".join([link["source"], link["sink"],
                        "same" if link["same_leaf"] else f"{flops[link['source']]['leaf']} / {flops[link['sink']]['leaf']}",
                        link["common"], f"{link['launch_clock']:.1f}", f"{link['capture_clock']:.1f}",
                        f"{link['derate']:.1f}", f"{link['clock_to_qn']:.1f}", f"{link['hold']:.1f}",
                        "+".join(holds[b]["master"][:3] for b in link["buffers"]),
                        f"{link['buffer_delay']:.1f}", f"{link['slack']:.1f}", f"{link['unbuffered']:.1f}"]))
    for kind in ("D", "sram"):
        say()
        say(f"Ten buffered {kind} ends with the least slack without buffers:")
        say("start | end | mode | capture less launch clock | hold | buffers | buffer delay | slack | without")
        for end in sorted(by_kind.get(kind, []), key=lambda r: r["unbuffered"])[:10]:
            record = end["binding"]
            skew = (f"{record['capture'][-1][1] - record['launch'][-1][1]:.1f}"
                    if record["launch"] and record["capture"] and record["type"] == "check" else "port")
            say(" | ".join([record["start"], record["end"], record["mode"], skew, f"{record['margin']:.1f}",
                            "+".join(holds[b]["master"][:3] for b in record["buffers"]),
                            f"{record['buffer_delay']:.1f}", f"{record['slack']:.1f}", f"{end['unbuffered']:.1f}"]))

    with open(os.path.join(OUTPUT, "scan_links.csv"), "w", newline="") as table:
        columns = ["chain", "position", "source", "sink", "same_leaf", "common", "launch_clock", "capture_clock",
                   "launch_uncommon", "capture_uncommon", "derate", "crpr", "clock_to_qn", "hold", "buffer_delay",
                   "other_delay", "distance", "slack", "unbuffered"]
        writer = csv.writer(table)
        writer.writerow(columns + ["buffers"])
        for link in links:
            writer.writerow([link[c] if not isinstance(link[c], float) else f"{link[c]:.2f}" for c in columns]
                            + [" ".join(link["buffers"])])
    report.close()


if __name__ == "__main__":
    main()
