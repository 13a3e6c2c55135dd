# -----------------------------------------------------------------------------
# port_table.py : setup and hold of each input port
# -----------------------------------------------------------------------------

# python3 scripts/checks/port_table.py HOLD_BAR REPORT.rst SESSION.tsv...
#
# The sessions are those of scripts/port_paths.tcl, one for each mode,
# corner and extraction. Every slack must be positive or zero, and the
# shift-mode hold must reach HOLD_BAR with both extractions.

import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
EXTRACTIONS = ("signoff", "fill")
INTERFACES = (("host link in", "host_"), ("ADC", "adc_"))


def fail(text):
    print(f"port-paths: FAIL, {text}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed value '{text}' in {where}")


def main():
    if len(sys.argv) < 4:
        print("usage: port_table.py HOLD_BAR REPORT.rst SESSION.tsv...")
        sys.exit(2)
    hold_bar = number(sys.argv[1], "the hold bar")
    report_path = sys.argv[2]

    timed = {}
    ports = []
    for path in sys.argv[3:]:
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        except OSError:
            fail(f"{path} does not exist")
        if not lines or lines[0][0] != "session" or len(lines[0]) != 5:
            fail(f"{path} is not a session result")
        _, mode, corner, extraction, _ = lines[0]
        key = (mode, corner.split("_")[0], extraction)
        if key not in [(m, c, e) for m in MODES for c in CORNERS for e in EXTRACTIONS]:
            fail(f"{path} is a session of {' '.join(key)}, which is not judged")
        if len(lines) == 1:
            fail(f"{path} times no port")
        for row in lines[1:]:
            if row[0] != "port" or len(row) != 6:
                fail(f"unparsed line in {path}: {' '.join(row)}")
            if row[1] not in ports:
                ports.append(row[1])
            timed.setdefault(row[1], {})[key] = (number(row[2], path), number(row[4], path), row[3], row[5])

    failures = []
    rows = []
    for port in ports:
        missing = [key for key in ((m, c, e) for m in MODES for c in CORNERS for e in EXTRACTIONS)
                   if key not in timed[port]]
        if missing:
            fail(f"{port} was not timed in {' '.join(missing[0])}")
        figures = {}
        for mode in MODES:
            for side, index in (("setup", 0), ("hold", 1)):
                for extraction in EXTRACTIONS:
                    worst = worst_of(timed, port, mode, index, extraction)
                    figures[(mode, side, extraction)] = worst
                    bar = hold_bar if (mode, side) == ("shift", "hold") else 0.0
                    if worst < bar:
                        with_fill = " with fill" if extraction == "fill" else ""
                        failures.append(f"{port} {mode} {side} {worst:+.3f} ns{with_fill} against {bar:+.3f} ns")
        rows.append([port] + [f"{figures[(mode, side, 'signoff')]:+.3f} / {figures[(mode, side, 'fill')]:+.3f}"
                              for mode in MODES for side in ("setup", "hold")])
    if not ports:
        fail("no session was given")

    header = ["Port", "Func setup", "Func hold", "Shift setup", "Shift hold"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = ["The worst slack of each port over the slow and fast corners is given below in ns, with",
             "sign-off's parasitics and then with those of the metal fill.", "",
             rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    with open(report_path, "w") as handle:
        handle.write("\n".join(table) + "\n")

    parts = []
    for label, prefix in INTERFACES:
        group = [port for port in ports if port.startswith(prefix)]
        if not group:
            continue
        setup = min((worst_of(timed, port, "func", 0, "signoff"), port) for port in group)
        hold = min((worst_of(timed, port, "func", 1, "signoff"), port) for port in group)
        parts.append(f"{label} setup {setup[0]:+.3f} ns ({setup[1]}) and hold {hold[0]:+.3f} ns ({hold[1]})")
    shift_hold = min((worst_of(timed, port, "shift", 1, "fill"), port) for port in ports)
    summary = (f"{len(ports)} ports, in func with sign-off's parasitics {', '.join(parts)}; least shift-mode hold"
               f" with fill {shift_hold[0]:+.3f} ns ({shift_hold[1]}) against {hold_bar:+.3f} ns")
    if failures:
        fail(f"{summary}: {', '.join(failures)}")
    print(f"port-paths: PASS, {summary}")


def worst_of(timed, port, mode, index, extraction):
    return min(timed[port][(mode, corner, extraction)][index] for corner in CORNERS)


if __name__ == "__main__":
    main()
