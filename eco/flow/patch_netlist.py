import argparse
import math
import re
import sys

from netlist import CONSTANTS, Netlist, Simulation, random_variables, read_liberty, register_name

WIDTH = 1 << 16


def read_locations(path):
    locations = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(3)), int(match.group(4)), match.group(2))
    return locations


def tcl_name(name):
    return "{" + name + "}"


def database_name(name):
    # synthesis escapes the brackets of register names in the database, and a parasitics file reads
    # bare brackets as bus bits, so new registers are named alike
    return name.replace("[", "\\[").replace("]", "\\]")


def net_label(name):
    return re.sub(r"\W", "_", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_stall")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    for netlist in (old, new):
        for instance in netlist.instances.values():
            if instance.cell not in cells:
                raise SystemExit(f"ECO FAIL no Liberty cell {instance.cell} for {instance.name}")
    report = open(arguments.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # registers by name, and the flops whose output is the inverse of D
    def flops(netlist):
        table = {}
        for instance in netlist.instances.values():
            if cells[instance.cell].state:
                table[register_name(instance.name)] = instance
        return table

    old_flops = flops(old)
    new_flops = flops(new)
    for name, instance in list(old_flops.items()) + list(new_flops.items()):
        if "QN" not in instance.pins and "QN" not in cells[instance.cell].outputs:
            raise SystemExit(f"ECO FAIL flop {instance.name} ({instance.cell}) has no QN")
    added_flops = sorted(set(new_flops) - set(old_flops))
    lost_flops = sorted(set(old_flops) - set(new_flops))
    say(f"registers: {len(old_flops)} in the layout, {len(new_flops)} synthesized, "
        f"{len(added_flops)} new, {len(lost_flops)} not synthesized again")
    if lost_flops:
        say("registers missing from the new synthesis: " + " ".join(lost_flops[:20]))
        raise SystemExit("ECO FAIL registers of the layout are missing from the new synthesis")

    # boundary values: ports by name, flops by register name, macros by instance and pin
    lookup, table = random_variables(WIDTH, 1)
    mask = (1 << WIDTH) - 1

    def variables_for(netlist):
        def variables(key):
            if key[0] == "pin":
                instance = netlist.instances[key[1]]
                if cells[instance.cell].state:
                    return lookup(("flop", register_name(instance.name), key[2]))
                return lookup(("pin", instance.name, key[2]))
            return lookup(key)
        return variables

    # scan held off, as in functional mode
    tied = {"scan_en": 0, "scan_mode": 0}
    old_sim = Simulation(old, cells, variables_for(old), mask, tied)
    new_sim = Simulation(new, cells, variables_for(new), mask, tied)
    for netlist, simulation in ((old, old_sim), (new, new_sim)):
        for left, right in netlist.assigns:
            simulation.drivers.setdefault(left, None)
        for left, right in netlist.assigns:
            if simulation.drivers.get(left) is None:
                simulation.drivers.pop(left, None)
                simulation.values[left] = simulation.value(right)

    # new flops enter the old design as variables of their own
    new_variables = set()
    for name in added_flops:
        new_variables.add(("flop", name, "QN"))

    def depends_on_new(netlist, simulation, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = simulation.drivers.get(current)
            if driver is None or current in CONSTANTS:
                memo[current] = False
                stack.pop()
                continue
            instance, pin = driver
            cell = cells[instance.cell]
            if cell.state:
                memo[current] = ("flop", register_name(instance.name), pin) in new_variables
                stack.pop()
                continue
            if cell.macro or cell.clock_gate:
                memo[current] = False
                stack.pop()
                continue
            inputs = [instance.pins[p] for p in cell.inputs if p in instance.pins]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = any(memo[n] for n in inputs)
            stack.pop()
        return memo[net]

    new_memo = {}

    # registers whose next state changed
    changed = []
    for name, instance in sorted(new_flops.items()):
        data = instance.pins.get("D")
        if name in added_flops:
            changed.append(name)
            continue
        old_data = old_flops[name].pins.get("D")
        if new_sim.value(data) != old_sim.value(old_data) or depends_on_new(new, new_sim, data, new_memo):
            changed.append(name)
    say(f"registers with a new next state: {len(changed)} ({len(changed) - len(added_flops)} of the layout)")
    for name in changed:
        say(f"  changed register {name}")

    # an input port of the layout drives its own buffer and nothing else, which sign-off's electrical
    # check holds every switching port to; a copied gate that reads the port takes that buffer's
    # output instead (run P26's first layout loaded desc_valid directly with the stall flag's gate)
    def port_buffer(port):
        port_loads = old_sim.loads.get(port, [])
        if len(port_loads) == 1:
            instance, pin = port_loads[0]
            cell = cells[instance.cell]
            outputs = [out for out, function in cell.outputs.items() if function == pin]
            if not cell.state and cell.inputs == [pin] and len(outputs) == 1:
                return instance.pins.get(outputs[0])
        return None

    def port_side(port):
        buffered = port_buffer(port)
        if buffered is None:
            raise SystemExit(f"ECO FAIL input port {port} does not drive a single buffer in the layout")
        return buffered

    # old nets by value, for reuse; constants, clocks and scan paths are not reused
    old_by_value = {}
    clock_nets = set()
    for instance in old.instances.values():
        cell = cells[instance.cell]
        if cell.state:
            clock_nets.add(instance.pins.get("CLK"))
    skip_drivers = re.compile(r"^(TIE|HB|ICG|DECAP|FILLER|TAPCELL)")
    for net, driver in old_sim.drivers.items():
        if driver is None or net in clock_nets or net in CONSTANTS:
            continue
        instance, pin = driver
        if skip_drivers.match(instance.cell) or cells[instance.cell].clock_gate:
            continue
        value = old_sim.value(net)
        if value == 0 or value == mask:
            continue
        old_by_value.setdefault(value, []).append(net)
    # an input port is reused through its buffer, as a gate that reads it would be
    for port in old.inputs:
        value = old_sim.value(port)
        buffered = port_buffer(port)
        if value not in (0, mask) and buffered is not None:
            if buffered not in old_by_value.get(value, []):
                old_by_value.setdefault(value, []).append(buffered)

    locations = read_locations(arguments.def_file)

    def place_of(net):
        driver = old_sim.drivers.get(net)
        if driver:
            location = locations.get(driver[0].name)
            if location:
                return location[:2]
        return None

    # anchor of each changed register: its old place, or the mean place of the registers that it reads
    def anchor(name):
        if name in old_flops:
            location = locations.get(old_flops[name].name)
            if location:
                return location[:2]
        return None

    created = {}
    new_nets = {}
    edits = []
    counter = [0]
    reused = {}

    def nearest(candidates, target):
        if target is None:
            return candidates[0]
        best = None
        for net in candidates:
            place = place_of(net)
            distance = math.dist(place, target) if place else 1e18
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    def realize(net, target):
        # the net of the patched layout that carries the new netlist's net
        if net in CONSTANTS:
            return None
        if net in new_nets:
            return new_nets[net]
        driver = new_sim.drivers.get(net)
        if driver is None:
            if net in old.inputs:
                new_nets[net] = port_side(net)
                return new_nets[net]
            raise SystemExit(f"ECO FAIL net {net} of the new netlist has no driver")
        instance, pin = driver
        cell = cells[instance.cell]
        if cell.state:
            name = register_name(instance.name)
            if name in old_flops:
                old_net = old_flops[name].pins.get(pin)
                if old_net is None:
                    raise SystemExit(f"ECO FAIL {old_flops[name].name}/{pin} is unconnected in the layout")
                new_nets[net] = old_net
                return old_net
            new_nets[net] = f"{arguments.prefix}_net_{net_label(register_name(instance.name))}_{pin}"
            return new_nets[net]
        if not depends_on_new(new, new_sim, net, new_memo) and not skip_drivers.match(instance.cell):
            value = new_sim.value(net)
            candidates = old_by_value.get(value)
            if candidates:
                chosen = nearest(candidates, target)
                reused[net] = chosen
                new_nets[net] = chosen
                return chosen
        # a buffer of the new netlist with one load is not copied, because it only cost a stage on the
        # changed path (a BUFx2 of 40 ps before a read data flip-flop in run E1), while one that drives
        # several loads is, because the cone's select nets drive 32 gates and missed the slew limit
        # without their buffers (run E2)
        single_load = len(new_sim.loads.get(net, [])) == 1
        if (single_load and len(cell.inputs) == 1 and cell.outputs.get(pin) == cell.inputs[0]
                and cell.inputs[0] in instance.pins):
            through = realize(instance.pins[cell.inputs[0]], target)
            new_nets[net] = through
            return through
        # a gate of the new netlist copied into the layout
        counter[0] += 1
        gate = f"{arguments.prefix}_{counter[0]}"
        output = f"{arguments.prefix}_net_{counter[0]}"
        new_nets[net] = output
        connections = {pin: output}
        for input_pin in cell.inputs:
            input_net = instance.pins.get(input_pin)
            if input_net is None:
                continue
            if input_net in CONSTANTS:
                raise SystemExit(f"ECO FAIL constant on {instance.name}/{input_pin}")
            connections[input_pin] = realize(input_net, target)
        created[gate] = (instance.cell, connections, target, instance.name)
        return output

    # new flops with their data cones, then the new data of the layout's registers
    flop_targets = {}
    rewired = []
    for name in changed:
        instance = new_flops[name]
        data = instance.pins["D"]
        target = anchor(name)
        if target is None:
            # a new register sits among the registers and ports that its cone reads
            reads = []
            seen = set()
            stack = [data]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = new_sim.drivers.get(net)
                if driver is None:
                    continue
                inst, pin = driver
                if cells[inst.cell].state:
                    other = register_name(inst.name)
                    if other in old_flops and old_flops[other].name in locations:
                        reads.append(locations[old_flops[other].name][:2])
                    continue
                stack.extend(inst.pins[p] for p in cells[inst.cell].inputs if p in inst.pins)
            if reads:
                target = (sum(x for x, _ in reads) / len(reads), sum(y for _, y in reads) / len(reads))
        flop_targets[name] = target
    for name in changed:
        instance = new_flops[name]
        target = flop_targets[name]
        data_net = realize(instance.pins["D"], target)
        if name in old_flops:
            old_instance = old_flops[name]
            if data_net != old_instance.pins.get("D"):
                rewired.append((old_instance.name, data_net))

    # loads of the layout's nets after the change, and the gates left without one
    loads = {}
    for instance in old.instances.values():
        cell = cells[instance.cell]
        for pin, net in instance.pins.items():
            if pin not in cell.outputs:
                loads.setdefault(net, set()).add((instance.name, pin))
    for left, right in old.assigns:
        loads.setdefault(right, set()).add(("assign", left))
    for port in old.outputs:
        loads.setdefault(port, set()).add(("port", port))
    for instance_name, data_net in rewired:
        old_data = old.instances[instance_name].pins["D"]
        loads[old_data].discard((instance_name, "D"))
    for gate, (cell, connections, target, source) in created.items():
        for pin, net in connections.items():
            if pin not in cells[cell].outputs:
                loads.setdefault(net, set()).add((gate, pin))
    removed = []
    removed_set = set()
    queue = [old.instances[i].pins["D"] for i, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = old_sim.drivers.get(net)
        if driver is None:
            continue
        instance, pin = driver
        cell = cells[instance.cell]
        if cell.state or cell.macro or cell.clock_gate or instance.name in removed_set:
            continue
        outputs = [n for p, n in instance.pins.items() if p in cell.outputs]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(instance)
        removed_set.add(instance.name)
        for p, n in instance.pins.items():
            if p not in cell.outputs:
                loads.get(n, set()).discard((instance.name, p))
                queue.append(n)

    # place new gates among what they connect to, a few rounds for gates between new gates
    place = {}
    for gate, (cell, connections, target, source) in created.items():
        place[gate] = target
    net_points = {}
    for _ in range(20):
        net_points = {}
        for gate, (cell, connections, target, source) in created.items():
            for pin, net in connections.items():
                if place.get(gate):
                    net_points.setdefault(net, []).append(place[gate])
        for gate, (cell, connections, target, source) in created.items():
            points = []
            for pin, net in connections.items():
                fixed = place_of(net) if net in old_sim.drivers else None
                if fixed:
                    points.append(fixed)
                points.extend(p for p in net_points.get(net, []) if p)
            if target:
                points.append(target)
            if points:
                place[gate] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    with open(arguments.tcl, "w") as stream:
        stream.write("set eco_created_cells {}\nset eco_removed_cells {}\nset eco_new_flops {}\n")
        for gate, (cell, connections, target, source) in created.items():
            x, y = place[gate] if place.get(gate) else (0, 0)
            stream.write(f"eco_gate {tcl_name(gate)} {cell} {int(x)} {int(y)} {tcl_name(source)}\n")
        for name in added_flops:
            instance = new_flops[name]
            target = flop_targets.get(name) or (0, 0)
            stream.write(f"eco_flop {tcl_name(database_name(instance.name))} {arguments.scan_flop} {int(target[0])} {int(target[1])}\n")
        nets = set()
        for gate, (cell, connections, target, source) in created.items():
            nets.update(connections.values())
        for name in added_flops:
            nets.add(f"{arguments.prefix}_net_{net_label(name)}_QN")
        for net in sorted(nets):
            if net.startswith(arguments.prefix + "_net_"):
                stream.write(f"eco_net {tcl_name(net)}\n")
        for gate, (cell, connections, target, source) in created.items():
            for pin, net in sorted(connections.items()):
                stream.write(f"eco_connect {tcl_name(gate)} {pin} {tcl_name(net)}\n")
        for name in added_flops:
            instance = new_flops[name]
            data = new_nets[instance.pins["D"]]
            stream.write(f"eco_connect {tcl_name(database_name(instance.name))} D {tcl_name(data)}\n")
            stream.write(f"eco_connect {tcl_name(database_name(instance.name))} QN {tcl_name(arguments.prefix + '_net_' + net_label(name) + '_QN')}\n")
        for instance_name, data_net in rewired:
            stream.write(f"eco_connect {tcl_name(instance_name)} D {tcl_name(data_net)}\n")
        for instance in removed:
            stream.write(f"eco_remove {tcl_name(instance.name)}\n")

    say(f"gates copied from the new netlist: {len(created)}")
    say(f"nets of the layout reused: {len(set(reused.values()))}")
    say(f"flops added: {len(added_flops)}")
    say(f"registers of the layout with new data: {len(rewired)}")
    say(f"gates swept, without a load after the change: {len(removed)}")
    kinds = {}
    for gate, (cell, connections, target, source) in created.items():
        kinds[cell] = kinds.get(cell, 0) + 1
    say("copied by cell: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    for instance in removed:
        say(f"  swept {instance.name} {instance.cell}")
    report.close()


if __name__ == "__main__":
    main()
