#!/usr/bin/env python3
"""Standard cells of a final layout by kind, for the run table (runs/runs.rst).

Reads the COMPONENTS section of each DEF given as LEVEL=PATH and prints one reStructuredText
table with a column per level. Instances are sorted by their name and cell:

  hold buffers          instances named hold*
  other repair buffers  rebuffer*, load_slew*, split*, wire*, remap*, max_length*, max_cap*
  clock cells           clkbuf* and the clock-gate cells (ICG*)
  port buffers          input*, output*, port_buffer*, and the crossing buffers of the NoC
                        (noc_landing*, noc_launch*) and of the link (link_landing*,
                        link_launch*)
  logic                 every other standard cell
  (not counted)         fill, decap and tap cells, and macros (the SRAMs and the slices)

A DEF whose component count differs from its header, a component line that cannot be read
or a level with no standard cell fails the report (exit status 1), so that a truncated or
foreign file never gives a table.
"""
import re
import sys

KINDS = ["logic", "hold buffers", "other repair buffers", "clock cells", "port buffers"]
REPAIR = ("rebuffer", "load_slew", "split", "wire", "remap", "max_length", "max_cap")
PORT = ("input", "output", "port_buffer", "noc_landing", "noc_launch", "link_landing",
        "link_launch")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
STDCELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")


def kind(name, cell):
    """The kind of one component, or None for a cell that the table does not count."""
    if cell.startswith(PHYSICAL):
        return None
    if not STDCELL.match(cell):
        return None  # a macro: an SRAM or a slice
    base = name.split("/")[-1]
    if base.startswith("hold"):
        return "hold buffers"
    if base.startswith("clkbuf") or cell.startswith("ICG"):
        return "clock cells"
    if base.startswith(REPAIR):
        return "other repair buffers"
    if base.startswith(PORT):
        return "port buffers"
    return "logic"


def count(path):
    counts = dict.fromkeys(KINDS, 0)
    declared = None
    seen = 0
    inside = False
    pending = ""
    with open(path) as fh:
        for line in fh:
            if not inside:
                m = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if m:
                    declared = int(m.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            record, pending = pending.strip(), ""
            fields = record.split()
            if len(fields) < 3 or fields[0] != "-":
                sys.exit(f"cell_kinds: FAIL {path}: unreadable component: {record[:80]}")
            seen += 1
            k = kind(fields[1], fields[2])
            if k:
                counts[k] += 1
        else:
            sys.exit(f"cell_kinds: FAIL {path}: no END COMPONENTS")
    if declared is None:
        sys.exit(f"cell_kinds: FAIL {path}: no COMPONENTS section")
    if seen != declared:
        sys.exit(f"cell_kinds: FAIL {path}: {seen} components read, {declared} declared")
    if sum(counts.values()) == 0:
        sys.exit(f"cell_kinds: FAIL {path}: no standard cell")
    return counts


def main(args):
    if not args:
        sys.exit("usage: cell_kinds.py LEVEL=DEF ...")
    levels = []
    for arg in args:
        level, _, path = arg.partition("=")
        if not path:
            sys.exit(f"cell_kinds: FAIL argument {arg}: expected LEVEL=DEF")
        levels.append((level, count(path)))
    width = [max(len(k) for k in KINDS + ["kind", "all"])] + \
            [max(len(level), 9) for level, _ in levels]
    rule = " ".join("=" * w for w in width)

    def row(cells):
        return " ".join(c.ljust(w) for c, w in zip(cells, width)).rstrip()

    print(rule)
    print(row(["kind"] + [level for level, _ in levels]))
    print(rule)
    for k in KINDS:
        print(row([k] + [f"{c[k]:,}" for _, c in levels]))
    print(row(["all"] + [f"{sum(c.values()):,}" for _, c in levels]))
    print(rule)
    print("cell_kinds: PASS " + ", ".join(f"{level} {sum(c.values())}" for level, c in levels))


if __name__ == "__main__":
    main(sys.argv[1:])
