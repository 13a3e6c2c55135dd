#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# memory_test_power.py : power and drop of the memory test run
# -----------------------------------------------------------------------------

# python3 scripts/power/memory_test_power.py REPORT.json RUN
#
# Reads sign-off's power and ir checks from a run with --only power,ir and
# holds them to the run that executes the memory test: the power must come
# from RUN, and each supply's drop within its limit, as the ir check judges.

import json
import re
import sys

CHECK = "power-mbist"


def fail(text):
    print(f"{CHECK}: FAIL, {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print("usage: memory_test_power.py REPORT.json RUN")
        sys.exit(2)
    path, run = sys.argv[1:]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read ({error}), so sign-off's power and drop are unknown")

    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"{path} holds no {name} check")

    power = checks["power"]
    total = [item for item in power.get("items", []) if item.get("name") == "total"]
    if not total:
        fail(f"the power check of {path} gives no total ({power.get('status')})")
    match = re.match(r"^([\d.]+) mW on the run (.+?), mode (\S+), corner (\S+)$", total[0]["text"])
    if not match:
        fail(f"unparsed power total in {path}: {total[0]['text']}")
    power_mw, measured_run, mode, corner = match.groups()
    wanted = run.replace("+", "").replace(" ", ",")
    if measured_run not in (run, wanted):
        fail(f"the power comes from the run {measured_run}, not from the memory test's run {run}")

    figures = {name: value["value"] for name, value in power.get("figures", {}).items()}
    parts = ", ".join(f"{name[:-9]} {figures[name]:.2f}" for name in
                      ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                       "pad_power_mw") if name in figures)
    window = figures.get("workload_ns")
    print(f"{CHECK}: {float(power_mw):.2f} mW on {measured_run} ({parts} mW), mode {mode}, corner {corner}"
          + (f", over {window / 1000:.1f} us" if window else ""))

    drops = [item for item in checks["ir"].get("items", []) if item.get("name", "").startswith("drop/")]
    if not drops:
        fail(f"the ir check of {path} gives no drop ({checks['ir'].get('status')})")
    for item in drops:
        print(f"{CHECK}: {item['name'][5:]} {item['text']} ({item['status']})")

    failed = [name for name in ("power", "ir") if checks[name].get("status") != "pass"]
    failed += [item["name"] for item in drops if item.get("status") != "pass"]
    if failed:
        fail(f"sign-off's {', '.join(failed)} did not pass on the memory test's run")
    worst = max(drops, key=lambda item: float(item["text"].split()[0]))
    print(f"{CHECK}: PASS, {float(power_mw):.2f} mW and at most {worst['text'].split()[0]} % drop ({worst['name'][5:]}) "
          f"on the memory test's run {measured_run}")


if __name__ == "__main__":
    main()
