"""Pair the flops of the two trellis copies in the flattened miter."""

import json
import re
import sys

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
    "$sdffce", "$dffsr", "$dffsre", "$ff", "$anyinit",
}


def main():
    source, target, top, tainted_pattern = sys.argv[1:5]
    design = json.load(open(source))
    module = design["modules"][top]
    netnames = module["netnames"]
    cells = module["cells"]
    tainted = re.compile(tainted_pattern)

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
        is_tainted = any(tainted.search(alias[len("original."):]) for alias, _ in original)
        pairs.append((bit, other, is_tainted, name))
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

    tainted_names = sorted({name for _, _, is_tainted, name in pairs if is_tainted})
    equal_pairs = [(a, b) for a, b, is_tainted, _ in pairs if not is_tainted]
    if not tainted_names:
        print("pair: the tainted pattern matches no flop")
        sys.exit(1)

    # Read the original's bit wherever the mutant reads a bit held equal. The
    # mutant flop itself stays and is compared with the original's in every
    # cycle, so the equality is still proved, but both copies then share their
    # logic and the induction compares only the logic behind the decisions.
    substitute = dict(equal_pairs)
    for cell in cells.values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                cell["connections"][port] = [substitute.get(bit, bit) for bit in bits]

    # Add the shared start state and the equality invariant
    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))
    init_bit, start_equal_bit, held_equal_bit = next_bit, next_bit + 1, next_bit + 2

    def width(value):
        return format(value, "032b")

    cells["trellis_pair_initstate"] = {
        "hide_name": 0, "type": "$initstate", "parameters": {}, "attributes": {},
        "port_directions": {"Y": "output"}, "connections": {"Y": [init_bit]},
    }
    for cell_name, selected, output in (
        ("trellis_pair_start_equal", pairs, start_equal_bit),
        ("trellis_pair_held_equal", equal_pairs, held_equal_bit),
    ):
        cells[cell_name] = {
            "hide_name": 0, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": width(0), "B_SIGNED": width(0), "A_WIDTH": width(len(selected)),
                           "B_WIDTH": width(len(selected)), "Y_WIDTH": width(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a for a, *_ in selected], "B": [b for _, b, *_ in selected], "Y": [output]},
        }
    cells["trellis_pair_start_assume"] = {
        "hide_name": 0, "type": "$assume", "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [start_equal_bit], "EN": [init_bit]},
    }
    cells["trellis_pair_held_assert"] = {
        "hide_name": 0, "type": "$assert", "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [held_equal_bit], "EN": ["1"]},
    }
    netnames["trellis_pair_start_equal_net"] = {"hide_name": 0, "bits": [start_equal_bit], "attributes": {}}
    netnames["trellis_pair_held_equal_net"] = {"hide_name": 0, "bits": [held_equal_bit], "attributes": {}}

    json.dump(design, open(target, "w"))
    print(f"pair: {len(pairs)} flop bit pairs, {len(equal_pairs)} held equal, "
          f"{len(pairs) - len(equal_pairs)} free in the decision registers:")
    for name in tainted_names:
        print(f"pair:   {name}")


if __name__ == "__main__":
    main()
