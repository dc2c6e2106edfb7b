#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import re

# units by instance path, first match wins
UNITS = [
    ("bank_ram wrappers", r"(^|\.)u_(ram|head_ram|tail_ram)$"),
    ("intake", r"^u_intake$"),
    ("entry coder", r"^u_coder$"),
    ("bin walker", r"^u_walker$"),
    ("crossbar with skid", r"^u_crossbar(\.|$)"),
    ("bank queues", r"^g_bank\[\d+\]\.u_queue$"),
    ("landing buffers", r"^g_bank\[\d+\]\.u_landing$"),
    ("list banks", r"^g_bank\[\d+\]\.u_bank$"),
    ("table and pipeline", r"^u_writer\.(u_table|u_pipeline)$"),
    ("block writer with buffers", r"^u_writer(\.|$)"),
    ("control", r"^u_(core|csr)$"),
    ("clock gates and resets", r"^(u_enables|u_rst_\w+|u_gate_\w+|g_gate\[\d+\]\.u_gate)$"),
    ("top level", r"^$"),
]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MODULE_LINE = re.compile(r"^module \\?(\S+?)\s*\(")
CELL_LINE = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\($")


def liberty_areas(folder):
    areas = {}
    for path in glob.glob(f"{folder}/*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as source:
        for line in source:
            match = MODULE_LINE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            match = CELL_LINE.match(line)
            if match and current is not None and match.group(1) not in ("module", "input", "output", "wire"):
                current.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def unit_of(path):
    for unit, pattern in UNITS:
        if re.search(pattern, path):
            return unit
    return "unmatched " + path


def register_group(name):
    return re.sub(r"(\[\d+\])*\$.*$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="hierarchical netlist of the synthesis")
    parser.add_argument("liberty", help="folder of the Liberty views that synthesis read")
    parser.add_argument("--flat", help="instance list of the flat synthesis (name, master, ...)")
    parser.add_argument("--groups", nargs="*", default=["list_bank", "assembly_buffers"],
                        help="modules whose flip-flops are also listed by register")
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    modules = read_netlist(arguments.netlist)
    cells = collections.Counter()
    buffers = collections.Counter()
    inverters = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    paths = {}
    registers = collections.defaultdict(collections.Counter)
    for module, instances in modules.items():
        path = module.split("$", 1)[1].split(".", 1)[1] if "$" in module and "." in module else ""
        kind = module.split("$", 1)[0]
        unit = unit_of(path)
        paths[path] = unit
        for master, name in instances:
            if master in modules:
                continue
            if master not in areas:
                raise SystemExit(f"no area for {master} in {module}")
            if master.startswith("fakeregfile"):
                macros[unit] += 1
                continue
            cells[unit] += 1
            area[unit] += areas[master]
            kinds[kind]["cells"] += 1
            kinds[kind]["area"] += areas[master]
            kinds[kind]["other"] += not (BUFFER.match(master) or INVERTER.match(master))
            kinds[kind]["flops"] += bool(FLOP.match(master))
            if BUFFER.match(master):
                buffers[unit] += 1
            if INVERTER.match(master):
                inverters[unit] += 1
            if FLOP.match(master):
                flops[unit] += 1
                if kind in arguments.groups:
                    registers[kind][register_group(name)] += 1

    # flip-flops of the flat synthesis by the same units, from their hierarchical names
    flat_flops = collections.Counter()
    flat_total = collections.Counter()
    if arguments.flat:
        ordered = sorted((path for path in paths if path), key=len, reverse=True)
        with open(arguments.flat) as source:
            for line in source:
                name, master = line.split("\t")[:2]
                name = name.replace("\\", "")
                if master.startswith("fakeregfile"):
                    continue
                flat_total["cells"] += 1
                flat_total["buffers"] += bool(BUFFER.match(master))
                flat_total["inverters"] += bool(INVERTER.match(master))
                flat_total["area"] += areas[master]
                if not FLOP.match(master):
                    continue
                flat_total["flops"] += 1
                owner = next((path for path in ordered if name.startswith(path + ".")), "")
                flat_flops[paths[owner]] += 1

    order = [unit for unit, _ in UNITS]
    print("| unit | cells | buffers | inverters | other cells | cell area (um2) | flip-flops | flip-flops in flat synthesis | macros |")
    print("|---|---:|---:|---:|---:|---:|---:|---:|---:|")
    for unit in order + sorted(set(cells) - set(order)):
        other = cells[unit] - buffers[unit] - inverters[unit]
        print(f"| {unit} | {cells[unit]:,} | {buffers[unit]:,} | {inverters[unit]:,} | {other:,} | {area[unit]:,.1f} | "
              f"{flops[unit]:,} | {flat_flops[unit]:,} | {macros[unit]} |")
    total = sum(cells.values())
    other = total - sum(buffers.values()) - sum(inverters.values())
    print(f"| total | {total:,} | {sum(buffers.values()):,} | {sum(inverters.values()):,} | {other:,} | "
          f"{sum(area.values()):,.1f} | {sum(flops.values()):,} | {sum(flat_flops.values()):,} | {sum(macros.values())} |")
    if arguments.flat:
        other = flat_total["cells"] - flat_total["buffers"] - flat_total["inverters"]
        print(f"| flat synthesis | {flat_total['cells']:,} | {flat_total['buffers']:,} | {flat_total['inverters']:,} | "
              f"{other:,} | {flat_total['area']:,.1f} | {flat_total['flops']:,} | | |")
    print("\n| module | instances | cells | other cells | cell area (um2) | flip-flops |")
    print("|---|---:|---:|---:|---:|---:|")
    for kind, sums in sorted(kinds.items(), key=lambda item: -item[1]["area"]):
        instances = sum(1 for module in modules if module.split("$", 1)[0] == kind)
        print(f"| {kind} | {instances} | {sums['cells']:,} | {sums['other']:,} | {sums['area']:,.1f} | {sums['flops']:,} |")
    for kind, groups in registers.items():
        instances = sum(1 for module in modules if module.split("$", 1)[0] == kind)
        print(f"\nflip-flops of {kind} by register, over its {instances} instances")
        for group, number in sorted(groups.items(), key=lambda item: -item[1]):
            print(f"  {group:32s} {number:6,d}")


if __name__ == "__main__":
    main()
