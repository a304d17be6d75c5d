#!/usr/bin/env python3
"""Write the partition's early timing view from its timing view and the shifts of its outputs.

usage: early_view.py VIEW.lib SHIFTS EARLY.lib

OpenSTA's write_timing_model gives each clocked output of the partition one arc per clock edge,
from the latest of the paths that reach the output. The early view is the same library with the
delay tables of those arcs moved by the output's earliest arrival less its latest (SHIFTS, one line
per output, clock, edge and transition: "PORT CLOCK rise|fall rise|fall SHIFT_PS"), so that a top
that reads it on the min side of a corner sees the output change as early as the partition's own
early path. Everything else is copied. Any arc without a shift, shift without an arc, positive
shift or line that does not parse stops the script.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    view_path, shifts_path, early_path = sys.argv[1:]
    shifts = {}
    with open(shifts_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("rise", "fall"):
                sys.exit(f"early_view: {shifts_path}:{number}: cannot parse: {line.rstrip()}")
            shift = float(fields[4])
            if shift > 0.001:
                sys.exit(f"early_view: {shifts_path}:{number}: earliest arrival after the latest: {line.rstrip()}")
            key = tuple(fields[:4])
            if key in shifts:
                sys.exit(f"early_view: {shifts_path}:{number}: repeated: {line.rstrip()}")
            shifts[key] = shift
    used = set()
    out = []
    pin = related = edge = table = None
    moved = 0
    with open(view_path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = re.match(r'library \((\S+)\) \{$', text)
        if match:
            line = line.replace(f"library ({match.group(1)})", f"library ({match.group(1)}_early)")
        match = re.match(r'pin\("?([^")]+)"?\) \{$', text)
        if match:
            pin, related, edge = match.group(1), None, None
        if text == "timing() {":
            related, edge, table = None, None, None
        match = re.match(r'related_pin : "?([^";]+)"?;$', text)
        if match:
            related = match.group(1)
        match = re.match(r'timing_type : (\w+);$', text)
        if match:
            edge = {"rising_edge": "rise", "falling_edge": "fall"}.get(match.group(1))
        match = re.match(r'cell_(rise|fall)\(\w+\) \{$', text)
        if match and edge is not None:
            table = match.group(1)
        if text.startswith("values(") and table is not None:
            key = (pin, related, edge, table)
            if key not in shifts:
                sys.exit(f"early_view: {view_path}:{number}: no shift for {' '.join(key)}")
            used.add(key)
            values = re.match(r'(\s*values\(")([^"]+)("\);\s*)$', line)
            if not values:
                sys.exit(f"early_view: {view_path}:{number}: cannot parse: {text}")
            numbers = [float(value) for value in values.group(2).split(",")]
            moved_values = ",".join(f"{value + shifts[key]:.5f}" for value in numbers)
            line = values.group(1) + moved_values + values.group(3)
            table = None
            moved += 1
        out.append(line)
    unused = sorted(set(shifts) - used)
    if unused:
        sys.exit(f"early_view: {len(unused)} shifts without an arc in {view_path}, first {' '.join(unused[0])}")
    if moved == 0:
        sys.exit(f"early_view: no clocked output arc in {view_path}")
    with open(early_path, "w") as handle:
        handle.writelines(out)
    worst = min(shifts.values())
    arcs = len({key[:3] for key in used})
    print(f"early_view: {moved} delay tables moved on {arcs} clocked output arcs, largest shift {worst:.1f} ps")


if __name__ == "__main__":
    main()
