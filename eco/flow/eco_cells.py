import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

SYNTH = "results/asap7/tile_binner/base/1_2_yosys.v"
PATCH = "results/asap7/tile_binner/base/patch.txt"


def fail(text):
    print(f"ECO CELLS FAIL {text}")
    sys.exit(1)


def logic_and_flops(path):
    # buffers and ties aside, as in the synthesized size of the sign-off
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    netlist = Netlist(path)
    return sum(1 for i in netlist.instances.values() if not re.match(r"(BUF|TIE)", i.cell))


def figure(text, label):
    match = re.search(rf"^{re.escape(label)}: (\d+)", text, re.M)
    if not match:
        fail(f"no line '{label}' in the patch report")
    return int(match.group(1))


def main():
    eco = sys.argv[1] if len(sys.argv) > 1 else "build/eco/layout"
    start = sys.argv[2] if len(sys.argv) > 2 else os.path.join("build/flow", SYNTH)
    new = sys.argv[3] if len(sys.argv) > 3 else os.path.join("build/eco/synth", SYNTH)
    report = os.path.join(eco, PATCH)
    if not os.path.isfile(report):
        fail(f"no patch report {report}")
    text = open(report).read()
    added = figure(text, "gates copied from the new netlist") + figure(text, "flops added")
    removed = figure(text, "gates swept, without a load after the change")
    difference = logic_and_flops(new) - logic_and_flops(start)
    if difference <= 0:
        fail(f"the synthesized difference is {difference} cells, so no bound can be set")
    bound = 2 * difference
    print(f"synthesized difference {difference} cells (logic and flip-flops), bound {bound}")
    print(f"cells added by the patch {added}, removed {removed}")
    status = 0
    for label, count in (("added", added), ("removed", removed)):
        if count > bound:
            print(f"ECO CELLS FAIL {count} cells {label}, more than {bound}")
            status = 1
    if status == 0:
        print("ECO CELLS PASS")
    sys.exit(status)


if __name__ == "__main__":
    main()
