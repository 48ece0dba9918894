#!/usr/bin/env python3
"""Hold slack by class of endpoint: block against flat, placed against routed, and the hold cells."""

import argparse
import csv
import pathlib
import re
import sys

from gate_netlist import NetlistError, direction, read_lef, read_netlist

BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
BANK_CLASSES = [
    ("scan_in", "scan-in (SI)"),
    ("sram", "SRAM inputs"),
    ("internal", "internal, from a bank register"),
    ("boundary", "boundary, from a bank input"),
    ("scan_en", "scan enable (SE), from scan_en"),
    ("output", "output ports"),
]
TOP_CLASSES = [
    ("scan_in", "scan-in (SI)"),
    ("internal", "internal, from a spine register"),
    ("from_bank", "from a bank output"),
    ("boundary", "boundary, from a top input"),
    ("scan_en", "scan enable (SE), from scan_en"),
    ("bank_input", "bank input pins"),
    ("output", "output ports"),
]
HOLD_CELL = re.compile(r"^hold\d+$")
SEQUENTIAL = re.compile(r"^(ASYNC_)?(SDF|DFF|DHL|DLL|ICG)|^fakeram")


def fail(message):
    sys.exit(f"hold tables: FAIL, {message}")


def read_run(path):
    """Endpoints, the bank pins of a flat run, and the hold cells present."""
    if not path.is_file():
        fail(f"{path} not found")
    ends = {}
    through = {}
    cells = set()
    with open(path, newline="") as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        if reader.fieldnames != ["kind", "endpoint", "end_cell", "check", "slack_ps", "startpoint", "start_cell"]:
            fail(f"{path} has another header")
        for number, row in enumerate(reader, 2):
            if row["kind"] not in ("end", "through", "hold_cell") or None in row.values():
                fail(f"{path} line {number} not understood")
            if row["kind"] == "hold_cell":
                cells.add(row["endpoint"])
                continue
            if row["slack_ps"] == "none":
                continue
            try:
                row["slack"] = float(row["slack_ps"])
            except ValueError:
                fail(f"{path} line {number}: slack {row['slack_ps']!r}")
            (ends if row["kind"] == "end" else through)[row["endpoint"]] = row
    if not ends:
        fail(f"{path} lists no endpoint")
    return ends, through, cells


def pin_of(name):
    return name.rsplit("/", 1)[-1]


def is_scan_in(row):
    return pin_of(row["endpoint"]) == "SI" and row["end_cell"].startswith("SDF")


def is_scan_enable(row):
    return pin_of(row["endpoint"]) == "SE" and row["end_cell"].startswith(("SDF", "ICG"))


def bank_class(row):
    if row["end_cell"] == "port":
        return "output"
    if is_scan_in(row):
        return "scan_in"
    if is_scan_enable(row):
        return "scan_en"
    if row["end_cell"].startswith("fakeram"):
        return "sram"
    return "boundary" if row["start_cell"] == "port" else "internal"


def top_class(row):
    if row["end_cell"] == "port":
        return "output"
    if row["end_cell"] == "dir_bank":
        return "bank_input"
    if is_scan_in(row):
        return "scan_in"
    if is_scan_enable(row):
        return "scan_en"
    if row["start_cell"] == "dir_bank":
        return "from_bank"
    return "boundary" if row["start_cell"] == "port" else "internal"


def quantile(values, fraction):
    """Linear interpolation between the nearest ranks."""
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def figure(values, fraction):
    return "-" if not values else f"{quantile(values, fraction):.1f}"


def flat_slack(name, flat_ends, flat_through, prefix):
    key = f"{prefix}/{name}"
    row = flat_ends.get(key) or flat_through.get(key)
    return None if row is None else row["slack"]


def block_against_flat(title, classes, block, flat_by_endpoint, notes):
    """One table: block slack, flat slack and flat minus block, by class."""
    lines = [f"**{title}**", "",
             "| class | endpoints | block min | block p5 | block median | flat min | flat p5 "
             "| diff min | diff p5 | diff median | diff max |",
             "|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|"]
    missing = 0
    for key, label in classes:
        block_values = []
        flat_values = []
        differences = []
        for name, (kind, slack) in block.items():
            if kind != key:
                continue
            block_values.append(slack)
            other = flat_by_endpoint(name)
            if other is None:
                missing += 1
                continue
            flat_values.append(other)
            differences.append(other - slack)
        if not block_values:
            continue
        lines.append(f"| {label} | {len(block_values)} | {figure(block_values, 0)} | {figure(block_values, 0.05)} "
                     f"| {figure(block_values, 0.5)} | {figure(flat_values, 0)} | {figure(flat_values, 0.05)} "
                     f"| {figure(differences, 0)} | {figure(differences, 0.05)} | {figure(differences, 0.5)} "
                     f"| {figure(differences, 1)} |")
    lines.append("")
    if missing:
        notes.append(f"{title}: {missing} endpoints have no flat counterpart")
    return lines


