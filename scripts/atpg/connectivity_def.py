# -----------------------------------------------------------------------------
# connectivity_def.py : a DEF of a netlist's connections alone
# -----------------------------------------------------------------------------

# python3 scripts/atpg/connectivity_def.py NETLIST OUT.def --liberty LIB ... [--macros REGEX]
#
# The small cases of the pattern generator have no layout. This DEF gives
# their instances and nets as a routed DEF would, without places or wires.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty
import netlist


def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", default="RM_.*")
    arguments = parser.parse_args()
    cells = liberty.read_cells(arguments.liberty, macros=[arguments.macros])
    design = netlist.read_verilog(arguments.netlist, cells)
    loads = design.nets()
    port_of_net = {net: port for port, net in design.port_nets.items()}
    with open(arguments.out, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        handle.write(f"DESIGN {design.name} ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write(f"COMPONENTS {len(design.instances)} ;\n")
        for instance, (cell, pins) in design.instances.items():
            handle.write(f"    - {def_name(instance)} {cell} + PLACED ( 0 0 ) N ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(design.port_order)} ;\n")
        for port in design.port_order:
            direction = design.ports[port].upper()
            handle.write(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;\n")
        handle.write("END PINS\n")
        nets = sorted(set(loads) | set(design.port_nets.values()))
        nets = [net for net in nets if not net.startswith("1'b")]
        handle.write(f"NETS {len(nets)} ;\n")
        for net in nets:
            connections = []
            if net in port_of_net:
                connections.append(f"( PIN {port_of_net[net]} )")
            for instance, pin in loads.get(net, []):
                connections.append(f"( {def_name(instance)} {pin} )")
            handle.write(f"    - {def_name(net)} {' '.join(connections)} + USE SIGNAL ;\n")
        handle.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
