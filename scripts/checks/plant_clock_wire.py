# -----------------------------------------------------------------------------
# plant_clock_wire.py : a copy of a DEF with one clock wire moved
# -----------------------------------------------------------------------------

# python3 scripts/checks/plant_clock_wire.py IN.def OUT.def SHIFT
#
# The first straight wire of the first net marked USE CLOCK in NETS, of the
# form ( x y ) ( * y2 ) or ( x y ) ( x2 * ), moves sideways by SHIFT database
# units: the coordinate that its second point repeats changes. The net's
# name is printed.

import re
import sys

source, target, shift = sys.argv[1], sys.argv[2], int(sys.argv[3])
vertical = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ (?:TAPER )?\( )(-?[0-9]+)( -?[0-9]+ \) \( \* -?[0-9]+ \))")
horizontal = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ (?:TAPER )?\( -?[0-9]+ )(-?[0-9]+)( \) \( -?[0-9]+ \* \))")

section = False
name = None
clock = False
planted = None
with open(source) as inside, open(target, "w") as outside:
    for line in inside:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = True
        elif words == ["END", "NETS"]:
            section = False
        elif section and planted is None:
            if words[:1] == ["-"]:
                name = words[1]
                clock = False
            if "CLOCK" in words and "USE" in words:
                clock = True
            if clock:
                for pattern in (vertical, horizontal):
                    match = pattern.match(line)
                    if match:
                        line = line[:match.start(2)] + str(int(match.group(2)) + shift) + line[match.end(2):]
                        planted = name
                        break
        outside.write(line)

if planted is None:
    print("no straight wire of a clock net was found", file=sys.stderr)
    sys.exit(1)
print(planted)
