#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# region.py : one region of the top, cut from both proof copies
# ------------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys


def fail(message):
    sys.exit(f"region: {message}")


# ==============================================================================
# Netlist graph
# ==============================================================================

class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                output = cell["port_directions"][port] == "output"
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if output:
                            self.driver[bit] = (name, port, index)
                        else:
                            self.readers[bit].append((name, port, index))
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    if port["direction"] == "input":
                        self.driver[bit] = ("", name, index)
                    else:
                        self.readers[bit].append(("", name, index))

    # Cells that a port of the top depends on. Others are left over from the
    # elaboration and read nets without effect.
    def live(self):
        cells, work = set(), [bit for port in self.ports.values() if port["direction"] == "output" for bit in port["bits"]]
        while work:
            bit = work.pop()
            driver = self.driver.get(bit) if isinstance(bit, int) else None
            if driver and driver[0] != "" and driver[0] not in cells:
                cells.add(driver[0])
                work.extend(bit for _, _, bit in self.inputs(driver[0]))
        return cells

    def inputs(self, name):
        cell = self.cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for index, bit in enumerate(bits):
                    yield port, index, bit

    def outputs(self, name):
        cell = self.cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for index, bit in enumerate(bits):
                    yield port, index, bit

    def net(self, name):
        if name in self.ports:
            return self.ports[name]["bits"]
        if name in self.module["netnames"]:
            return self.module["netnames"][name]["bits"]
        fail(f"no net {name} in the original")

    def names_of(self, bit):
        return sorted(name for name, net in self.module["netnames"].items() if bit in net["bits"])[:3]


def same_kind(first, second):
    return first["type"] == second["type"] and first["parameters"] == second["parameters"]


def same_constant(original, mutant):
    # Sign-off writes an undefined cell input as zero
    return original == mutant or (original == "x" and mutant == "0")


# ==============================================================================
# Mutant gates
# ==============================================================================

class Mutant(Netlist):
    def __init__(self, module, source):
        super().__init__(module)
        select = [name for name, cell in self.cells.items() if cell["type"] == "signoff_select"]
        if len(select) != 1:
            fail("the mutant has no single signoff_select instance")
        self.select = select[0]
        self.switches = self.cells[self.select]["connections"]["on"]
        self.switch_bits = set(self.switches)

        # Gates are told by their lines in the mutated netlist, each of which
        # reads a bit of the switch vector
        text = open(source).read()
        wire = re.search(r"signoff_select\s+\\?signoff_select\s*\(\s*\.on\(\s*(\S+?)\s*\)", text)
        if not wire:
            fail(f"no signoff_select instance in {source}")
        lines = {number for number, line in enumerate(text.splitlines(), 1)
                 if line.lstrip().startswith("assign ") and f"{wire.group(1)}[" in line}
        if len(lines) != len(self.switches):
            fail(f"{len(lines)} gate lines for {len(self.switches)} mutants in {source}")
        self.gates = set()
        for name, cell in self.cells.items():
            place = re.match(r"[^:|]*:(\d+)\.", cell["attributes"].get("src", ""))
            if place and int(place.group(1)) in lines:
                self.gates.add(name)

    # A bit seen through the gates with every switch off. Gives the bit, or a
    # constant, and the gates passed.
    def resolve(self, bit):
        if not isinstance(bit, int):
            return bit, []
        if bit in self.switch_bits:
            return "0", []
        driver = self.driver.get(bit)
        if not driver or driver[0] not in self.gates:
            return bit, []
        name = driver[0]
        cell = self.cells[name]
        if len(cell["connections"]["Y"]) != 1:
            fail(f"gate {name} is wider than one bit")
        kind = cell["type"]
        first, passed = self.resolve(cell["connections"]["A"][0])
        if kind == "$not":
            if first not in ("0", "1"):
                fail(f"gate {name} inverts a signal")
            return "1" if first == "0" else "0", passed + [name]
        second, more = self.resolve(cell["connections"]["B"][0])
        neutral = {"$or": "0", "$xor": "0", "$and": "1"}.get(kind)
        if neutral is None:
            fail(f"gate {name} is a {kind}")
        if second == neutral:
            return first, passed + more + [name]
        if first == neutral:
            return second, passed + more + [name]
        fail(f"gate {name} has no switch input")


# ==============================================================================
# Region of the original
# ==============================================================================

