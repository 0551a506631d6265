#!/usr/bin/env python3
"""Compares the bench's run logs of two builds, test by test.

    compare_bench_logs.py BEFORE_DIR AFTER_DIR

Each folder holds run logs named as the sign-off's bench check names them (run.test=NAME.log, with a comma for
a space, e.g. run.test=stalls,seed=2.log). A run may hold several tests (+test=beams,sharing); each part starts
with its own 'run test=NAME seed=N' line. Every part in AFTER_DIR is compared with the run of that test and seed
alone in BEFORE_DIR: the same lines in the same order (configuration, notes, errors, summary counts, FIGURE lines
other than grant_latency), with time stamps moved by one constant, the part's start time. A run's FIGURE
grant_latency must be the largest of its parts' figures before, and every run must end with BENCH PASS both times.
Every test before must stand in exactly one part after. Lines that change from build to build (wall time, CPU
time, source line of $finish) and the sign-off's probe lines are left out.
Exit 0 when all agree, 1 on any difference, 2 on a folder that can't be read.
"""
import os
import re
import sys

SKIP = re.compile(r"walltime|cpu .* on \d+ thread|Verilog \$finish|^- S i m u l a t i o n|^SIGNOFF |^$")
STAMP = re.compile(r"^\[(\d+)\]")


def read_runs(folder):
    runs = {}
    for name in sorted(os.listdir(folder)):
        m = re.fullmatch(r"run\.test=(.+)\.log", name)
        if m:
            with open(os.path.join(folder, name), errors="replace") as f:
                runs[m.group(1)] = f.read().split("\n")
    if not runs:
        raise OSError(f"no run logs (run.test=*.log) in {folder}")
    return runs


def parts_of(lines):
    """Splits a log into (key, lines) per part; key is NAME or NAME,seed=N as in the log names."""
    parts = []
    for line in lines:
        m = re.match(r"run test=(\S+) seed=(\d+)", line)
        if m:
            key = m.group(1) if m.group(2) == "1" else f"{m.group(1)},seed={m.group(2)}"
            parts.append((key, []))
        if parts:
            parts[-1][1].append(line)
    return parts


def body(lines):
    """Lines that must agree, with time stamps taken out, and the time stamps."""
    kept, stamps = [], []
    for line in lines:
        if SKIP.search(line) or line.startswith("FIGURE grant_latency") or line == "BENCH PASS":
            continue
        m = STAMP.match(line)
        if m:
            stamps.append(int(m.group(1)))
            line = "[t]" + line[m.end():]
        kept.append(line)
    return kept, stamps


def figure(lines, name):
    values = [int(l.split()[2]) for l in lines if l.startswith(f"FIGURE {name} ")]
    return values


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        before = read_runs(sys.argv[1])
        after = read_runs(sys.argv[2])
    except OSError as e:
        print(f"compare: {e}")
        return 2
    failures = 0
    seen = {}
    for run, lines in after.items():
        parts = parts_of(lines)
        if not parts:
            print(f"DIFF {run}: no 'run test=' line")
            failures += 1
            continue
        latencies = []
        for key, part in parts:
            seen[key] = seen.get(key, 0) + 1
            if key not in before:
                print(f"DIFF {run}: part {key} has no run of its own before")
                failures += 1
                continue
            old_lines = before[key]
            got, got_t = body(part)
            want, want_t = body(parts_of(old_lines)[0][1] if parts_of(old_lines) else old_lines)
            shifts = {a - b for a, b in zip(got_t, want_t)}
            if got != want:
                failures += 1
                first = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
                print(f"DIFF {run}: part {key} differs at line {first + 1} of {len(want)}:")
                print(f"     before: {want[first] if first < len(want) else '(end)'}")
                print(f"     after:  {got[first] if first < len(got) else '(end)'}")
            elif len(shifts) > 1:
                failures += 1
                print(f"DIFF {run}: part {key} time stamps move by {len(shifts)} different amounts")
            else:
                shift = shifts.pop() if shifts else 0
                print(f"same {run}: part {key}, {len(want)} lines, time stamps moved by {shift} ps")
            latencies += figure(old_lines, "grant_latency")
            if "BENCH PASS" not in old_lines:
                failures += 1
                print(f"DIFF {run}: part {key} did not pass before")
        now = figure(lines, "grant_latency")
        if len(now) != 1 or not latencies or now[0] != max(latencies):
            failures += 1
            print(f"DIFF {run}: FIGURE grant_latency {now} after, parts before {latencies}")
        if "BENCH PASS" not in lines:
            failures += 1
            print(f"DIFF {run}: no BENCH PASS")
    for key in before:
        if seen.get(key, 0) != 1:
            failures += 1
            print(f"DIFF {key}: stands in {seen.get(key, 0)} parts after, not one")
    print(f"compare: {len(before)} tests before, {len(after)} runs after, {failures} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
