"""Wire of each clock trunk net that keeps its non-default rule in a routed DEF.

Usage: trunk_ndr.py DEF [MIN_SHARE]

Prints, for every trunk net (clk_trunk_*), its routed M6 and M7 length with the rule and as taper (the
layer's own width and spacing), sums up the other nets that carry a rule, and fails when a net named clk_trunk_* keeps less than
MIN_SHARE (default 0.9) of its M6 and M7 wire under the rule, when no such net is found, or when a routing
statement can't be read.
"""

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    units = None
    nets = {}
    name = None
    rule = None
    text = []
    with open(path) as handle:
        in_nets = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                rule = None
                text = []
            if name is None:
                continue
            text.append(stripped)
            match = re.search(r"\+ NONDEFAULTRULE (\S+)", stripped)
            if match:
                rule = match.group(1)
            if stripped.endswith(";"):
                if rule is not None:
                    nets[name] = (rule, " ".join(text))
                name = None
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    return units, nets


def lengths(routing, units):
    """Length per (layer, tapered) of the wire segments in a net's routing statements."""
    totals = {}
    for statement in re.split(r"\+ ROUTED |\bNEW ", routing)[1:]:
        words = statement.split()
        if not words:
            raise SystemExit(f"empty routing statement in {routing[:80]}")
        layer = words[0]
        tapered = len(words) > 1 and words[1] == "TAPER"
        points = []
        for x_text, y_text in POINT.findall(statement):
            x = points[-1][0] if x_text == "*" else float(x_text)
            y = points[-1][1] if y_text == "*" else float(y_text)
            points.append((x, y))
        if "RECT" in statement.split("(")[0] or " RECT " in statement:
            continue
        length = 0.0
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            length += abs(x2 - x1) + abs(y2 - y1)
        key = (layer, tapered)
        totals[key] = totals.get(key, 0.0) + length / units
    return totals


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    min_share = float(sys.argv[2]) if len(sys.argv) == 3 else 0.9
    units, nets = read_nets(sys.argv[1])
    trunk = sorted(name for name in nets if name.startswith("clk_trunk_"))
    if not trunk:
        print(f"FAIL no clk_trunk_* net with a non-default rule in {sys.argv[1]}")
        return 1
    failed = 0
    other_ruled = other_taper = 0.0
    print(f"{'net':24} {'rule':12} {'M6/M7 ruled um':>15} {'M6/M7 taper um':>15} {'share':>6}  other layers um")
    for name in sorted(nets):
        rule, routing = nets[name]
        totals = lengths(routing, units)
        ruled = sum(v for (layer, tapered), v in totals.items() if layer in ("M6", "M7") and not tapered)
        taper = sum(v for (layer, tapered), v in totals.items() if layer in ("M6", "M7") and tapered)
        other = sum(v for (layer, tapered), v in totals.items() if layer not in ("M6", "M7"))
        if name not in trunk:
            other_ruled += ruled
            other_taper += taper
            continue
        share = ruled / (ruled + taper) if ruled + taper > 0 else 0.0
        verdict = ""
        if share < min_share:
            verdict = "  FAIL"
            failed += 1
        print(f"{name:24} {rule:12} {ruled:15.1f} {taper:15.1f} {share:6.1%}  {other:.1f}{verdict}")
    print(f"{len(nets) - len(trunk)} other nets with a rule: {other_ruled:.1f} um of M6 and M7 wire under it, "
          f"{other_taper:.1f} um as taper")
    print(f"{'FAIL' if failed else 'PASS'} {len(trunk) - failed} of {len(trunk)} trunk nets keep at least "
          f"{min_share:.0%} of their M6 and M7 wire under the rule")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