def region_of(original, inputs, outputs):
    cut = {bit for name in inputs for bit in original.net(name) if isinstance(bit, int)}
    cells, work = set(), [bit for name in outputs for bit in original.net(name)]
    while work:
        bit = work.pop()
        if not isinstance(bit, int) or bit in cut:
            continue
        driver = original.driver.get(bit)
        if driver is None:
            fail(f"undriven net {original.names_of(bit)} inside the region")
        if driver[0] == "" or driver[0] in cells:
            continue
        cells.add(driver[0])
        work.extend(bit for _, _, bit in original.inputs(driver[0]))

    # Every net that leaves the region must be compared
    compared = {bit for name in outputs for bit in original.net(name) if isinstance(bit, int)}
    live = original.live()
    leaving = set()
    for name in cells:
        for _, _, bit in original.outputs(name):
            if bit in cut:
                fail(f"cut input {original.names_of(bit)} is driven inside the region")
            for reader, _, _ in original.readers.get(bit, []):
                if (reader == "" or (reader in live and reader not in cells)) and bit not in compared:
                    leaving.add(tuple(original.names_of(bit)))
    if leaving:
        fail("nets leave the region without a compare: " + ", ".join(" ".join(names) for names in sorted(leaving)))
    return cells, cut


# ==============================================================================
# Same region in the mutant
# ==============================================================================

def match(original, mutant, region, cut):
    pairs, taken, work, waiting, cut_seen = {}, set(), [], {}, {}
    arbitrary = 0

    def pair(first, second):
        if first in pairs:
            if pairs[first] != second:
                fail(f"{first} meets two cells of the mutant, {pairs[first]} and {second}")
            return
        if second in taken or not same_kind(original.cells[first], mutant.cells[second]):
            fail(f"{first} does not match {second}")
        pairs[first] = second
        taken.add(second)
        work.append(first)

    # Whether a bit read in the mutant is the one read in the original, or
    # None while that is not known yet
    def agrees(bit, seen):
        if not isinstance(bit, int):
            return isinstance(seen, str) and same_constant(bit, seen)
        if bit in cut:
            return cut_seen[bit] == seen if bit in cut_seen else None
        driver = original.driver[bit]
        if driver[0] == "":
            return isinstance(seen, int) and mutant.driver.get(seen) == driver
        if driver[0] not in pairs:
            return None
        return isinstance(seen, int) and mutant.driver.get(seen) == (pairs[driver[0]], driver[1], driver[2])

    def checks(reader, name):
        return [agrees(bit, mutant.resolve(mutant.cells[name]["connections"][port][index])[0])
                for port, index, bit in original.inputs(reader)]

    # Readers in the mutant of a bit, also through a gate that is switched off
    forward = collections.defaultdict(list)
    for gate in mutant.gates:
        output = mutant.cells[gate]["connections"]["Y"][0]
        seen, _ = mutant.resolve(output)
        if isinstance(seen, int):
            forward[seen].extend(mutant.readers.get(output, []))

    # Anchors are the ports and the named instances
    for name, port in original.ports.items():
        if port["direction"] != "output":
            continue
        for bit, other in zip(port["bits"], mutant.ports[name]["bits"]):
            driver = original.driver.get(bit) if isinstance(bit, int) else None
            if driver and driver[0] in region:
                seen, _ = mutant.resolve(other)
                found = mutant.driver.get(seen)
                if not found or (found[1], found[2]) != (driver[1], driver[2]):
                    fail(f"output {name} has another driver in the mutant")
                pair(driver[0], found[0])
    for name in region:
        if not name.startswith("$") and name in mutant.cells:
            pair(name, name)

    while work or waiting:
        while work:
            first = work.pop()
            second = mutant.cells[pairs[first]]

            # Drivers follow from the inputs
            for port, index, bit in original.inputs(first):
                if not isinstance(bit, int):
                    continue
                seen, _ = mutant.resolve(second["connections"][port][index])
                if bit in cut:
                    if cut_seen.setdefault(bit, seen) != seen:
                        fail(f"cut input {original.names_of(bit)} is read from two nets in the mutant")
                    continue
                driver = original.driver[bit]
                if driver[0] not in region:
                    continue
                found = mutant.driver.get(seen) if isinstance(seen, int) else None
                if not found or (found[1], found[2]) != (driver[1], driver[2]):
                    fail(f"input {port} of {first} has another driver in the mutant")
                pair(driver[0], found[0])

            # Readers are only candidates
            for port, index, bit in original.outputs(first):
                if not isinstance(bit, int):
                    continue
                other = second["connections"][port][index]
                readers = mutant.readers.get(other, []) + forward.get(other, [])
                for reader, reader_port, reader_index in original.readers.get(bit, []):
                    if reader not in region or reader in pairs:
                        continue
                    options = {name for name, at, place in readers
                               if (at, place) == (reader_port, reader_index) and name in mutant.cells
                               and same_kind(original.cells[reader], mutant.cells[name])}
                    waiting[reader] = waiting[reader] & options if reader in waiting else options

        # A candidate is taken when it is the only one left that can fit, and
        # among identical cells the first is taken
        settled = False
        for reader in sorted(waiting):
            if reader in pairs:
                del waiting[reader]
                continue
            fitting = sorted(name for name in waiting[reader] - taken if False not in checks(reader, name))
            if not fitting:
                fail(f"no cell of the mutant fits {reader}")
            if len(fitting) == 1:
                del waiting[reader]
                pair(reader, fitting[0])
                settled = True
                break
        if settled or not waiting:
            continue
        for reader in sorted(waiting):
            fitting = sorted(name for name in waiting[reader] - taken if all(checks(reader, name)))
            if fitting:
                del waiting[reader]
                arbitrary += len(fitting) > 1
                pair(reader, fitting[0])
                break
        else:
            fail(f"{len(waiting)} cells of the region stay open, such as {sorted(waiting)[:3]}")

    missing = sorted(region - set(pairs))
    if missing:
        fail(f"{len(missing)} cells of the region not found in the mutant, such as {missing[:5]}")
    return pairs, arbitrary


