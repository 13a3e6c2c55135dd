# -----------------------------------------------------------------------------
# spare_cases.py : small spare cell DEFs with planted faults
# -----------------------------------------------------------------------------

# python3 scripts/checks/spare_cases.py OUT_DIR GROUP_TABLE SPARE_CONFIG FLOW_CONFIG
#
# Writes OUT_DIR/NAME.def for each case and OUT_DIR/cases.tsv, whose lines
# give the case, the check's options (a dash for none), the expected end of
# its verdict and a line that its output must hold. The spares follow the group table and the
# number of groups of SPARE_CONFIG, and the masters' pins come from the
# kit's LEFs, so the cases follow the plan.

import copy
import glob
import os
import sys

import spares

UNITS = 1000
ROW_HEIGHT = 3780
SITE = 480
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MACRO_AT = (400000, 500000)


class Layout:
    def __init__(self, masters):
        self.masters = masters
        self.components = {}
        self.nets = {}
        self.ports = {}

    def add(self, name, master, x, y, status="PLACED"):
        if master not in self.masters:
            sys.exit(f"spare_cases.py: master {master} is in no LEF read")
        self.components[name] = [master, status, x, y]

    def net(self, name, use="SIGNAL", special=False):
        return self.nets.setdefault(name, {"connections": [], "use": use, "special": special})

    def connect(self, net, instance, pin, use="SIGNAL"):
        self.disconnect(instance, pin)
        self.net(net, use)["connections"].append((instance, pin))

    def disconnect(self, instance, pin):
        for record in self.nets.values():
            if (instance, pin) in record["connections"]:
                record["connections"].remove((instance, pin))

    def port(self, name, direction, net, special=False):
        self.ports[name] = (direction, net)
        self.net(net, special=special)["connections"].insert(0, ("PIN", name))

    def rename(self, old, new):
        self.components = {new if name == old else name: record for name, record in self.components.items()}
        for record in self.nets.values():
            record["connections"] = [(new if instance == old else instance, pin)
                                     for instance, pin in record["connections"]]

    def remove(self, instance):
        del self.components[instance]
        for record in self.nets.values():
            record["connections"] = [pair for pair in record["connections"] if pair[0] != instance]

    def write(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 1200000 800000 ) ;"]
        for row in range(60):
            orient = "FS" if row % 2 else "N"
            lines.append(f"ROW ROW_{row} CoreSite 20160 {200340 + row * ROW_HEIGHT} {orient} DO 2000 BY 1 "
                         f"STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, status, x, y) in self.components.items():
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) N ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for name, (direction, net) in self.ports.items():
            lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL ;")
        lines.append("END PINS")
        for special in (True, False):
            chosen = {name: record for name, record in self.nets.items() if record["special"] == special}
            title = "SPECIALNETS" if special else "NETS"
            lines.append(f"{title} {len(chosen)} ;")
            for name, record in chosen.items():
                pins = " ".join(f"( {instance} {pin} )" for instance, pin in record["connections"])
                lines.append(f"    - {name} {pins} + USE {record['use']} ;")
            lines.append(f"END {title}")
        lines.append("END DESIGN")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spare_cases.py OUT_DIR GROUP_TABLE SPARE_CONFIG FLOW_CONFIG")
    out, table, spare_config, flow_config = sys.argv[1:]
    roles = spares.read_groups(table)
    groups = int(spares.read_make(spare_config)["SPARE_GROUPS"])
    settings = spares.read_make(flow_config)
    halo = float(settings["MACRO_HALO"])

    masters = {}
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    for path in sorted(glob.glob(f"{kit}/sg13g2_stdcell/lef/*.lef")) + [f"{kit}/sg13g2_io/lef/sg13g2_io.lef"]:
        spares.read_lef(path, masters)
    for path in spares.expand(settings["ADDITIONAL_LEFS"], settings).split():
        spares.read_lef(path, masters)

    if any(count != 1 for _, count in roles.values()):
        sys.exit("spare_cases.py: every role of the group table must have a count of 1, "
                 "since the spares are named by group and role alone")
    tie_roles = [role for role, (master, _) in roles.items() if spares.TIE_CELL.match(master)]
    flop_roles = [role for role, (master, _) in roles.items() if spares.SCAN_FLOP.match(master)]
    logic_roles = [role for role in roles if role not in tie_roles and role not in flop_roles]
    low = next((role for role in tie_roles if roles[role][0].endswith("lo")), None)
    high = next((role for role in tie_roles if roles[role][0].endswith("hi")), None)
    if groups < 2 or not low or not high or len(flop_roles) < 2 or not logic_roles:
        sys.exit("spare_cases.py: the cases need two groups, both tie cells, two flip-flops and a logic spare")

    def output(master):
        return next(pin for pin, (way, use) in masters[master]["pins"].items()
                    if way == "OUTPUT" and use == "SIGNAL")

    def inputs(master):
        return sorted(pin for pin, (way, use) in masters[master]["pins"].items()
                      if way == "INPUT" and use == "SIGNAL")

    base = Layout(masters)

    # Pads, ports and the macro
    base.add("u_ram", MACRO, *MACRO_AT, status="FIXED")
    base.add("u_pad_core_clk", "sg13g2_IOPadIn", 100000, 0, status="FIXED")
    base.add("u_pad_scan_in_0", "sg13g2_IOPadIn", 200000, 0, status="FIXED")
    base.add("u_pad_scan_out_0", "sg13g2_IOPadOut16mA", 300000, 0, status="FIXED")
    base.port("core_clk", "INPUT", "core_clk", special=True)
    base.connect("core_clk", "u_pad_core_clk", "pad")
    base.port("scan_in[0]", "INPUT", "scan_in[0]", special=True)
    base.connect("scan_in[0]", "u_pad_scan_in_0", "pad")
    base.port("scan_out[0]", "OUTPUT", "scan_out[0]", special=True)
    base.connect("scan_out[0]", "u_pad_scan_out_0", "pad")
    for name in ("rst_n", "test_mode", "scan_en", "scan_in[1]", "data_in"):
        base.port(name, "INPUT", name)
    base.port("data_out", "OUTPUT", "data_out")
    base.port("scan_out[1]", "OUTPUT", "r5_q")

    # Cells by row, from the west
    place = {"row": 0, "x": 40000}

    def cell(name, master):
        width = round(masters[master]["size"][0] * UNITS)
        if place["x"] + width > 380000:
            place["row"] += 1
            place["x"] = 40000
        base.add(name, master, place["x"], 200340 + place["row"] * ROW_HEIGHT)
        place["x"] += -(-width // SITE) * SITE

    # Core clock tree
    cell("clkbuf_0", "sg13g2_buf_8")
    cell("clkbuf_leaf_0", "sg13g2_buf_4")
    cell("clkbuf_leaf_1", "sg13g2_buf_4")
    base.connect("clk_pad", "u_pad_core_clk", "p2c", use="CLOCK")
    base.connect("clk_pad", "clkbuf_0", "A", use="CLOCK")
    base.connect("clknet_0", "clkbuf_0", "X", use="CLOCK")
    for leaf in (0, 1):
        base.connect("clknet_0", f"clkbuf_leaf_{leaf}", "A", use="CLOCK")
        base.connect(f"clknet_leaf_{leaf}", f"clkbuf_leaf_{leaf}", "X", use="CLOCK")

    # Reset synchronizer with its test bypass and a buffer
    cell("u_reset_tie", "sg13g2_tiehi")
    cell("u_reset.release_meta", "sg13g2_sdfrbpq_1")
    cell("u_reset.release_sync", "sg13g2_sdfrbpq_1")
    cell("u_reset.u_bypass", "sg13g2_mux2_1")
    cell("rstbuf_0", "sg13g2_buf_2")
    base.connect("reset_one", "u_reset_tie", "L_HI")
    base.connect("reset_one", "u_reset.release_meta", "D")
    base.connect("reset_meta", "u_reset.release_meta", "Q")
    base.connect("reset_meta", "u_reset.release_sync", "D")
    base.connect("reset_release", "u_reset.release_sync", "Q")
    base.connect("reset_release", "u_reset.u_bypass", "A0")
    base.connect("rst_n", "u_reset.u_bypass", "A1")
    base.connect("test_mode", "u_reset.u_bypass", "S")
    base.connect("reset_sync", "u_reset.u_bypass", "X")
    base.connect("reset_sync", "rstbuf_0", "A")
    base.connect("reset_core", "rstbuf_0", "X")

    # Scan enable tree
    cell("sebuf_0", "sg13g2_buf_4")
    base.connect("scan_en", "sebuf_0", "A")
    base.connect("scan_enable", "sebuf_0", "X")

    # Ordinary flip-flops and their data
    flops = [f"r{index}" for index in range(6)]
    for index, name in enumerate(flops):
        cell(name, "sg13g2_sdfrbpq_1")
        base.connect(f"{name}_q", name, "Q")
        base.connect("data_in" if index == 0 else f"r{index - 1}_q", name, "D")
    for index, name in enumerate(flops + ["u_reset.release_meta", "u_reset.release_sync"]):
        base.connect(f"clknet_leaf_{index % 2}", name, "CLK", use="CLOCK")
        base.connect("rst_n" if name.startswith("u_reset") else "reset_core", name, "RESET_B")
        base.connect("scan_enable", name, "SCE")
    cell("outbuf", "sg13g2_buf_2")
    base.connect("r4_q", "outbuf", "A")
    base.connect("data_out", "outbuf", "X")
    cell("fill_0", "sg13g2_fill_2")
    cell("fill_1", "sg13g2_fill_2")

    # Spare groups
    for group in range(groups):
        prefix = f"spare_{group:02d}_"
        place["row"] += 2
        place["x"] = 40000
        for role, (master, _) in roles.items():
            cell(prefix + role, master)
        base.connect(prefix + "low", prefix + low, output(roles[low][0]))
        base.connect(prefix + "high", prefix + high, output(roles[high][0]))
        for number, role in enumerate(logic_roles):
            for index, pin in enumerate(inputs(roles[role][0])):
                base.connect(prefix + ("high" if (number + index) % 2 else "low"), prefix + role, pin)
            if number % 2:
                base.connect(prefix + role + "_open", prefix + role, output(roles[role][0]))
        for role in flop_roles:
            base.connect(prefix + "low", prefix + role, "D")
            base.connect(f"clknet_leaf_{group % 2}", prefix + role, "CLK", use="CLOCK")
            base.connect("reset_core", prefix + role, "RESET_B")
            base.connect("scan_enable", prefix + role, "SCE")
            base.connect(prefix + role + "_q", prefix + role, "Q")

    # Scan chains: chain 0 through its pads and a delay cell, chain 1
    # through an inverter pair and a lockup latch; the spare flip-flops of
    # even groups go on chain 0, those of odd groups on chain 1.
    cell("scan_delay", "sg13g2_dlygate4sd3_1")
    cell("scan_out_buffer", "sg13g2_buf_2")
    cell("scan_inverter_0", "sg13g2_inv_1")
    cell("scan_inverter_1", "sg13g2_inv_1")
    cell("scan_lockup", "sg13g2_dllrq_1")
    base.connect("scan_in_core_0", "u_pad_scan_in_0", "p2c")
    base.connect("scan_in_core_0", "scan_delay", "A")
    spare_flops = {parity: [f"spare_{group:02d}_{role}" for group in range(parity, groups, 2) for role in flop_roles]
                   for parity in (0, 1)}
    chain0 = ["u_reset.release_meta", "u_reset.release_sync", "r0"]
    for name in spare_flops[0]:
        chain0 += [name]
    chain0 += ["r1", "r2"]
    chain1 = ["r3"] + spare_flops[1] + ["r4", "r5"]

    def q(name):
        return name + "_q" if not name.startswith("u_reset") else \
            {"u_reset.release_meta": "reset_meta", "u_reset.release_sync": "reset_release"}[name]

    base.connect("scan_delayed_0", "scan_delay", "X")
    base.connect("scan_delayed_0", chain0[0], "SCD")
    for before, after in zip(chain0, chain0[1:]):
        base.connect(q(before), after, "SCD")
    base.connect(q(chain0[-1]), "scan_out_buffer", "A")
    base.connect("scan_out_core_0", "scan_out_buffer", "X")
    base.connect("scan_out_core_0", "u_pad_scan_out_0", "c2p")
    base.connect("scan_in[1]", chain1[0], "SCD")
    base.connect(q(chain1[0]), "scan_inverter_0", "A")
    base.connect("scan_inverted", "scan_inverter_0", "Y")
    base.connect("scan_inverted", "scan_inverter_1", "A")
    base.connect("scan_restored", "scan_inverter_1", "Y")
    base.connect("scan_restored", chain1[1], "SCD")
    for before, after in zip(chain1[1:], chain1[2:]):
        if after == "r5":
            base.connect(q(before), "scan_lockup", "D")
            base.connect("scan_locked", "scan_lockup", "Q")
            base.connect("scan_locked", after, "SCD")
            base.connect("clknet_leaf_1", "scan_lockup", "GATE_N", use="CLOCK")
            base.connect("reset_core", "scan_lockup", "RESET_B")
        else:
            base.connect(q(before), after, "SCD")

    cases = []

    def case(name, layout, options, ending, line):
        layout.write(os.path.join(out, f"{name}.def"))
        cases.append((name, options, ending, line))

    case("base", base, "", "PASS", "spares: PASS")

    # Plan counts
    planted = copy.deepcopy(base)
    role = logic_roles[-1]
    planted.remove(f"spare_01_{role}")
    case("count", planted, "", "(count 1)",
         f"role {role} has {spares.plural(groups - 1, 'cell')}, the plan has {groups}")

    # Logic spare input on a working net
    planted = copy.deepcopy(base)
    role = logic_roles[0]
    pin = inputs(roles[role][0])[0]
    planted.connect("r0_q", f"spare_00_{role}", pin)
    case("untied", planted, "", "(tie 1)",
         f"input {pin} of spare_00_{role} is on net r0_q, driven by r0 (sg13g2_sdfrbpq_1), "
         f"not on a tie cell of its group")
    case("untied-eco", planted, "--eco", "(used 1)",
         f"spare_00_{role} has input {pin} off its ties but its output is open")

    # Logic spare input on a tie cell of the next group
    planted = copy.deepcopy(base)
    planted.connect("spare_01_low", f"spare_00_{role}", pin)
    case("foreign-tie", planted, "", "(tie 1)",
         f"input {pin} of spare_00_{role} is on net spare_01_low, driven by spare_01_{low} ({roles[low][0]}), "
         f"not on a tie cell of its group")

    # Spare flip-flop clocked from the trunk
    first, second = spare_flops[0][:2]
    planted = copy.deepcopy(base)
    planted.connect("clknet_0", first, "CLK", use="CLOCK")
    case("clock", planted, "", "(clock 1)",
         f"CLK of {first} is on net clknet_0, driven by clkbuf_0 (sg13g2_buf_8), which drives the clock "
         f"buffer clkbuf_leaf_0, not on a clock tree leaf")

    # Spare flip-flop on a branch that is not marked as clock wiring
    planted = copy.deepcopy(base)
    planted.add("clkbuf_branch", "sg13g2_buf_1", 40000, 200340 + (place["row"] + 2) * ROW_HEIGHT)
    planted.connect("clknet_0", "clkbuf_branch", "A", use="CLOCK")
    planted.connect("clock_branch", "clkbuf_branch", "X")
    planted.connect("clock_branch", first, "CLK")
    planted.connect("clock_branch", "r0", "CLK")
    case("clock-signal", planted, "", "(clock 1)",
         f"CLK of {first} is on net clock_branch, which is not a clock net, not on a clock tree leaf")

    # Spare flip-flop on a clock net fed from data
    planted = copy.deepcopy(base)
    planted.add("clkbuf_data", "sg13g2_buf_1", 40000, 200340 + (place["row"] + 2) * ROW_HEIGHT)
    planted.connect("r2_q", "clkbuf_data", "A")
    planted.connect("clock_data", "clkbuf_data", "X", use="CLOCK")
    planted.connect("clock_data", first, "CLK", use="CLOCK")
    planted.connect("clock_data", "r0", "CLK", use="CLOCK")
    case("clock-data", planted, "", "(clock 1)",
         f"CLK of {first} is on net clock_data, driven by clkbuf_data (sg13g2_buf_1), a buffer outside the clock "
         f"tree, not on a clock tree leaf")

    # Spare flip-flop on the clock pad's own net
    planted = copy.deepcopy(base)
    planted.connect("clk_pad", first, "CLK", use="CLOCK")
    planted.connect("clk_pad", "r0", "CLK", use="CLOCK")
    case("clock-pad", planted, "", "(clock 1)",
         f"CLK of {first} is on net clk_pad, driven by u_pad_core_clk (sg13g2_IOPadIn), not by a clock buffer, "
         f"not on a clock tree leaf")

    # Spare flip-flop without reset
    planted = copy.deepcopy(base)
    planted.connect("spare_00_high", first, "RESET_B")
    case("reset", planted, "", "(reset 1)", f"{first} has no reset: RESET_B is tied by spare_00_{high}")

    # Spare flip-flop reset from the pad, ahead of the synchronizer
    planted = copy.deepcopy(base)
    planted.connect("rst_n", first, "RESET_B")
    case("reset-pad", planted, "", "(reset 1)",
         f"RESET_B of {first} comes from rst_n, not from a reset of the ordinary flip-flops clocked from "
         f"core_clk (u_reset.u_bypass X)")

    # Spare flip-flop taken off chain 0
    planted = copy.deepcopy(base)
    index = chain0.index(second)
    planted.connect(q(chain0[index - 1]), chain0[index + 1], "SCD")
    planted.connect("spare_00_low", second, "SCD")
    case("chain", planted, "", "(chain 1)", f"{second} is on no scan chain")

    # Logic spare output driving a load
    planted = copy.deepcopy(base)
    role = logic_roles[0]
    planted.connect(f"spare_00_{role}_open", f"spare_00_{role}", output(roles[role][0]))
    planted.connect(f"spare_00_{role}_open", "u_reset.u_bypass", "S")
    case("loaded", planted, "", "(open 1)",
         f"output {output(roles[role][0])} of spare_00_{role} drives 1 load on net spare_00_{role}_open "
         f"(u_reset.u_bypass S)")
    case("loaded-eco", planted, "--eco", "(used 1)",
         f"spare_00_{role} drives 1 load with every input still on its ties")

    # Spare in the macro's halo
    planted = copy.deepcopy(base)
    role = logic_roles[-1]
    width = round(masters[roles[role][0]]["size"][0] * UNITS)
    x = MACRO_AT[0] - round(halo * UNITS / 2) - width
    planted.components[f"spare_01_{role}"][2:] = [x, MACRO_AT[1] + 20160]
    case("halo", planted, "", "(halo 1)",
         f"spare_01_{role} at ({x / UNITS:.3f}, {(MACRO_AT[1] + 20160) / UNITS:.3f}) lies within the "
         f"{halo:g} um halo of u_ram")

    # Scan enable of a spare from a tie
    planted = copy.deepcopy(base)
    planted.connect("spare_00_low", first, "SCE")
    case("enable", planted, "", "(enable 1)",
         f"SCE of {first} is on net spare_00_low, driven by spare_00_{low} ({roles[low][0]}), not on the "
         f"scan enable tree of the ordinary flip-flops")

    # A spare of another master
    planted = copy.deepcopy(base)
    role = logic_roles[0]
    other = next(master for master in sorted(masters) if master.startswith(roles[role][0][:-1])
                 and master != roles[role][0])
    planted.components[f"spare_00_{role}"][0] = other
    case("master", planted, "", "(kind 1)", f"spare_00_{role} is {other}, the group table gives {roles[role][0]}")

    # The last group numbered past the plan
    planted = copy.deepcopy(base)
    last, beyond = f"spare_{groups - 1:02d}_", f"spare_{groups:02d}_"
    for name in [name for name in planted.components if name.startswith(last)]:
        planted.rename(name, beyond + name[len(last):])
    role = next(iter(roles))
    case("group", planted, "", f"(kind {len(roles)})",
         f"{beyond}{role} is in group {groups:02d}, beyond the {groups} groups of the plan")

    # An ECO that uses a logic spare and a spare flip-flop
    planted = copy.deepcopy(base)
    role = logic_roles[0]
    for index, pin in enumerate(inputs(roles[role][0])):
        planted.connect(f"r{index}_q", f"spare_00_{role}", pin)
    planted.connect("eco_state", f"spare_00_{role}", output(roles[role][0]))
    planted.connect("eco_state", first, "D")
    used = f"spare_00_{role},{first}"
    case("used", planted, "", "violations", f"D of {first} is on net eco_state, driven by spare_00_{role}")
    case("used-listed", planted, f"--used {used}", "PASS", "used: 1 of")
    case("used-eco", planted, "--eco", "PASS", "used: 1 of")
    case("used-half", planted, f"--used spare_00_{role}", "(tie 1)", f"D of {first} is on net eco_state")

    with open(os.path.join(out, "cases.tsv"), "w") as handle:
        for fields in cases:
            handle.write("\t".join(field or "-" for field in fields) + "\n")


if __name__ == "__main__":
    main()
