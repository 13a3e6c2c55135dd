# -----------------------------------------------------------------------------
# plant_gate.py : one swapped gate in a copy of a netlist
# -----------------------------------------------------------------------------

import collections
import re
import sys

# Gates swapped for one with the same pins and another function
SWAPS = {"and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2"}
SWAP_CELL = re.compile(r"sg13g2_(and2|or2|nand2|nor2)_(\d+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "p2c"}
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\S+)(\s*\()(.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: plant_gate.py NETLIST OUTPUT_PORT PLANTED_NETLIST")
    netlist, port, planted = sys.argv[1:]
    text = open(netlist).read()

    # Instances, the driver of each net and the pad of the port
    cells = {}
    driver = {}
    pad = None
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(4)
        pins = dict(CONNECTION.findall(match.group(6)))
        cells[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
        if cell.startswith("sg13g2_IOPadOut") and pins.get("pad") == port:
            pad = name
    if pad is None:
        sys.exit(f"plant_gate: no output pad drives {port}")

    # The swappable gate nearest the pad, back through buffers and the data
    # input of each flip-flop, outside the spare groups
    queue = collections.deque([(cells[pad][1]["c2p"], 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        name = driver.get(net)
        if name is None or name in seen or depth > 12:
            continue
        seen.add(name)
        cell, pins, match = cells[name]
        swap = SWAP_CELL.match(cell)
        if swap and not name.startswith("spare_"):
            break
        inputs = [pins["D"]] if "D" in pins else [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        queue.extend((net, depth + 1) for net in inputs)
    else:
        sys.exit(f"plant_gate: no two-input gate of {sorted(SWAPS)} lies behind {port}")

    # Write the copy with that one cell changed
    new_cell = f"sg13g2_{SWAPS[swap.group(1)]}_{swap.group(2)}"
    start = match.start(2)
    text = text[:start] + new_cell + text[match.end(2):]
    with open(planted, "w") as out:
        out.write(text)
    print(f"planted {name}: {cell} turned into {new_cell}, in the fan-in of {port}")


if __name__ == "__main__":
    main()
