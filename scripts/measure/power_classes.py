#!/usr/bin/env python3
"""Cell count, area and power of a routed level by class of cell."""

import argparse
import csv
import pathlib
import re
import sys

from gate_netlist import NetlistError, direction, read_def_components, read_lef, read_netlist

CLASSES = [
    ("logic", "logic"),
    ("flops", "flops"),
    ("clock", "clock buffers and inverters"),
    ("gate", "clock gates"),
    ("hold", "hold cells"),
    ("repair", "repair buffers"),
    ("spare", "spares"),
    ("physical", "tie, tap, fill and decap"),
    ("macro", "macros"),
]
FLOP = re.compile(r"^(ASYNC_)?(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
HOLD = re.compile(r"^hold\d+$")
# Resizer names: place (repair_design in global placement), wire and
# load_slew (repair_design), rebuffer, clone and split (setup repair), and the
# flow's own port buffers and scan_en fanout tree.
REPAIR = re.compile(r"^((place|wire|load_slew|rebuffer|clone|split)\d+|.*_port_buffer|scan_en_tree_\d+_\d+)$")
VOLTAGE = 0.7


def fail(message):
    sys.exit(f"power classes: FAIL, {message}")


def clock_network(module, macros, clock_net):
    """Instances whose input is on the clock net or on a net that buffers,
    inverters and clock gates derive from it, and the sinks at its end."""
    nets = module.nets()
    if clock_net not in nets:
        fail(f"no net {clock_net} in {module.name}")
    on_clock = set()
    sinks = []
    waiting = [clock_net]
    seen = set(waiting)
    while waiting:
        net = waiting.pop()
        for instance, pin in nets.get(net, []):
            if direction(macros, instance, pin) != "INPUT":
                continue
            if BUFFER.match(instance.cell) or (instance.cell.startswith("ICG") and pin == "CLK"):
                on_clock.add(instance.name)
                for other, connected in instance.pins.items():
                    if direction(macros, instance, other) == "OUTPUT":
                        for next_net in connected:
                            if next_net is not None and next_net not in seen:
                                seen.add(next_net)
                                waiting.append(next_net)
            elif instance.cell.startswith("ICG"):
                continue
            elif FLOP.match(instance.cell) or macros[instance.cell].kind.startswith("BLOCK"):
                sinks.append((instance.name, pin))
            else:
                fail(f"clock net {net} reaches logic at {instance.name}/{pin} ({instance.cell})")
    return on_clock, sinks, nets


def classify(name, cell, macro, on_clock):
    if macro.kind.startswith("BLOCK"):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if PHYSICAL.match(cell) or macro.kind.startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE TIE")):
        return "physical"
    if cell.startswith("ICG"):
        return "gate"
    if FLOP.match(cell):
        return "flops"
    if name in on_clock:
        return "clock"
    if HOLD.match(name):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    return "logic"


def series_chains(module, on_clock, nets):
    """Runs of clock buffers in which each drives the next and nothing else."""
    following = {}
    for name in on_clock:
        instance = module.instances[name]
        if not BUFFER.match(instance.cell):
            continue
        outputs = [net for pin, connected in instance.pins.items() if pin == "Y" for net in connected]
        if len(outputs) != 1:
            continue
        loads = [(other, pin) for other, pin in nets.get(outputs[0], []) if other is not instance]
        if len(loads) == 1 and loads[0][0].name in on_clock and BUFFER.match(loads[0][0].cell):
            following[name] = loads[0][0].name
    heads = set(following) - set(following.values())
    chains = []
    for head in heads:
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains.append(chain)
    return sorted(chains, key=lambda chain: (-len(chain), chain[0]))


def read_power(path):
    power = {}
    with open(path, newline="") as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not expected <= set(reader.fieldnames or []):
            fail(f"{path} lacks columns {sorted(expected - set(reader.fieldnames or []))}")
        for number, row in enumerate(reader, 2):
            try:
                power[row["instance"]] = (row["cell"], *(float(row[key]) for key in
                                                         ("internal_w", "switching_w", "leakage_w", "total_w")))
            except (TypeError, ValueError):
                fail(f"{path} line {number} not understood")
    if not power:
        fail(f"{path} lists no instance")
    return power


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--power", required=True, type=pathlib.Path, help="instances.tsv of the sign-off power run")
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path,
                        help="final DEF, to check that the power table lists every placed cell")
    parser.add_argument("--top", help="module to read (default: the last in the netlist)")
    parser.add_argument("--clock-net", default="clk")
    parser.add_argument("--clock-power", type=pathlib.Path,
                        help="table of clock_power.tcl, for the split of flop clock pins against the tree")
    parser.add_argument("--instances", type=pathlib.Path, help="write each instance with its class here")
    args = parser.parse_args()

    optional = [path for path in (args.clock_power, args.def_file) if path]
    for path in [args.netlist, args.power, *args.lef, *optional]:
        if not path.is_file():
            fail(f"{path} not found")
    try:
        modules = read_netlist(args.netlist)
        macros = read_lef(args.lef)
        module = modules[args.top] if args.top else list(modules.values())[-1]
        on_clock, sinks, nets = clock_network(module, macros, args.clock_net)
    except (NetlistError, KeyError) as error:
        fail(str(error))
    power = read_power(args.power)
    if args.def_file:
        try:
            placed = read_def_components(args.def_file)
        except NetlistError as error:
            fail(str(error))
        absent = sorted(set(placed) - set(power))
        if absent:
            fail(f"{len(absent)} placed cells of {args.def_file.name} have no power, first {absent[0]}")
        extra = sorted(set(power) - set(placed))
        if extra:
            fail(f"{len(extra)} instances of the power table are not placed, first {extra[0]}")

    # The sign-off power run lists every placed instance; the netlist leaves
    # out the physical-only cells.
    missing = sorted(set(module.instances) - set(power))
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {missing[0]}")
    totals = {key: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    kind_of = {}
    for name, (cell, internal, switching, leakage, total) in power.items():
        macro = macros.get(cell)
        if macro is None:
            fail(f"no LEF macro for {cell} ({name})")
        if name in module.instances and module.instances[name].cell != cell:
            fail(f"{name} is {module.instances[name].cell} in the netlist and {cell} in the power table")
        kind = classify(name, cell, macro, on_clock)
        if name not in module.instances and kind != "physical":
            fail(f"{name} ({cell}) is in the power table only")
        kind_of[name] = kind
        row = totals[kind]
        row[0] += 1
        row[1] += macro.area
        for index, value in enumerate((internal, switching, leakage, total), 2):
            row[index] += value

    all_area = sum(row[1] for row in totals.values())
    all_power = sum(row[5] for row in totals.values())
    checked = "every placed cell" if args.def_file else "physical-only cells taken from the power table unchecked"
    print(f"{module.name}: {len(power)} instances ({checked}), {all_area:.1f} um2, {all_power * 1e3:.4f} mW\n")
    print("| class | cells | area (um2) | internal (mW) | switching (mW) | leakage (mW) | total (mW) | share of power |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|")
    for key, title in CLASSES:
        count, area, internal, switching, leakage, total = totals[key]
        share = 100.0 * total / all_power if all_power else 0.0
        print(f"| {title} | {count} | {area:.1f} | {milliwatts(internal)} | {milliwatts(switching)} "
              f"| {milliwatts(leakage)} | {milliwatts(total)} | {share:.1f}% |")
    print(f"| all | {len(power)} | {all_area:.1f} | {milliwatts(sum(r[2] for r in totals.values()))} "
          f"| {milliwatts(sum(r[3] for r in totals.values()))} | {milliwatts(sum(r[4] for r in totals.values()))} "
          f"| {milliwatts(all_power)} | 100.0% |")

    # Buffers in series on the tree
    chains = series_chains(module, on_clock, nets)
    print("\nClock buffers in series without a branch (runs of three or more):\n")
    print("| first | last | buffers | masters | total (mW) |")
    print("|---|---|---:|---|---:|")
    for chain in chains:
        if len(chain) < 3:
            break
        masters = sorted({module.instances[name].cell for name in chain})
        print(f"| {chain[0]} | {chain[-1]} | {len(chain)} | {', '.join(masters)} "
              f"| {milliwatts(sum(power[name][4] for name in chain))} |")

    print(f"\nClock network: {len(on_clock)} buffers, inverters and gates, {len(sinks)} sinks.")
    print(f"Hold cells: {totals['hold'][0]} cells, {totals['hold'][1]:.1f} um2, {milliwatts(totals['hold'][5])} mW.")

    if args.clock_power:
        with open(args.clock_power, newline="") as channel:
            rows = list(csv.DictReader(channel, delimiter="\t"))
        if not rows:
            fail(f"{args.clock_power} is empty")
        flops = [row for row in rows if row["kind"] == "register"]
        tree = [row for row in rows if row["on_clock"] == "1" and row["kind"] == "buffer"]
        gates = [row for row in rows if row["kind"] == "gate"]

        def add(selected, key):
            return sum(float(row[key]) for row in selected)

        # The clock pins' share of the tree's switching power is 0.5 C V^2
        # per toggle; the timer books it on the driving buffer.
        pin_switching = sum(0.5 * float(row["clock_pin_ff"]) * 1e-15 * VOLTAGE ** 2 * float(row["clock_pin_toggles"])
                            for row in flops)
        print("\nClock power at TT, with the workload's activity and with the clock network alone switching:\n")
        print("| part | cells | workload (mW) | clock alone (mW) |")
        print("|---|---:|---:|---:|")
        print(f"| flops, internal | {len(flops)} | {milliwatts(add(flops, 'internal_w'))} "
              f"| {milliwatts(add(flops, 'clock_internal_w'))} |")
        print(f"| flop clock pins, their load on the tree (0.5 C V^2 f) | {len(flops)} | | {milliwatts(pin_switching)} |")
        print(f"| clock buffers and inverters, internal | {len(tree)} | {milliwatts(add(tree, 'internal_w'))} "
              f"| {milliwatts(add(tree, 'clock_internal_w'))} |")
        print(f"| clock buffers and inverters, switching | {len(tree)} | {milliwatts(add(tree, 'switching_w'))} "
              f"| {milliwatts(add(tree, 'clock_switching_w'))} |")
        print(f"| clock gates | {len(gates)} | "
              f"{milliwatts(add(gates, 'internal_w') + add(gates, 'switching_w'))} "
              f"| {milliwatts(add(gates, 'clock_internal_w') + add(gates, 'clock_switching_w'))} |")

    if args.instances:
        with open(args.instances, "w") as channel:
            channel.write("instance\tcell\tclass\n")
            for name, kind in sorted(kind_of.items()):
                channel.write(f"{name}\t{power[name][0]}\t{kind}\n")


if __name__ == "__main__":
    main()
