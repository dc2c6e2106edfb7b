#!/usr/bin/env python3
"""Print the tables of doc/integration.rst that come from a views record.

Usage: integration_tables.py RUN VIEWS_RECORD

VIEWS_RECORD is the output of `make views` (the lines of flow/views_read.sh and
flow/views_compare.sh, as kept in runs/RUN/views_read.txt). The script prints, in
reStructuredText, the signal pins and supply pins from the LEF, the model against the netlist
with SPEF at SS and FF, and the port timing at SS. It stops with an error on a record that lacks
any line it needs, or that did not end in a pass.
"""
import re
import sys

GROUPS = ["desc", "l2", "csr", "scan"]
CLOCKS = {"desc": "clk", "l2": "clk", "csr": "ctl_clk", "scan": "clk"}
PORTS = {
    "west": "``desc_*``",
    "east": "``l2_*``",
    "south": "``csr_*``, ``scan_*``, ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``",
}


def fail(text):
    sys.exit("integration_tables: " + text)


def ps(value):
    return f"{value:,.1f} ps"


def um(value):
    return f"{value:.3f}"


def main():
    if len(sys.argv) != 3:
        fail("usage: integration_tables.py RUN VIEWS_RECORD")
    run, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    for verdict in ("views read pass", "views compare pass"):
        if not re.search("^" + verdict + "$", text, re.M):
            fail(f"no '{verdict}' line in {path}")

    pins = {}
    for edge, layer, count, low, high in re.findall(
            r"^views read: LEF pins (\w+) (M\d)\s+(\d+) from\s+([\d.]+) to\s+([\d.]+) um$", text, re.M):
        pins[edge] = (layer, int(count), float(low), float(high))
    if set(pins) != set(PORTS):
        fail(f"LEF pin edges {sorted(pins)} in {path}, expected {sorted(PORTS)}")
    supplies = {}
    for net, count, layer, pitch, first in re.findall(
            r"^views read: LEF (VDD|VSS) (\d+) (M\d) straps, pitch ([\d.]+) um, first at x = ([\d.]+) um$",
            text, re.M):
        supplies[net] = (layer, int(count), float(pitch), float(first))
    if set(supplies) != {"VDD", "VSS"}:
        fail(f"supply straps {sorted(supplies)} in {path}")

    compare = {}
    for corner, group, side, kind, model, netlist, rest in re.findall(
            r"^views compare: (SS|FF) (\w+)\s+(inputs|outputs)\s+(setup|hold)\s+slack model\s+(-?[\d.]+) "
            r"netlist\s+(-?[\d.]+) difference\s+-?[\d.]+ ps(.*)$", text, re.M):
        if side == "inputs":
            compare[(corner, group, side, kind)] = (float(model), float(netlist))
        else:
            found = re.match(r", clock to output (max|min) model\s+(-?[\d.]+) netlist\s+(-?[\d.]+) ps$", rest)
            if not found:
                fail(f"unparsed compare line for {corner} {group} {side} {kind}")
            compare[(corner, group, side, kind)] = (float(found.group(2)), float(found.group(3)))
    timing = {}
    for group, count, setup, hold, left, budget in re.findall(
            r"^views read: SS (\w+)_\*\s+(\d+) inputs\s+setup\s+(-?[\d.]+) hold\s+(-?[\d.]+) ps, outside\s+([\d.]+) ps "
            r"of budget (\d+) ps$", text, re.M):
        timing[(group, "inputs")] = (float(setup), float(hold), float(left), int(budget))
    for group, count, late, early, left, budget in re.findall(
            r"^views read: SS (\w+)_\*\s+(\d+) outputs clock to output max\s+(-?[\d.]+) min\s+(-?[\d.]+) ps, "
            r"outside\s+([\d.]+) ps of budget (\d+) ps$", text, re.M):
        timing[(group, "outputs")] = (float(late), float(early), float(left), int(budget))

    out = []
    out += [f".. list-table:: Signal pins (run {run}, LEF)", "   :header-rows: 1", "   :widths: 14 12 10 24 40", "",
            "   * - Edge", "     - Layer", "     - Pins", "     - Range along the edge", "     - Ports"]
    for edge in ("west", "east", "south"):
        layer, count, low, high = pins[edge]
        axis = "x" if edge == "south" else "y"
        out += [f"   * - {edge.capitalize()}", f"     - {layer}", f"     - {count}",
                f"     - {axis} = {um(low)} to {um(high)} um", f"     - {PORTS[edge]}"]
    out += ["", f".. list-table:: Supply pins (run {run}, LEF)", "   :header-rows: 1", "   :widths: 14 12 14 20 40", "",
            "   * - Net", "     - Layer", "     - Straps", "     - Pitch", "     - First strap centre"]
    for net in ("VDD", "VSS"):
        layer, count, pitch, first = supplies[net]
        out += [f"   * - {net}", f"     - {layer}", f"     - {count}", f"     - {um(pitch)} um",
                f"     - x = {um(first)} um"]

    out += ["", f".. list-table:: Model against netlist with SPEF (run {run})", "   :header-rows: 1",
            "   :widths: 12 24 16 16 16 16", "", "   * - Ports", "     - Figure", "     - SS model",
            "     - SS netlist", "     - FF model", "     - FF netlist"]
    rows = [("inputs", "setup", "Input setup slack"), ("inputs", "hold", "Input hold slack"),
            ("outputs", "setup", "Clock to output, max"), ("outputs", "hold", "Clock to output, min")]
    for group in GROUPS:
        for index, (side, kind, label) in enumerate(rows):
            cells = []
            for corner in ("SS", "FF"):
                key = (corner, group, side, kind)
                if key not in compare:
                    fail(f"no compare line for {' '.join(key)}")
                cells += [ps(compare[key][0]), ps(compare[key][1])]
            out.append(f"   * - ``{group}_*``" if index == 0 else "   * -")
            out += [f"     - {label}"] + [f"     - {cell}" for cell in cells]

    out += ["", f".. list-table:: Port timing at SS (run {run}, Liberty model)", "   :header-rows: 1",
            "   :widths: 12 10 10 18 18 16 16", "", "   * - Ports", "     - Clock", "     - Budget",
            "     - Inputs, setup and hold", "     - Outputs, clock to output max and min",
            "     - Outside left, inputs", "     - Outside left, outputs"]
    for group in GROUPS:
        for side in ("inputs", "outputs"):
            if (group, side) not in timing:
                fail(f"no SS port timing line for {group} {side}")
        first, second, left_in, budget = timing[(group, "inputs")]
        late, early, left_out, budget_out = timing[(group, "outputs")]
        if budget != budget_out:
            fail(f"two budgets for {group}")
        out += [f"   * - ``{group}_*``", f"     - ``{CLOCKS[group]}``", f"     - {budget} ps",
                f"     - {ps(first)}, {ps(second)}", f"     - {ps(late)}, {ps(early)}",
                f"     - {ps(left_in)}", f"     - {ps(left_out)}"]
    print("\n".join(out))


if __name__ == "__main__":
    main()
