#!/usr/bin/env python3
"""Clock pin slew across corners: ratios to typical and the slow-corner limit they imply."""

import argparse
import csv
import pathlib
import sys

KINDS = [
    ("register", "register clock pins"),
    ("sram", "SRAM clock pins"),
    ("bank", "bank clock pins"),
    ("gate", "clock gate pins"),
    ("buffer", "buffer and inverter pins"),
]


def fail(message):
    sys.exit(f"slew tables: FAIL, {message}")


def quantile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def read_corner(path):
    if not path.is_file():
        fail(f"{path} not found")
    pins = {}
    with open(path, newline="") as channel:
        for number, row in enumerate(csv.DictReader(channel, delimiter="\t"), 2):
            try:
                pins[row["pin"]] = (row["kind"], float(row["slew_ps"]))
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {number} not understood")
    if not pins:
        fail(f"{path} lists no pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder of clock_pin_slew.tcl tables")
    parser.add_argument("--trees", nargs="+", default=["bank", "top", "eco"])
    parser.add_argument("--limit", type=float, default=60.0, help="clock pin slew limit at typical (ps)")
    args = parser.parse_args()

    trees = {}
    for tree in args.trees:
        corners = {corner: read_corner(args.work / f"{tree}_{corner}.tsv") for corner in ("ss", "tt", "ff")}
        if not corners["ss"].keys() == corners["tt"].keys() == corners["ff"].keys():
            fail(f"{tree}: the corners list different clock pins")
        trees[tree] = corners

    # Ratios to typical, pin by pin
    lowest = None
    ratios = {}
    for tree, corners in trees.items():
        for pin, (kind, typical) in corners["tt"].items():
            if typical <= 0:
                continue
            slow = corners["ss"][pin][1] / typical
            fast = corners["ff"][pin][1] / typical
            ratios.setdefault(tree, []).append((pin, kind, slow, fast))
            if lowest is None or slow < lowest[0]:
                lowest = (slow, tree, pin, kind)
    if lowest is None:
        fail("no pin has a slew at typical")

    print("| tree | pins | worst SS (ps) | worst TT (ps) | worst FF (ps) | worst TT register pin (ps) "
          "| lowest SS/TT | at pin |")
    print("|---|---:|---:|---:|---:|---:|---:|---|")
    for tree, corners in trees.items():
        worst = {corner: max(slew for _, slew in pins.values()) for corner, pins in corners.items()}
        registers = [slew for kind, slew in corners["tt"].values() if kind == "register"]
        tree_lowest = min(ratios[tree], key=lambda entry: entry[2])
        print(f"| {tree} | {len(corners['tt'])} | {worst['ss']:.1f} | {worst['tt']:.1f} | {worst['ff']:.1f} "
              f"| {max(registers):.1f} | {tree_lowest[2]:.3f} | {tree_lowest[0]} ({tree_lowest[1]}) |")

    print("\n| tree | pins | SS/TT min | p1 | p5 | median | FF/TT min | p1 | p5 | median | FF/TT max |")
    print("|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|")
    for tree in trees:
        for key, title in KINDS:
            selected = [entry for entry in ratios[tree] if entry[1] == key]
            if not selected:
                continue
            slow = [entry[2] for entry in selected]
            fast = [entry[3] for entry in selected]
            print(f"| {tree} | {title} ({len(selected)}) | " + " | ".join(
                f"{quantile(values, fraction):.3f}" for values in (slow, fast) for fraction in (0, 0.01, 0.05, 0.5))
                + f" | {max(fast):.3f} |")

    ratio, tree, pin, kind = lowest
    register_lowest = min((entry[2], tree, entry[0]) for tree in trees for entry in ratios[tree]
                          if entry[1] == "register")
    limits = [("every clock pin", ratio), ("register clock pins", register_lowest[0])]
    print(f"\nLowest SS/TT ratio over all trees: {ratio:.3f} at {pin} ({kind}, {tree}), "
          f"so {args.limit:.0f} ps at TT corresponds to {args.limit * ratio:.1f} ps at SS. Over register clock pins "
          f"alone the lowest is {register_lowest[0]:.3f} at {register_lowest[2]} ({register_lowest[1]}), "
          f"{args.limit * register_lowest[0]:.1f} ps at SS.\n")
    print(f"| tree | ratio from | SS limit (ps) | pins over it at SS | of them register pins "
          f"| pins over {args.limit:.0f} ps at TT | of them register pins |")
    print("|---|---|---:|---:|---:|---:|---:|")
    listed = []
    for tree, corners in trees.items():
        over_typical = [(pin, kind) for pin, (kind, slew) in corners["tt"].items() if slew > args.limit]
        for title, value in limits:
            limit = args.limit * value
            over = sorted(((slew, pin, kind) for pin, (kind, slew) in corners["ss"].items() if slew > limit),
                          reverse=True)
            print(f"| {tree} | {title} | {limit:.1f} | {len(over)} | {sum(kind == 'register' for *_, kind in over)} "
                  f"| {len(over_typical)} | {sum(kind == 'register' for _, kind in over_typical)} |")
            if value == ratio:
                listed += [(tree, pin, kind, slew, corners["tt"][pin][1]) for slew, pin, kind in over]
    print(f"\nPins over {args.limit * ratio:.1f} ps at SS:\n")
    print("| tree | pin | kind | SS (ps) | TT (ps) |")
    print("|---|---|---|---:|---:|")
    for tree, pin, kind, slow, typical in listed:
        print(f"| {tree} | {pin} | {kind} | {slow:.1f} | {typical:.1f} |")


if __name__ == "__main__":
    main()
