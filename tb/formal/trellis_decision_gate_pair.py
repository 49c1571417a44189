"""Pair the flops of the two trellis copies in the flattened miter."""

import json
import re
import sys

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
    "$sdffce", "$dffsr", "$dffsre", "$ff", "$anyinit",
}


def main():
    source, target, top = sys.argv[1:4]
    design = json.load(open(source))
    module = design["modules"][top]
    netnames = module["netnames"]
    cells = module["cells"]

    # Read the groups of free bits and the bit that holds each group equal
    groups = []
    for argument in sys.argv[4:]:
        pattern, condition = argument.rsplit("=", 1)
        name, index = re.fullmatch(r"(.+)\[(\d+)\]", condition).groups()
        net = netnames.get("original." + name)
        if net is None or int(index) >= len(net["bits"]):
            print(f"pair: no condition bit original.{condition}")
            sys.exit(1)
        groups.append((re.compile(pattern), net["bits"][int(index)], condition))

    # Name every flop output bit
    flop_bit = {}
    for cell_name, cell in cells.items():
        if cell["type"] in FLOP_TYPES:
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    flop_bit[bit] = cell_name

    bit_names = {}
    for name, net in netnames.items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if bit in flop_bit:
                bit_names.setdefault(bit, []).append((name, index))

    # Fail on a flop clock other than clk
    clock = netnames["clk"]["bits"]
    gated = [name for name, cell in cells.items()
             if cell["type"] in FLOP_TYPES and "CLK" in cell["connections"] and cell["connections"]["CLK"] != clock]
    if gated:
        print(f"pair: {len(gated)} flops keep a gated clock, the first {gated[0]}")
        sys.exit(1)

    # Pair each original bit with the mutant bit of the same name
    pairs = []
    unpaired = []
    paired_mutant = set()
    for bit in sorted(flop_bit):
        names = bit_names.get(bit, [])
        original = [(name, index) for name, index in names if name.startswith("original.")]
        if not original:
            if not names:
                unpaired.append((flop_bit[bit], names))
            continue
        match = None
        for name, index in original:
            counterpart = netnames.get("mutant." + name[len("original."):])
            if counterpart and counterpart["bits"][index] in flop_bit:
                match = (name, index, counterpart["bits"][index])
                break
        if match is None:
            unpaired.append((flop_bit[bit], original))
            continue
        name, index, other = match
        matched = {group for group, (pattern, _, _) in enumerate(groups)
                   if any(pattern.search(alias[len("original."):]) for alias, _ in original)}
        if len(matched) > 1:
            print(f"pair: {name}[{index}] falls in more than one free group")
            sys.exit(1)
        pairs.append((bit, other, matched.pop() if matched else None, name))
        paired_mutant.add(other)

    for bit in flop_bit:
        names = bit_names.get(bit, [])
        if any(name.startswith("mutant.") for name, _ in names) and bit not in paired_mutant:
            unpaired.append((flop_bit[bit], names))

    # Fail on any flop bit outside a pair
    if unpaired:
        for cell_name, names in unpaired[:20]:
            print(f"pair: unpaired flop bit in {cell_name}: {names[:2]}")
        print(f"pair: {len(unpaired)} flop bits without a partner")
        sys.exit(1)

    equal_pairs = [(a, b) for a, b, group, _ in pairs if group is None]
    for group, (pattern, _, condition) in enumerate(groups):
        names = sorted({name for _, _, member, name in pairs if member == group})
        if not names:
            print(f"pair: the free group {pattern.pattern} matches no flop")
            sys.exit(1)
        free = sum(1 for *_, member, _ in pairs if member == group)
        print(f"pair: {free} free bits equal while original.{condition} is high:")
        for name in names:
            print(f"pair:   {name}")

    def width(value):
        return format(value, "032b")

    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

    # Let both copies read the mutant's bit of each pair held equal, so that
    # they share that logic. The cells of the miter are left alone, so every
    # assertion still compares the flops of both copies.
    def in_miter(cell_name, cell):
        return cell_name.startswith("trellis_pair_") or "trellis_decision_gate.sv" in cell["attributes"].get("src", "")

    substitute = dict(equal_pairs)
    for cell_name, cell in cells.items():
        if in_miter(cell_name, cell):
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                cell["connections"][port] = [substitute.get(bit, bit) for bit in bits]

    # Find the logic of the mutant that reads each free group, up to the flops
    free_group = {b: group for _, b, group, _ in pairs if group is not None}
    original_of = {b: a for a, b, group, _ in pairs if group is not None}

    readers = {}
    for cell_name, cell in cells.items():
        if in_miter(cell_name, cell) or cell["type"] in FLOP_TYPES:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    readers.setdefault(bit, set()).add(cell_name)

    bit_group = dict(free_group)
    cone = {}
    pending = list(free_group)
    while pending:
        bit = pending.pop()
        for cell_name in readers.get(bit, ()):
            if cone.get(cell_name, bit_group[bit]) != bit_group[bit]:
                print(f"pair: {cell_name} reads more than one free group")
                sys.exit(1)
            if cell_name in cone:
                continue
            cone[cell_name] = bit_group[bit]
            cell = cells[cell_name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    for output in bits:
                        if isinstance(output, int):
                            bit_group[output] = bit_group[bit]
                            pending.append(output)

    # Copy that logic with the original's free bits as inputs. The copy
    # matches the original's logic cell for cell, so opt_merge folds it in.
    cofactor = dict(original_of)
    for cell_name in cone:
        for port, bits in cells[cell_name]["connections"].items():
            if cells[cell_name]["port_directions"][port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        cofactor[bit] = next_bit
                        next_bit += 1
    for cell_name in list(cone):
        cell = json.loads(json.dumps(cells[cell_name]))
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [cofactor.get(bit, bit) for bit in bits]
        cells["trellis_pair_cofactor." + cell_name] = cell

    # Feed the flops of the mutant with condition ? copy : own logic. This is
    # the Shannon expansion of the logic behind a mux that gives the mutant
    # the original's free bits while the group's condition is high. It is
    # sound because the miter asserts that the free bits are equal under that
    # condition, on the mutant's own flops, and the same induction proves it.
    muxed = {}
    for cell_name, cell in cells.items():
        if cell_name in cone or in_miter(cell_name, cell):
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if bit in bit_group and bit not in muxed:
                        muxed[bit] = next_bit
                        next_bit += 1
                cell["connections"][port] = [muxed.get(bit, bit) for bit in bits]
    for group, (_, select, condition) in enumerate(groups):
        members = [bit for bit in muxed if bit_group[bit] == group]
        if not members:
            continue
        cells[f"trellis_pair_free_mux_{group}"] = {
            "hide_name": 0, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": width(len(members))},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": members, "B": [cofactor[bit] for bit in members], "S": [select],
                            "Y": [muxed[bit] for bit in members]},
        }
        print(f"pair: {len(members)} reads of the free bits go through the mux on original.{condition}, "
              f"{sum(1 for member in cone.values() if member == group)} cells copied")

    def add_equal(cell_name, selected, output):
        cells[cell_name] = {
            "hide_name": 0, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": width(0), "B_SIGNED": width(0), "A_WIDTH": width(len(selected)),
                           "B_WIDTH": width(len(selected)), "Y_WIDTH": width(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a for a, _ in selected], "B": [b for _, b in selected], "Y": [output]},
        }
        netnames[cell_name + "_net"] = {"hide_name": 0, "bits": [output], "attributes": {}}

    def add_check(cell_name, kind, value, enable):
        cells[cell_name] = {
            "hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [value], "EN": [enable]},
        }

    # Share the start state
    init_bit, start_equal_bit = next_bit, next_bit + 1
    next_bit += 2
    cells["trellis_pair_initstate"] = {
        "hide_name": 0, "type": "$initstate", "parameters": {}, "attributes": {},
        "port_directions": {"Y": "output"}, "connections": {"Y": [init_bit]},
    }
    add_equal("trellis_pair_start_equal", [(a, b) for a, b, *_ in pairs], start_equal_bit)
    add_check("trellis_pair_start_assume", "$assume", start_equal_bit, init_bit)

    # Assert the held pairs equal, one register at a time. A single
    # comparison of all 3,500 bits left both z3 and Yices undecided on the
    # induction step, while the same equalities split by register are
    # settled in seconds.
    registers = {}
    for a, b, group, name in pairs:
        if group is None:
            registers.setdefault(name, []).append((a, b))
    for index, (name, selected) in enumerate(sorted(registers.items())):
        add_equal(f"trellis_pair_held_equal_{index}", selected, next_bit)
        add_check(f"trellis_pair_held_assert_{index}", "$assert", next_bit, "1")
        next_bit += 1

    json.dump(design, open(target, "w"))
    print(f"pair: {len(pairs)} flop bit pairs, {len(equal_pairs)} held equal in {len(registers)} registers, "
          f"{len(pairs) - len(equal_pairs)} free")


if __name__ == "__main__":
    main()
