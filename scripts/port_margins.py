#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_margins.py : selected ports before and after the 2.1 ECO
# -----------------------------------------------------------------------------
"""usage: port_margins.py SELECTION.tsv HOLD_BAR SETUP_BAR REPORT.rst SESSION.tsv...

Joins the selection of 2.0 with the sessions timed on 2.1, writes the table
and fails where a selected port keeps less than HOLD_BAR of shift-mode hold
with fill or less than SETUP_BAR of setup in either mode.
"""

import sys


def fail(text):
    print(f"port-paths: FAIL, {text}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed value '{text}' in {where}")


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    selection_path, hold_bar, setup_bar, report_path = sys.argv[1:5]
    hold_bar = number(hold_bar, "the hold bar")
    setup_bar = number(setup_bar, "the setup bar")

    with open(selection_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        before = {}
        for line in handle:
            row = line.rstrip("\n").split("\t")
            if len(row) != len(header):
                fail(f"unparsed line in {selection_path}: {line.strip()}")
            before[row[0]] = dict(zip(header, row))
    if not before:
        fail(f"{selection_path} selects no port")

    after = {}
    for path in sys.argv[5:]:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        if not lines or lines[0][0] != "session":
            fail(f"{path} is not a session result")
        _, mode, corner, extraction, _ = lines[0]
        key = (mode, corner.split("_")[0], extraction)
        for row in lines[1:]:
            if row[0] != "port" or len(row) != 6:
                fail(f"unparsed line in {path}: {' '.join(row)}")
            after.setdefault(row[1], {})[key] = (number(row[2], path), number(row[4], path), row[3], row[5])

    failures = []
    rows = []
    for port in before:
        if port not in after:
            fail(f"{port} was not timed on 2.1")
        timed = after[port]
        need = [(mode, corner, extraction) for mode in ("func", "shift") for corner in ("slow", "fast")
                for extraction in ("signoff", "fill")]
        missing = [key for key in need if key not in timed]
        if missing:
            fail(f"{port} was not timed in {' '.join(missing[0])}")
        hold_fill = min(timed[("shift", corner, "fill")][1] for corner in ("slow", "fast"))
        hold_signoff = min(timed[("shift", corner, "signoff")][1] for corner in ("slow", "fast"))
        setup = {mode: min(min(timed[(mode, corner, extraction)][0] for corner in ("slow", "fast"))
                           for extraction in ("signoff", "fill")) for mode in ("func", "shift")}
        old_signoff = min(number(before[port][name], selection_path) for name in before[port]
                          if name.startswith("slack_") and name.endswith("/signoff"))
        old_fill = min(number(before[port][name], selection_path) for name in before[port]
                       if name.startswith("slack_") and name.endswith("/fill"))
        if hold_fill < hold_bar or hold_signoff < hold_bar:
            failures.append(f"{port} keeps {min(hold_fill, hold_signoff):+.3f} ns of shift-mode hold")
        for mode in ("func", "shift"):
            if setup[mode] < setup_bar:
                failures.append(f"{port} keeps {setup[mode]:+.3f} ns of {mode} setup")
        rows.append([port, f"{old_signoff:+.3f}", f"{old_fill:+.3f}", f"{hold_signoff:+.3f}", f"{hold_fill:+.3f}",
                     f"{setup['func']:+.3f}", f"{setup['shift']:+.3f}"])

    header = ["Port", "Hold 2.0", "2.0 with fill", "Hold 2.1", "2.1 with fill", "Setup func", "Setup shift"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    with open(report_path, "w") as handle:
        handle.write("\n".join(table) + "\n")

    least_hold = min(float(row[4]) for row in rows)
    least_setup = min(min(float(row[5]), float(row[6])) for row in rows)
    summary = (f"{len(rows)} selected ports, least shift-mode hold with fill {least_hold:+.3f} ns against"
               f" {hold_bar:+.3f} ns, least setup {least_setup:+.3f} ns against {setup_bar:+.3f} ns")
    if failures:
        fail(f"{summary}: {', '.join(failures)}")
    print(f"port-paths: PASS, {summary}")


if __name__ == "__main__":
    main()