def routing_takes_back(title, classes, routed, placed, repaired, notes):
    """Routed minus placed slack by class, and again without the endpoints
    that a hold cell added after the placed database reaches."""
    lines = [f"**{title}**", "",
             "| class | endpoints | placed min | routed min | routed - placed min | p5 | median | max "
             "| endpoints without later hold cells | min | p5 | median |",
             "|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|"]
    missing = 0
    for key, label in classes:
        routed_values = []
        placed_values = []
        differences = []
        untouched = []
        for name, (kind, slack) in routed.items():
            if kind != key:
                continue
            routed_values.append(slack)
            if name not in placed:
                missing += 1
                continue
            placed_values.append(placed[name]["slack"])
            differences.append(slack - placed[name]["slack"])
            if name not in repaired:
                untouched.append(differences[-1])
        if not routed_values:
            continue
        lines.append(f"| {label} | {len(routed_values)} | {figure(placed_values, 0)} | {figure(routed_values, 0)} "
                     f"| {figure(differences, 0)} | {figure(differences, 0.05)} | {figure(differences, 0.5)} "
                     f"| {figure(differences, 1)} | {len(untouched)} | {figure(untouched, 0)} "
                     f"| {figure(untouched, 0.05)} | {figure(untouched, 0.5)} |")
    lines.append("")
    if missing:
        notes.append(f"{title}: {missing} routed endpoints are not endpoints of the placed database")
    return lines


def pin_names(instance):
    """Endpoint pin names of an instance, one per connected bit, with the nets."""
    for pin, nets in instance.pins.items():
        if len(nets) == 1:
            yield pin, nets[0]
        else:
            for index, net in enumerate(nets):
                yield f"{pin}[{len(nets) - 1 - index}]", net


def hold_chains(module, macros, classes):
    """Each hold cell with the classes of the endpoints its chain ends at.

    A chain is followed forward through hold cells and any other
    combinational cell, since hold repair often buffers the input of an
    inverter or gate in front of the endpoint rather than the endpoint pin.
    """
    loads = {}
    outputs = {}
    for instance in module.instances.values():
        for pin, net in pin_names(instance):
            if net is None:
                continue
            if direction(macros, instance, pin) == "OUTPUT":
                outputs.setdefault(instance.name, []).append(net)
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_nets = set()
    for port, (port_direction, width) in module.ports.items():
        if port_direction == "output":
            if width is None:
                port_nets.add(port)
            else:
                high, low = width
                port_nets.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))

    result = {}
    for name, instance in module.instances.items():
        if not HOLD_CELL.match(name):
            continue
        ends = set()
        reached = set()
        waiting = list(outputs.get(name, []))
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in port_nets:
                ends.add(classes.get(net, "output"))
                reached.add(net)
            for load, pin in loads.get(net, []):
                endpoint = f"{load.name}/{pin}"
                if endpoint in classes:
                    ends.add(classes[endpoint])
                    reached.add(endpoint)
                elif SEQUENTIAL.match(load.cell) or load.cell == "dir_bank":
                    ends.add(f"untimed {load.cell.split('_ASAP7')[0]} pin {pin}")
                else:
                    waiting.extend(outputs.get(load.name, []))
        result[name] = (instance.cell, ends, reached)
    return result


