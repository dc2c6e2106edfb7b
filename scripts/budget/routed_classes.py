#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# rules in order, first match wins
NAME_RULES = [
    ("hold buffers", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf_|clkload\d|delaybuf_|clock_balance_\d|clock_macro_\d)"),
    ("scan buffers", r"^scan_(in|out)_buffer_\d"),
    ("port buffers", r"^(input|output)\d+$"),
    ("timing buffers and resizing", r"^(place|wire|load_slew|max_cap|max_length|fanout|rebuffer|split|clone|gate_clone)\d*$"),
]
FLOP_MASTER = r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)"
CLOCK_GATE_MASTER = r"^ICG"
ORDER = ["logic", "flip-flops", "timing buffers and resizing", "port buffers", "scan buffers",
         "clock tree", "hold buffers", "taps", "fill and decap", "macros"]
STAGES = ["1_synth", "2_floorplan", "3_place", "4_1_cts_unrepaired", "4_1_cts", "5_1_grt", "5_route", "5_eco", "6_final"]


def read_stage(path):
    cells = {}
    with open(path) as source:
        for line in source:
            name, master, kind, area, clock = line.rstrip("\n").split("\t")
            cells[name] = (master, kind, float(area), clock == "1")
    return cells


def classify(name, master, kind):
    if kind == "BLOCK":
        return "macros"
    if kind == "CORE_SPACER":
        return "fill and decap"
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
        return "taps"
    for group, pattern in NAME_RULES:
        if re.match(pattern, name):
            return group
    if re.match(CLOCK_GATE_MASTER, master):
        return "clock tree"
    if re.match(FLOP_MASTER, master):
        return "flip-flops"
    return "logic"


def size_class(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="instance lists of the stages, one STAGE.tsv each")
    parser.add_argument("classes", help="output: instance and class of the final stage")
    arguments = parser.parse_args()

    stages = {}
    for stage in STAGES:
        path = os.path.join(arguments.folder, stage + ".tsv")
        if os.path.exists(path):
            stages[stage] = read_stage(path)
    if "1_synth" not in stages or "6_final" not in stages:
        sys.exit("need the instance lists of 1_synth and 6_final")
    synth = stages["1_synth"]
    final = stages["6_final"]

    # class of every final instance, and the stage where its name first appears
    first_stage = {}
    for stage, cells in stages.items():
        for name in cells:
            first_stage.setdefault(name, stage)
    count = collections.Counter()
    area = collections.Counter()
    clock_drivers = collections.Counter()
    inserted = collections.defaultdict(collections.Counter)
    untraced = []
    with open(arguments.classes, "w") as output:
        for name, (master, kind, cell_area, clock) in final.items():
            group = classify(name, master, kind)
            count[group] += 1
            area[group] += cell_area
            clock_drivers[group] += clock
            inserted[group][first_stage[name]] += 1
            if group in ("logic", "flip-flops") and name not in synth and kind != "CORE_TIELOW":
                untraced.append(name)
            output.write(f"{name}\t{group}\t{master}\n")

    # synthesized cells that did not survive, and resized ones that did
    synth_groups = collections.Counter(classify(name, cell[0], cell[1]) for name, cell in synth.items())
    removed = collections.Counter(size_class(cell[0]).split("x")[0] for name, cell in synth.items() if name not in final)
    resized = collections.Counter()
    swapped = collections.Counter()
    for name, cell in synth.items():
        if name not in final or final[name][0] == cell[0]:
            continue
        group = classify(name, *final[name][:2])
        if size_class(final[name][0]) != size_class(cell[0]):
            resized[group] += 1
        else:
            swapped[group] += 1

    counted = [group for group in ORDER if group not in ("taps", "fill and decap", "macros")]
    shown = [stage for stage in STAGES if stage in stages and stage != "6_final"]
    print("| class | cells | area (um2) | clock-net drivers | " + " | ".join(("in " if stage == "1_synth" else "new in ") + stage for stage in shown) + " |")
    print("|---" * (4 + len(shown)) + "|")
    for group in ORDER:
        row = [group, f"{count[group]:,}", f"{area[group]:,.1f}", f"{clock_drivers[group]:,}"]
        row += [f"{inserted[group][stage]:,}" for stage in shown]
        print("| " + " | ".join(row) + " |")
    total = sum(count[group] for group in counted)
    total_area = sum(area[group] for group in counted)
    print(f"| total without taps, fill, decap and macros | {total:,} | {total_area:,.1f} |" + " |" * (1 + len(shown)))
    print()
    print("synthesized: " + ", ".join(f"{group} {synth_groups[group]:,}" for group in ORDER if synth_groups[group]))
    print("synthesized cells gone by the final stage: " + ", ".join(f"{kind} {number:,}" for kind, number in removed.most_common()))
    for group in ("logic", "flip-flops", "clock tree"):
        print(f"synthesized {group} kept with another master: {resized[group]:,} of another size or function, {swapped[group]:,} of another threshold only")
    print(f"logic or flip-flops not named in synthesis (tie cells aside): {len(untraced)} {' '.join(untraced[:10])}")


if __name__ == "__main__":
    main()