# ==============================================================================
# Checks of the matched region
# ==============================================================================

def check(original, mutant, cut, pairs, outputs, number):
    # Cell for cell, the same connections with every switch off
    inside, cut_map = set(pairs.values()), {}
    for first, second in pairs.items():
        for port, index, bit in original.inputs(first):
            seen, passed = mutant.resolve(mutant.cells[second]["connections"][port][index])
            inside.update(passed)
            if isinstance(bit, int) and bit in cut:
                if not isinstance(seen, int) or cut_map.setdefault(bit, seen) != seen:
                    fail(f"cut input {original.names_of(bit)} is read from two nets in the mutant")
            elif agrees_fully(original, mutant, pairs, bit, seen) is not True:
                fail(f"input {port}[{index}] of {first} differs in the mutant")
    if inside & mutant.gates:
        inside.add(mutant.select)
    if len(set(cut_map.values())) != len(cut_map):
        fail("two cut inputs meet in one net of the mutant")

    # Nets that leave the mutant's region, seen from the outside
    leaving, live = set(), mutant.live()
    for name in mutant.cells:
        if name in inside or name not in live:
            continue
        for _, _, bit in mutant.inputs(name):
            if isinstance(bit, int) and mutant.driver.get(bit, ("",))[0] in inside and bit not in mutant.switch_bits:
                leaving.add(bit)
    for name, port in mutant.ports.items():
        if port["direction"] == "output":
            leaving.update(bit for bit in port["bits"] if isinstance(bit, int) and mutant.driver.get(bit, ("",))[0] in inside)

    # Compared nets of the original and the nets they are in the mutant
    out_map = {}
    for name in outputs:
        for bit in original.net(name):
            if not isinstance(bit, int) or bit in out_map:
                continue
            driver = original.driver[bit]
            if driver[0] == "":
                out_map[bit] = mutant.ports[driver[1]]["bits"][driver[2]]
                continue
            raw = mutant.cells[pairs[driver[0]]]["connections"][driver[1]][driver[2]]
            gated = [other for other in leaving if other != raw and mutant.resolve(other)[0] == raw]
            if len(gated) > 1 or (gated and raw in leaving):
                fail(f"compared net {name} leaves the mutant twice")
            out_map[bit] = gated[0] if gated else raw
            for other in gated:
                inside.update(mutant.resolve(other)[1])
    for name in outputs:
        if name in original.ports:
            for bit, other in zip(original.ports[name]["bits"], mutant.ports[name]["bits"]):
                if isinstance(bit, int) and out_map[bit] != other:
                    fail(f"output {name} of the mutant is not driven from its region")
    stray = leaving - set(out_map.values())
    if stray:
        fail(f"{len(stray)} nets leave the mutant's region without a compare")

    # Every net that enters the mutant's region is a cut input
    for name in inside:
        for _, _, bit in mutant.inputs(name):
            if isinstance(bit, int):
                driver = mutant.driver.get(bit)
                if driver and driver[0] != "" and driver[0] not in inside and bit not in cut_map.values():
                    fail(f"net {bit} enters the mutant's region from {driver[0]}")

    # The chosen mutant must lie inside
    chosen = mutant.switches[number]
    if not any(reader in inside for reader, _, _ in mutant.readers.get(chosen, [])):
        fail(f"mutant {number} is outside the region")
    return inside, cut_map, out_map


