#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice_wiring.py : routed split nets into the patched DEF
# -----------------------------------------------------------------------------
"""usage: splice_wiring.py [--dropped NETS] PATCHED.def ROUTED.def SPLIT_NETS START.def OUT.def
       splice_wiring.py --same SPLICED.def WRITTEN.def
       splice_wiring.py --held START.def FINAL.def SPLIT_NETS

Takes the wiring of the split nets from the scratch session's DEF and puts
it into the patched DEF, whose other nets must keep the wiring of the start
DEF entry for entry. Nets named in the --dropped file lost every load and
stay in the patched DEF without wiring. With --same, the nets of the
database written after the splice must equal those of the spliced DEF. With
--held, every net of the final DEF but the split nets must equal that of the
start DEF.
"""

import re
import sys


def fail(text):
    print(f"splice-wiring: FAIL, {text}")
    sys.exit(1)


def sections(path):
    """The DEF's lines, with the NETS entries by name and the VIAS names."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif line.startswith("END NETS"):
            end = index
    if start is None or end is None:
        fail(f"{path} has no NETS section")

    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not match:
                fail(f"unparsed line in the NETS section of {path}: {line[:80]}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            name, text = current
            if name in entries:
                fail(f"net {name} twice in {path}")
            entries[name] = "\n".join(text)
            order.append(name)
            current = None
    if current is not None:
        fail(f"the last net of {path} does not end")
    declared = int(lines[start].split()[1])
    if declared != len(order):
        fail(f"{path} declares {declared} nets and holds {len(order)}")

    vias = set()
    inside = False
    for line in lines:
        if re.match(r"^VIAS \d+ ;", line):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                vias.add(match.group(1))
    return lines, start, end, entries, order, vias


def pins(entry):
    """The connection part of a net, before its wiring."""
    words = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[0].split()
    return [word for word in words if word != ";"]


def same(spliced_path, written_path):
    _, _, _, spliced, order, _ = sections(spliced_path)
    _, _, _, written, written_order, _ = sections(written_path)
    if order != written_order:
        fail(f"{written_path} holds other nets than {spliced_path}")
    differ = [name for name in order if spliced[name] != written[name]]
    if differ:
        fail(f"{len(differ)} nets of the database differ from the spliced DEF, first {differ[0]}")
    print(f"splice-wiring: the database's {len(order)} nets equal the spliced DEF")


def check_held(start_path, final_path, split_path):
    with open(split_path) as handle:
        split = set(handle.read().split())
    _, _, _, start, start_order, _ = sections(start_path)
    _, _, _, final, order, _ = sections(final_path)
    missing = [name for name in start_order if name not in final]
    if missing:
        fail(f"{len(missing)} nets of {start_path} are missing from {final_path}, first {missing[0]}")
    extra = [name for name in order if name not in start and name not in split]
    if extra:
        fail(f"{len(extra)} new nets are not split nets, first {extra[0]}")
    changed = [name for name in order if name not in split and final[name] != start[name]]
    if changed:
        fail(f"{len(changed)} nets other than the split nets differ from {start_path}, first {changed[0]}")
    rerouted = [name for name in order if name in split and final[name] != start.get(name)]
    print(f"splice-wiring: {len(rerouted)} split nets differ from the start, the other {len(order) - len(rerouted)} nets"
          f" of the final DEF equal it")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--held":
        check_held(sys.argv[2], sys.argv[3], sys.argv[4])
        return
    if len(sys.argv) == 4 and sys.argv[1] == "--same":
        same(sys.argv[2], sys.argv[3])
        return
    arguments = sys.argv[1:]
    dropped = []
    if len(arguments) == 7 and arguments[0] == "--dropped":
        with open(arguments[1]) as handle:
            dropped = [name for name in handle.read().split() if name]
        arguments = arguments[2:]
    if len(arguments) != 5:
        print(__doc__)
        sys.exit(2)
    patched_path, routed_path, split_path, start_path, out_path = arguments
    with open(split_path) as handle:
        split = [name for name in handle.read().split() if name]
    if not split:
        fail(f"{split_path} names no net")

    lines, start, end, patched, order, vias = sections(patched_path)
    _, _, _, routed, _, routed_vias = sections(routed_path)
    _, _, _, original, _, _ = sections(start_path)

    # Vias of the scratch session that the patched DEF does not define
    extra = routed_vias - vias
    if extra:
        fail(f"the routed DEF defines vias the patched DEF lacks: {', '.join(sorted(extra))}")

    # The split nets, with the same pins and new wiring
    for name in split:
        if name not in patched or name not in routed:
            fail(f"split net {name} is missing from {'the patched' if name not in patched else 'the routed'} DEF")
        if pins(patched[name]) != pins(routed[name]):
            fail(f"split net {name} has other pins in the routed DEF")
        if "+ ROUTED" in patched[name]:
            fail(f"split net {name} is already routed in the patched DEF")
        if "+ ROUTED" not in routed[name]:
            fail(f"split net {name} has no wiring in the routed DEF")
        patched[name] = routed[name]

    # Nets that lost every load, without wiring
    for name in dropped:
        if name not in patched or name not in original:
            fail(f"dropped net {name} is missing from {'the patched' if name not in patched else 'the start'} DEF")
        if "+ ROUTED" in patched[name]:
            fail(f"dropped net {name} still has wiring in the patched DEF")

    # Every other net as in the start DEF
    changed = [name for name in order
               if name not in split and name not in dropped and patched[name] != original.get(name)]
    if changed:
        fail(f"{len(changed)} nets other than the split nets differ from the start DEF, first {changed[0]}")
    missing = [name for name in original if name not in patched]
    if missing:
        fail(f"{len(missing)} nets of the start DEF are missing, first {missing[0]}")

    body = [patched[name] for name in order]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    held = len(order) - len(split) - len(dropped)
    unrouted = f"{len(dropped)} without loads left unrouted, " if dropped else ""
    print(f"splice-wiring: {len(split)} split nets routed anew, {unrouted}{held} nets equal to the start DEF")


if __name__ == "__main__":
    main()
