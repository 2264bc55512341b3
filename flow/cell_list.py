#!/usr/bin/env python3
"""Yield-approved cell list: run-time copies of the ASAP7 Liberty and LEF without the excluded cells."""

import argparse
import gzip
import os
import re
import sys

VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]
GROUPS = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "OA_{vt}_{corner}_nldm_211120.lib.gz",
          "INVBUF_{vt}_{corner}_nldm_220122.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
          "SEQ_{vt}_{corner}_nldm_220123.lib"]
CELL_LEF = "asap7sc7p5t_28_{tag}_1x_220121a.lef"

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
COMPLEX_GATE = re.compile(r'^(AOI|OAI|AO|OA)(\d+)')
DRIVE = re.compile(r'x(\d+)(p\d+)?(f|DC)?_ASAP7')


def excluded(cell):
    """Reason a cell is off the yield-approved list, or None."""
    if re.search(r'xp33_ASAP7', cell):
        return "xp33"
    gate = COMPLEX_GATE.match(cell)
    if gate and "3" in gate.group(2):
        return "three-input group " + gate.group(1) + gate.group(2)
    return None


def clock_cell(cell):
    """Cells that may drive a clock net: buffers and inverters of x4 and up, and the clock gate."""
    if cell.startswith("ICG"):
        return True
    if not re.match(r'^(BUF|INV|CKINVDC)x', cell):
        return False
    drive = DRIVE.search(cell)
    return drive is not None and int(drive.group(1)) >= 4


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def filter_liberty(text, removed):
    # Cell groups open on their own line; braces are balanced inside a group.
    out = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        match = CELL_START.match(line)
        if match and excluded(match.group(1)):
            removed.add(match.group(1))
            depth = line.count("{") - line.count("}")
            index += 1
            while depth > 0 and index < len(lines):
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            continue
        out.append(line)
        index += 1
    return "".join(out)


def filter_lef(text, removed):
    out = []
    skip = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skip is None and len(words) >= 2 and words[0] == "MACRO" and excluded(words[1]):
            skip = words[1]
            removed.add(skip)
            continue
        if skip is not None:
            if len(words) >= 2 and words[0] == "END" and words[1] == skip:
                skip = None
            continue
        out.append(line)
    return "".join(out)


def liberty_cells(text):
    return [match.group(1) for match in (CELL_START.match(line) for line in text.splitlines()) if match]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform folder of ASAP7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    removed = set()
    kept = set()
    for vt in VTS:
        for corner in CORNERS:
            for group in GROUPS:
                name = "asap7sc7p5t_" + group.format(vt=vt, corner=corner)
                text = filter_liberty(read_text(os.path.join(args.kit, "lib", "NLDM", name)), removed)
                kept.update(liberty_cells(text))
                with open(os.path.join(args.out, name.replace(".gz", "")), "w") as handle:
                    handle.write(text)
        name = CELL_LEF.format(tag=VTS[vt])
        text = filter_lef(read_text(os.path.join(args.kit, "lef", name)), removed)
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)

    # Flops without a scan twin, scan flops and clock gates stay out of mapping and repair
    dont_use = sorted(cell for cell in kept if re.match(r'^(DFFHQx4|DFFLQx4|DFFLQN|SDF|ICG|DHL|DLL)', cell))
    clock = sorted(cell for cell in kept if clock_cell(cell) and not cell.startswith("ICG"))

    with open(os.path.join(args.out, "removed.txt"), "w") as handle:
        handle.write("".join(cell + "  " + excluded(cell) + "\n" for cell in sorted(removed)))
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write("".join(cell + "\n" for cell in dont_use))
    with open(os.path.join(args.out, "clock_cells.txt"), "w") as handle:
        handle.write("".join(cell + "\n" for cell in clock))

    print(f"removed {len(removed)} cells from the libraries, kept {len(kept)}:")
    for cell in sorted(removed):
        print("  " + cell + "  (" + excluded(cell) + ")")
    print(f"dont_use {len(dont_use)}, clock buffers and inverters {len(clock)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
