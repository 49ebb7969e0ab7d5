"""Holds the top's routed clock tree to the targets of the specification's "Top clock tree" section.

Usage: check_clock_top.py [--pending FILE] CLOCKS_RPT SLICE_CLOCKS_RPT CLOCK_FIGURES_RPT

The reports are those that the layout flow writes at the finish: the clock figures of the top's registers
(*_clocks.rpt), each slice's registers against the top's mean (*_slice_clocks.rpt), and the clock cells,
hold buffers and flops by threshold voltage (*_clock_figures.rpt). Every target is printed with its
figure. A target that is missed, or a figure that can't be read, fails the check, unless the target's key
(clock-top-insertion, clock-top-ports, clock-top-slices, clock-top-rvt) stands in the pending file, where
it is printed as open. A key in the pending file whose target is met fails, since its row must go.
"""

import re
import sys

INSERTION_MAX_PS = 450.0
PORT_WINDOW_PS = 50.0
SLICE_RANGE_PS = (20.0, 50.0)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"FAIL can't read {path}: {error}")


def main():
    args = sys.argv[1:]
    pending = set()
    if args[:1] == ["--pending"]:
        for line in read(args[1]).splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
        args = args[2:]
    if len(args) != 3:
        raise SystemExit(__doc__)
    clocks, slices, figures = (read(path) for path in args)
    results = []

    for corner in ("slow", "fast"):
        match = re.search(rf"^core_clk\s+{corner}\s+registers\s+(\d+)\s+latency min\s+(\S+)\s+mean\s+(\S+)\s+max"
                          rf"\s+(\S+)\s+skew\s+(\S+)\s+port registers\s+(\d+)\s+within\s+(\S+)", clocks, re.M)
        if not match:
            raise SystemExit(f"FAIL no core_clk {corner} line in {args[0]}")
        mean = float(match.group(3))
        within = float(match.group(7))
        if corner == "slow":
            results.append(("clock-top-insertion", f"core_clk insertion at SS {mean:.1f} ps",
                            mean <= INSERTION_MAX_PS, f"at most {INSERTION_MAX_PS:.0f}"))
        results.append(("clock-top-ports", f"port registers within {within:.1f} ps of the mean at {corner}",
                        within <= PORT_WINDOW_PS, f"at most {PORT_WINDOW_PS:.0f}"))

    offsets = re.findall(r"^core_clk\s+slow\s+(\S+)\s+pin.*:\s+(\S+)\s*$", slices, re.M)
    if len(offsets) != 8:
        raise SystemExit(f"FAIL {len(offsets)} slow slice lines in {args[1]}, not 8")
    low, high = SLICE_RANGE_PS
    for name, offset in offsets:
        value = float(offset)
        results.append(("clock-top-slices", f"{name} registers {value:+.1f} ps after the top's mean at SS",
                        low <= value <= high, f"{low:.0f} to {high:.0f}"))

    match = re.search(r"flops and gates RVT (\d+) LVT (\d+) SLVT (\d+)", figures)
    if not match:
        raise SystemExit(f"FAIL no flop count in {args[2]}")
    others = int(match.group(2)) + int(match.group(3))
    results.append(("clock-top-rvt", f"{others} LVT or SLVT flops and clock gates", others == 0, "none"))

    failed = 0
    opened = 0
    missed_keys = set()
    for key, text, passed, target in results:
        if passed:
            verdict = "pass"
        elif key in pending:
            verdict = "OPEN"
            opened += 1
            missed_keys.add(key)
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict} {text} (target {target})")
    for key in sorted(pending):
        if key.startswith("clock-top-") and key not in missed_keys:
            print(f"FAIL {key} stands in the pending file, but its targets are met")
            failed += 1
    met = len(results) - failed - opened
    print(f"{'FAIL' if failed else 'PASS'} {met} of {len(results)} clock targets met, {opened} open in the pending file")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
