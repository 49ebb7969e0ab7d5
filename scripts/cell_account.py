#!/usr/bin/env python3
"""Account for the cells that layout adds to a synthesized netlist, by kind.

Usage: cell_account.py SYNTH.v FINAL.def
Reads the instance names and masters of the synthesized netlist and the COMPONENTS of the final DEF, and
prints a reStructuredText table. Kinds follow the names that the layout steps give their cells, and spare
cells are counted apart from the design's. A DEF cell whose name fits no kind is counted as "other" and
listed, and the script exits 1 if either file yields no cells or a component line does not parse.
"""
import re
import sys
from collections import Counter, OrderedDict

# Name patterns of added cells, first match wins
KINDS = OrderedDict([
    ("fillers and decaps", r"^FILLER_"),
    ("end caps", r"^PHY_EDGE_ROW_"),
    ("tap cells", r"^TAP_TAPCELL_ROW_"),
    ("spare cells and their tie cells", r"^spare_\d+_"),
    ("clock tree buffers", r"^(clkbuf_|clkload|clk_buf)"),
    ("slice clock pin delay buffers", r"_clock_delay\d+$"),
    ("hold buffers", r"^hold\d+$"),
    ("setup repair buffers", r"^(rebuffer|split)\d+$"),
    ("rebuilt logic (setup repair)", r"^remap\d+$"),
    ("slew and load repeaters", r"^load_slew\d+$"),
    ("wire length repeaters", r"^(max_length|wire)\d+$"),
    ("port buffers (placement)", r"^(input|output)\d+$"),
    ("port buffers (timing ECO)", r"^port_buffer\d*$"),
    ("scan chain end inverters", r"^scan_out_inverter_\d+$"),
    ("tie cells of the slices' straps", r"^u_slice\d_\d+$"),
])

CELL_LINE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[RLS]+L?|fakeram\S*|pf_slice)\s+(\S+)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def unescape(name):
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    with open(path) as f:
        for line in f:
            match = CELL_LINE.match(line)
            if match:
                cells[unescape(match.group(2))] = match.group(1)
    return cells


def read_def(path):
    cells = {}
    inside = False
    with open(path) as f:
        for line in f:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"component line not understood: {line.strip()}")
                cells[unescape(match.group(1))] = match.group(2)
    return cells


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    synth = read_netlist(sys.argv[1])
    final = read_def(sys.argv[2])
    if not synth or not final:
        print("no cells read", file=sys.stderr)
        return 1
    kept = resized = 0
    added = Counter()
    other = Counter()
    for name, master in final.items():
        if name in synth:
            kept += 1
            resized += master != synth[name]
            continue
        for kind, pattern in KINDS.items():
            if re.search(pattern, name):
                added[kind] += 1
                break
        else:
            added["other"] += 1
            other[re.sub(r"\d+", "N", name)] += 1
    removed = sum(1 for name in synth if name not in final)
    physical = sum(added[k] for k in ("fillers and decaps", "end caps", "tap cells"))
    spares = added["spare cells and their tie cells"]
    rows = [("synthesized cells", len(synth)),
            ("removed by layout (buffers taken out, cones rebuilt)", -removed),
            ("kept from synthesis", kept),
            ("of these resized or given another threshold voltage", resized)]
    rows += [(kind, added[kind]) for kind in list(KINDS) + ["other"] if added[kind]]
    rows += [("cells of the final layout", len(final)),
             ("of these logic and macros (without fillers, end caps and taps)", len(final) - physical),
             ("of these the design's own (without spare cells)", len(final) - physical - spares)]
    print(".. list-table::\n   :header-rows: 1\n   :widths: 70 30\n")
    print("   * - kind\n     - cells")
    for label, count in rows:
        print(f"   * - {label}\n     - {count:,}")
    if other:
        print("\nOther names: " + ", ".join(f"{n} ({c})" for n, c in other.most_common(10)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