def agrees_fully(original, mutant, pairs, bit, seen):
    if not isinstance(bit, int):
        return isinstance(seen, str) and same_constant(bit, seen)
    driver = original.driver[bit]
    if driver[0] == "":
        return isinstance(seen, int) and mutant.driver.get(seen) == driver
    return isinstance(seen, int) and mutant.driver.get(seen) == (pairs[driver[0]], driver[1], driver[2])


# ==============================================================================
# Region modules
# ==============================================================================

def cut_module(netlist, cells, port_bits, names):
    used = set()
    for name in cells:
        for bits in netlist.cells[name]["connections"].values():
            used.update(bit for bit in bits if isinstance(bit, int))
    ports = {name: {"direction": direction, "bits": bits} for name, (direction, bits) in port_bits.items()}
    netnames = {}
    for name, net in netlist.module["netnames"].items():
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if names and bits and name not in ports and set(bits) <= used:
            netnames[name] = {"hide_name": net["hide_name"], "bits": net["bits"], "attributes": {}}
    return {"attributes": {}, "ports": ports, "cells": {name: netlist.cells[name] for name in sorted(cells)},
            "netnames": netnames}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source")
    parser.add_argument("number", type=int)
    parser.add_argument("inputs")
    parser.add_argument("outputs")
    parser.add_argument("result")
    options = parser.parse_args()

    modules = json.load(open(options.design))["modules"]
    original = Netlist(modules["original"])
    mutant = Mutant(modules["mutant"], options.source)
    inputs, outputs = options.inputs.split(), options.outputs.split()
    for name in inputs:
        if name in original.ports:
            fail(f"{name} is a port of the top, not a cut input")

    region, cut = region_of(original, inputs, outputs)
    pairs, arbitrary = match(original, mutant, region, cut)
    inside, cut_map, out_map = check(original, mutant, cut, pairs, outputs, options.number)

    # Ports of the top that the region reads keep their names
    read = set()
    for name in region:
        read.update(bit for _, _, bit in original.inputs(name) if isinstance(bit, int))
    top_inputs = [name for name, port in original.ports.items()
                  if port["direction"] == "input" and read & set(port["bits"])]

    spare = iter(range(1 + max(mutant.driver), 1 << 40))
    first_ports, second_ports = {}, {}
    for name in top_inputs:
        first_ports[name] = ("input", original.ports[name]["bits"])
        second_ports[name] = ("input", mutant.ports[name]["bits"])
    for name in inputs:
        bits = original.net(name)
        first_ports[name] = ("input", bits)
        second_ports[name] = ("input", [cut_map[bit] if bit in cut_map else next(spare) for bit in bits])
    seen = set()
    for name in outputs:
        bits = original.net(name)
        if set(bits) <= seen:
            continue
        seen.update(bits)
        first_ports[name] = ("output", bits)
        second_ports[name] = ("output", [out_map.get(bit, bit) for bit in bits])

    result = {"modules": {
        "original": cut_module(original, region, first_ports, True),
        "mutant": cut_module(mutant, inside, second_ports, False),
        "signoff_select": modules["signoff_select"],
    }}
    json.dump(result, open(options.result, "w"))

    flops = sum(1 for name in region if "dff" in original.cells[name]["type"])
    gates = len(inside & mutant.gates)
    print(f"region of {len(region)} cells ({flops} flip-flop cells), "
          f"{len(inside) - len(region)} more in the mutant ({gates} mutant gates)")
    print(f"region inputs {' '.join(top_inputs)} and cut inputs {' '.join(inputs)}")
    print(f"cells matched to the mutant {len(pairs)}, {arbitrary} among identical cells")


if __name__ == "__main__":
    main()
