# -----------------------------------------------------------------------------
# plant.py : broken inputs for the failing tests of the pattern checks
# -----------------------------------------------------------------------------

# python3 scripts/atpg/plant.py swap-scan FINAL.def CHAINS.tsv OUT.def
# python3 scripts/atpg/plant.py turn-unload PATTERNS OUT
# python3 scripts/atpg/plant.py quiet-run PREDICTIONS OUT
# python3 scripts/atpg/plant.py harmless SAMPLE CHAINS PIN VALUE OUT

import re
import sys


def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def swap_scan(def_path, chains_path, out_path):
    """Chain 0's flip-flops at positions 1 and 2 trade places in the NETS
    section: position 0 then feeds the second, the second the first, and
    the first position 3, so that the DEF holds a whole chain in another
    order than the netlist."""
    flops = {}
    with open(chains_path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "0" and fields[1] in ("1", "2", "3"):
                flops[int(fields[1])] = f"( {def_name(fields[2])} {fields[5]} )"
    if len(flops) != 3:
        sys.exit("chain 0 has no positions 1 to 3")
    # the entry on each net and what takes its place
    rotation = {flops[1]: flops[2], flops[2]: flops[3], flops[3]: flops[1]}
    found = {entry: 0 for entry in rotation}
    section = False
    lines = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
            if section:
                hits = [entry for entry in rotation if entry in line]
                if len(hits) > 1:
                    sys.exit("two of the scan inputs share a net line")
                for entry in hits:
                    found[entry] += 1
                    line = line.replace(entry, rotation[entry])
            lines.append(line)
    if sorted(found.values()) != [1, 1, 1]:
        sys.exit(f"the scan inputs were found {sorted(found.values())} times in the NETS section")
    with open(out_path, "w") as handle:
        handle.writelines(lines)
    print(f"chain 0 runs through {flops[2]} before {flops[1]} in {out_path}")


def turn_unload(path, out_path):
    """The first known bit of pattern 0's unload of chain 0 turned."""
    done = False
    inside = False
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("PATTERN "):
                inside = line.split()[1] == "0"
            if inside and not done and line.startswith("UNLOAD 0 "):
                prefix, text = line[:9], line[9:]
                match = re.search(r"[01]", text)
                if match:
                    position = match.start()
                    turned = "1" if text[position] == "0" else "0"
                    line = prefix + text[:position] + turned + text[position + 1:]
                    done = True
                    print(f"turned pattern 0, chain 0, position {position} to {turned}")
            lines.append(line)
    if not done:
        sys.exit("pattern 0 has no known unload bit in chain 0")
    with open(out_path, "w") as handle:
        handle.writelines(lines)


def turn_reset(path, out_path):
    """The first known bit of chain 0's reset unload turned."""
    lines = open(path).readlines()
    for number, line in enumerate(lines):
        if line.startswith("RESET_UNLOAD 0 "):
            prefix, text = line[:15], line[15:]
            match = re.search(r"[01]", text)
            if not match:
                sys.exit("the reset unload of chain 0 has no known bit")
            position = match.start()
            turned = "1" if text[position] == "0" else "0"
            lines[number] = prefix + text[:position] + turned + text[position + 1:]
            print(f"turned the reset unload of chain 0 at position {position} to {turned}")
            break
    else:
        sys.exit("the pattern file has no reset unload of chain 0")
    with open(out_path, "w") as handle:
        handle.writelines(lines)


def quiet_run(path, out_path):
    """The first run with differences left with none."""
    done = False
    lines = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not done and fields[0] == "run" and int(fields[3]) > 0:
                line = f"run {fields[1]} {fields[2]} 0\n"
                done = True
                print(f"took the differences of fault {fields[1]} with pattern {fields[2]} away")
            lines.append(line)
    if not done:
        sys.exit("no run has differences")
    with open(out_path, "w") as handle:
        handle.writelines(lines)


def harmless(sample_path, chains_path, pin, value, out_path):
    """The sample's first fault replaced by a pin of the first flip-flop of
    chain 0 held at a value that it has in the test mode anyway."""
    with open(chains_path) as handle:
        handle.readline()
        instance = handle.readline().split("\t")[2]
    lines = open(sample_path).readlines()
    for number, line in enumerate(lines):
        if line.startswith("fault 0 "):
            lines[number] = f"fault 0 DC pin {instance} {pin} {value} - -1\n"
            break
    else:
        sys.exit("the sample has no fault 0")
    with open(out_path, "w") as handle:
        handle.writelines(lines)
    print(f"fault 0 is now {instance}/{pin} sa{value}")


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "swap-scan" and len(sys.argv) == 5:
        swap_scan(*sys.argv[2:])
    elif command == "turn-unload" and len(sys.argv) == 4:
        turn_unload(*sys.argv[2:])
    elif command == "turn-reset" and len(sys.argv) == 4:
        turn_reset(*sys.argv[2:])
    elif command == "quiet-run" and len(sys.argv) == 4:
        quiet_run(*sys.argv[2:])
    elif command == "harmless" and len(sys.argv) == 7:
        harmless(*sys.argv[2:])
    else:
        sys.exit("usage: plant.py swap-scan DEF CHAINS OUT | turn-unload PATTERNS OUT | turn-reset PATTERNS OUT"
                 " | quiet-run PREDICTIONS OUT | harmless SAMPLE CHAINS PIN VALUE OUT")