def hold_cell_table(title, module, macros, classes, labels):
    chains = hold_chains(module, macros, classes)
    counts = {}
    for cell, ends, _ in chains.values():
        key = " + ".join(sorted(labels.get(end, end) for end in ends)) or "no load"
        master = re.sub(r"_ASAP7_75t_", " ", cell)
        counts.setdefault(key, {}).setdefault(master, 0)
        counts[key][master] += 1
    masters = sorted({master for row in counts.values() for master in row})
    lines = [f"**{title}**: {len(chains)} hold cells", "",
             "| chain ends at | " + " | ".join(masters) + " | all |",
             "|---|" + "---:|" * (len(masters) + 1)]
    for key in sorted(counts, key=lambda key: -sum(counts[key].values())):
        row = counts[key]
        lines.append(f"| {key} | " + " | ".join(str(row.get(master, 0)) for master in masters)
                     + f" | {sum(row.values())} |")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder of endpoint_hold.tcl tables")
    parser.add_argument("--bank-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--eco-netlist", type=pathlib.Path, help="a later top, timed alone as MODE_eco_top.tsv")
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path, help="cell, macro and bank LEF")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    notes = []
    out = []
    bank_classes_all = {}
    top_classes_all = {}
    try:
        macros = read_lef(args.lef)
        bank_module = list(read_netlist(args.bank_netlist).values())[-1]
        top_module = list(read_netlist(args.top_netlist).values())[-1]
        eco_module = list(read_netlist(args.eco_netlist).values())[-1] if args.eco_netlist else None
    except NetlistError as error:
        fail(str(error))

    def later_repairs(module, classes, placed_cells):
        """Endpoints that hold cells absent from the placed database reach."""
        if not placed_cells:
            fail("the placed database lists no hold cell")
        reached = set()
        for name, (_, _, ends) in hold_chains(module, macros, classes).items():
            if name not in placed_cells:
                reached |= ends
        return reached

    for mode in args.modes:
        bank, _, _ = read_run(args.work / f"{mode}_bank.tsv")
        flat, flat_through, _ = read_run(args.work / f"{mode}_flat.tsv")
        top, _, _ = read_run(args.work / f"{mode}_top.tsv")
        bank_placed, _, bank_placed_cells = read_run(args.work / f"{mode}_bank_placed.tsv")
        top_placed, _, top_placed_cells = read_run(args.work / f"{mode}_top_placed.tsv")
        if not flat_through:
            fail(f"{mode}_flat.tsv has no bank pins")

        bank_kinds = {name: (bank_class(row), row["slack"]) for name, row in bank.items()}
        top_kinds = {name: (top_class(row), row["slack"]) for name, row in top.items()}
        for name, (kind, _) in bank_kinds.items():
            bank_classes_all.setdefault(name, kind)
        for name, (kind, _) in top_kinds.items():
            top_classes_all.setdefault(name, kind)

        out.append(f"### Mode {mode}\n")
        out += block_against_flat(f"Bank endpoints, {mode}, flat at u_bank0", BANK_CLASSES, bank_kinds,
                                  lambda name: flat_slack(name, flat, flat_through, "u_bank0"), notes)

        def worst_of_four(name):
            values = [flat_slack(name, flat, flat_through, bank) for bank in BANKS]
            values = [value for value in values if value is not None]
            return min(values) if len(values) == len(BANKS) else None

        out += block_against_flat(f"Bank endpoints, {mode}, flat worst of the four banks", BANK_CLASSES,
                                  bank_kinds, worst_of_four, notes)

        # Where the flat worst path of a boundary endpoint starts
        starts = {}
        for name, (kind, _) in bank_kinds.items():
            if kind != "boundary":
                continue
            row = flat.get(f"u_bank0/{name}")
            if row is None:
                continue
            start = row["startpoint"]
            where = ("inside u_bank0" if start.startswith("u_bank0/") else "another bank"
                     if start.startswith("u_bank") else "top input port" if row["start_cell"] == "port"
                     else "spine register")
            starts[where] = starts.get(where, 0) + 1
        out.append(f"Flat start of the worst hold path to the boundary endpoints of u_bank0: "
                   + ", ".join(f"{where} {count}" for where, count in sorted(starts.items())) + ".\n")

        out += block_against_flat(f"Top endpoints, {mode}, top with bank views against flat", TOP_CLASSES,
                                  top_kinds, lambda name: (flat.get(name) or flat_through.get(name) or {}).get("slack"),
                                  notes)
        bank_repaired = later_repairs(bank_module, {name: kind for name, (kind, _) in bank_kinds.items()},
                                      bank_placed_cells)
        top_repaired = later_repairs(top_module, {name: kind for name, (kind, _) in top_kinds.items()},
                                     top_placed_cells)
        out += routing_takes_back(f"Bank, {mode}: routed (SPEF) against 4_cts.odb (placement estimate)",
                                  BANK_CLASSES, bank_kinds, bank_placed, bank_repaired, notes)
        out += routing_takes_back(f"Top, {mode}: routed (SPEF) against 4_cts.odb (placement estimate)",
                                  TOP_CLASSES, top_kinds, top_placed, top_repaired, notes)

    # Hold cells, classed by the endpoint at the end of their chain, func first
    try:
        out.append("### Hold cells\n")
        out += hold_cell_table("Bank", bank_module, macros, bank_classes_all, dict(BANK_CLASSES))
        out += hold_cell_table("Top", top_module, macros, top_classes_all, dict(TOP_CLASSES))
        if eco_module:
            eco_classes = {}
            for mode in args.modes:
                eco, _, _ = read_run(args.work / f"{mode}_eco_top.tsv")
                for name, row in eco.items():
                    eco_classes.setdefault(name, top_class(row))
            out += hold_cell_table("Top after the ECO", eco_module, macros, eco_classes, dict(TOP_CLASSES))
    except NetlistError as error:
        fail(str(error))

    print("\n".join(out))
    for note in notes:
        print(f"note: {note}")


if __name__ == "__main__":
    main()
