#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# survivor_compare.py : mutants of a sign-off draw beside the chip
# -----------------------------------------------------------------------------

# python3 scripts/survivors/survivor_compare.py --mutants DIR --ids "none 0 8"
#     [--runs "test=limits"] --out DIR --simulate COMMAND [--config TOML]
#     [--jobs N] [--timeout S]
#
# COMMAND is the simulator's command line with {top} and {files} in it. Each
# run starts it in the repository with the run's plusargs appended.

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import tomllib
from pathlib import Path

CHECK = "survivor-compare"
ROOT = Path(__file__).resolve().parents[2]
SHADOW = Path(__file__).resolve().parent / "survivor_shadow.sv"
MUTANT_MODULE = "survivor_mutant"
OUTPUTS = ["host_rx_ready", "host_tx_data", "host_tx_valid", "irq", "scan_out"]
VERDICTS = {"caught", "survived", "equivalent", "set aside"}
CSV_HEADER = ["number", "draw", "verdict", "run", "change"]
RUN_FIELD = re.compile(r"^([A-Za-z_]\w*\.)?[A-Za-z_]\w*=[^,\s]+(,[A-Za-z_]\w*=[^,\s]+)*$")


class Refused(Exception):
    pass


def refuse(text):
    raise Refused(text)


def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_folder(folder):
    if not folder.is_dir():
        refuse(f"the mutants folder {relative(folder)} does not exist")
    for name in ("mutated.v", "mutants.csv"):
        if not (folder / name).is_file():
            refuse(f"{relative(folder / name)} does not exist, so the folder is not a mutant run's output")
    report = folder.parent / "report.json"
    if not report.is_file():
        refuse(f"{relative(report)} does not exist, so the configuration and sources of the draw are unknown")
    try:
        data = json.loads(report.read_text())
        name = data["name"]
        inputs = data["inputs"]
    except (ValueError, KeyError) as error:
        refuse(f"{relative(report)} has no configuration name or input list ({error})")
    if not isinstance(inputs, dict) or not inputs:
        refuse(f"{relative(report)} lists no input files")
    return name, inputs


# Every source that the mutant run read must be unchanged, or the mutated
# design no longer belongs to the RTL that runs beside it.
def check_sources(inputs, report):
    for path, digest in sorted(inputs.items()):
        file = ROOT / path
        if not file.is_file():
            refuse(f"{path}, an input of the mutant run, does not exist (make eco-sources or grade-design first?)")
        if hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            refuse(f"{path} differs from the file that the mutant run read ({relative(report)})")


def read_design(config_path, inputs):
    if not config_path.is_file():
        refuse(f"the configuration {relative(config_path)} does not exist")
    try:
        config = tomllib.loads(config_path.read_text())
        design_name = config.get("design", "design.json")
    except tomllib.TOMLDecodeError as error:
        refuse(f"{relative(config_path)} is not readable TOML ({error})")
    if design_name not in inputs:
        refuse(f"the design description {design_name} is not among the inputs of the mutant run")
    design_path = ROOT / design_name
    if not design_path.is_file():
        refuse(f"the design description {design_name} does not exist")
    try:
        design = json.loads(design_path.read_text())
        bench = design["bench"]
        period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
        files = list(design["files"])
        top = design["top"]
        bench_top = bench["top"]
        bench_files = list(bench["files"])
        plusargs = list(bench["plusargs"])
        include = list(design.get("inc", [])) + list(bench.get("inc", []))
    except (ValueError, KeyError, TypeError) as error:
        refuse(f"{design_name} lacks a field that the comparison needs ({error})")
    if len(period) != 1:
        refuse(f"{design_name} gives no single core_clk period")
    for path in files + bench_files + list(bench.get("data", [])):
        if not (ROOT / path).exists():
            refuse(f"{path}, named by {design_name}, does not exist")
    return {
        "name": design_name,
        "top": top,
        "files": files,
        "bench_top": bench_top,
        "bench_files": bench_files,
        "plusargs": plusargs,
        "include": include,
        "period": period[0],
    }


def read_draw(path):
    draw = {}
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != CSV_HEADER:
        refuse(f"{relative(path)} line 1 is not understood: {','.join(rows[0]) if rows else '(empty file)'}")
    for line, row in enumerate(rows[1:], start=2):
        understood = (len(row) == 5 and row[0].isdigit() and row[1] in ("all", "control")
                      and row[2] in VERDICTS and (row[3] == "" or RUN_FIELD.match(row[3])))
        if not understood:
            refuse(f"{relative(path)} line {line} is not understood: {','.join(row)}")
        number = int(row[0])
        if number in draw:
            refuse(f"{relative(path)} line {line} repeats mutant {number}")
        draw[number] = {"draw": row[1], "verdict": row[2], "run": row[3], "change": row[4]}
    if not draw:
        refuse(f"{relative(path)} lists no mutant")
    return draw


def number_ranges(numbers):
    ranges = []
    for number in sorted(numbers):
        if ranges and number == ranges[-1][1] + 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in ranges)


def select_mutants(words, draw, folder):
    selected = []
    for word in words:
        if word == "none":
            selected.append(None)
        elif word.isdigit() and int(word) in draw:
            selected.append(int(word))
        elif word.isdigit():
            refuse(f"mutant {word} is not in the draw of {relative(folder)} (mutants.csv lists {number_ranges(draw)})")
        else:
            refuse(f"'{word}' is neither a mutant number nor none")
    if not selected:
        refuse("no mutant was asked for (MUTANT_IDS is empty)")
    if len(set(selected)) != len(selected):
        refuse("a mutant was asked for twice")
    return selected


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def select_runs(words, plusargs, design_name):
    runs = {run_name(entry): entry for entry in plusargs}
    if len(runs) != len(plusargs):
        refuse(f"{design_name} lists one run twice")
    if not words:
        return list(runs.items())
    chosen = []
    for word in words:
        matched = [name for name in runs if name == word or name.split(",")[0] == f"test={word}"]
        if not matched:
            refuse(f"run '{word}' is not a run of the chip bench in {design_name} ({', '.join(runs)})")
        chosen += [name for name in matched if name not in chosen]
    return [(name, runs[name]) for name in chosen]


# The mutated design's top is renamed, so that the chip's own RTL keeps its
# name under the bench, and the plusarg that selects a mutant is read from the
# design's own selection.
def prepare_mutant(folder, top, out):
    text = (folder / "mutated.v").read_text()
    header = re.compile(rf"^module {re.escape(top)}\s*\(", re.MULTILINE)
    if len(header.findall(text)) != 1:
        refuse(f"{relative(folder / 'mutated.v')} does not hold exactly one module {top}")
    selection = set(re.findall(r'\$value\$plusargs\("(\w+)=%d"', text))
    if len(selection) != 1:
        refuse(f"{relative(folder / 'mutated.v')} has no single plusarg that selects a mutant")
    out.mkdir(parents=True, exist_ok=True)
    mutant = out / "mutant.v"
    mutant.write_text(header.sub(f"module {MUTANT_MODULE}(", text))
    return mutant, selection.pop()


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def simulate(job, timeout):
    job["log"].parent.mkdir(parents=True, exist_ok=True)
    with job["log"].open("w") as log:
        log.write(f"# {job['command']}\n")
        log.flush()
        process = subprocess.Popen(shlex.split(job["command"]), cwd=ROOT, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            job["status"] = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            job["status"] = None
    return job


def judge(job):
    if job["status"] is None:
        return "did not finish: killed at the time limit"
    lines = job["log"].read_text(errors="replace").splitlines()
    benches = [line for line in lines if line.startswith("BENCH ")]
    if job["status"] != 0:
        return f"did not finish: the simulator ended with exit {job['status']}"
    if not benches or benches[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in benches):
        return "did not finish: the bench did not pass on the chip's own RTL"
    result = {"outputs": {}}
    for line in lines:
        if not line.startswith("COMPARE"):
            continue
        words = line.split()
        if len(words) == 7 and words[1] == "selection" and words[3] == "on" and words[5] == "of" \
                and all(word.isdigit() for word in (words[2], words[4], words[6])) and "selection" not in result:
            result["selection"] = (int(words[2]), int(words[4]), int(words[6]))
        elif len(words) == 5 and words[1] == "samples" and words[3] == "differed" \
                and words[2].isdigit() and words[4].isdigit() and "samples" not in result:
            result["samples"], result["differed"] = int(words[2]), int(words[4])
        elif len(words) == 4 and words[1] == "output" and words[2] in OUTPUTS and words[3].isdigit() \
                and words[2] not in result["outputs"]:
            result["outputs"][words[2]] = int(words[3])
        elif len(words) == 5 and words[1] == "first" and words[3] == "ns" \
                and re.fullmatch(r"\d+\.\d+", words[2]) and "first" not in result:
            result["first"] = (float(words[2]), words[4])
        else:
            return f"unparsed line in the log: {line}"
    if "selection" not in result or "samples" not in result or set(result["outputs"]) != set(OUTPUTS):
        return "did not finish: the comparison printed no complete result"
    if ("first" in result) != (result["differed"] != 0):
        return "the comparison printed a first difference that its count does not match"
    number, switched, _ = result["selection"]
    if job["mutant"] is None and switched != 0:
        return f"the mutated design switched on mutant {number} where none was asked for"
    if job["mutant"] is not None and (number != job["mutant"] or switched != 1):
        return f"the mutated design switched on {switched} mutant(s) at {number}, not mutant {job['mutant']}"
    if result["samples"] == 0:
        return "did not finish: no sample was compared"
    job["result"] = result
    return None


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def label(mutant):
    return "none" if mutant is None else str(mutant)


def sign_off(mutant, draw):
    if mutant is None:
        return "-"
    entry = draw[mutant]
    return f"{entry['verdict']} in {entry['run']}" if entry["run"] else entry["verdict"]


def table(jobs, draw):
    rows = [("Mutant", "Sign-off verdict", "Run", "Samples", "Differed", "First (ns)", "Outputs that differed")]
    for job in jobs:
        result = job.get("result")
        if result is None:
            rows.append((label(job["mutant"]), sign_off(job["mutant"], draw), job["run"], "-", "no result", "-", "-"))
            continue
        first = f"{result['first'][0]:.3f}" if "first" in result else "-"
        outputs = ", ".join(f"{name} {count}" for name, count in result["outputs"].items() if count) or "-"
        rows.append((label(job["mutant"]), sign_off(job["mutant"], draw), job["run"], str(result["samples"]),
                     str(result["differed"]), first, outputs))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
        if index == 0:
            lines.append("  ".join("-" * width for width in widths) + "  " + "-" * len(row[-1]))
    return [line.rstrip() for line in lines]


def summary(selected, jobs, draw):
    lines = []
    findings = []
    for mutant in selected:
        own = [job for job in jobs if job["mutant"] == mutant]
        finished = [job for job in own if job.get("result")]
        differing = [job for job in finished if job["result"]["differed"]]
        samples = sum(job["result"]["differed"] for job in differing)
        text = f"{CHECK}: mutant {label(mutant)}"
        if mutant is not None:
            text += f", {sign_off(mutant, draw)} at sign-off"
        text += f": {len(differing)} of {len(finished)} finished runs differed, {samples} samples"
        if differing:
            text += " in " + ", ".join(job["run"] for job in differing)
        lines.append(text)
        if mutant is not None and draw[mutant]["verdict"] == "survived" and differing:
            findings.append(f"{CHECK}: FINDING, mutant {mutant} survived the chip bench in the draw but its outputs "
                            f"differ from the chip's in {', '.join(job['run'] for job in differing)}")
    return lines, findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--ids", default="")
    parser.add_argument("--runs", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--config", default="")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    arguments = parser.parse_args()

    folder = Path(os.path.abspath(arguments.mutants))
    out = Path(os.path.abspath(arguments.out))
    try:
        if "{top}" not in arguments.simulate or "{files}" not in arguments.simulate:
            refuse("the simulator command has no {top} or {files} to fill in")
        name, inputs = read_folder(folder)
        check_sources(inputs, folder.parent / "report.json")
        config = Path(arguments.config) if arguments.config else Path("signoff") / f"{name}.toml"
        design = read_design(ROOT / config, inputs)
        draw = read_draw(folder / "mutants.csv")
        selected = select_mutants(arguments.ids.split(), draw, folder)
        runs = select_runs(arguments.runs.split(), design["plusargs"], design["name"])
        mutant_file, selection_plusarg = prepare_mutant(folder, design["top"], out)
    except Refused as error:
        print(f"{CHECK}: FAIL, {error}")
        return 1

    files = [f"+incdir+{path}" for path in design["include"]] + design["files"] \
        + [str(mutant_file), str(SHADOW)] + design["bench_files"]
    command = arguments.simulate.replace("{top}", design["bench_top"]).replace("{files}", " ".join(files))
    jobs = []
    for mutant in selected:
        for run, plusargs in runs:
            words = [plusargs, f"+period_ns={design['period']}"]
            if mutant is not None:
                words.append(f"+{selection_plusarg}={mutant}")
            jobs.append({"mutant": mutant, "run": run,
                         "command": f"{command} {' '.join(words)}",
                         "log": out / label(mutant) / f"{run}.log"})

    print(f"{CHECK}: {len(selected)} selection(s) by {len(runs)} run(s) of {design['name']}, "
          f"core_clk {design['period']} ns, mutants of {relative(folder)}, logs in {relative(out)}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        list(pool.map(lambda job: simulate(job, arguments.timeout), jobs))
    for job in jobs:
        job["failure"] = judge(job)

    # The bench drives the chip's RTL alone, so every selection of a run must
    # see the same edges.
    for run, _ in runs:
        counts = {job["result"]["samples"] for job in jobs if job["run"] == run and job.get("result")}
        if len(counts) > 1:
            for job in jobs:
                if job["run"] == run and job.get("result"):
                    job["failure"] = "the selections of this run compared different numbers of samples"
                    del job["result"]

    lines = [f"{CHECK}: mutants of {relative(folder)}", f"{CHECK}: configuration {config}, design {design['name']}, "
             f"core_clk {design['period']} ns, start state zeros", ""]
    lines += table(jobs, draw) + [""]
    totals, findings = summary(selected, jobs, draw)
    lines += totals + findings

    failed = [job for job in jobs if job["failure"]]
    plain = [job for job in jobs if job["mutant"] is None and job.get("result") and job["result"]["differed"]]
    compared = sum(job["result"]["samples"] for job in jobs if job.get("result"))
    differing = sorted({label(job["mutant"]) for job in jobs if job.get("result") and job["result"]["differed"]},
                       key=lambda text: (text != "none", int(text) if text.isdigit() else -1))
    if failed:
        for job in failed:
            lines.append(f"{CHECK}: FAIL, mutant {label(job['mutant'])}, run {job['run']}: {job['failure']}, "
                         f"see {relative(job['log'])}")
        lines.append(f"{CHECK}: FAIL, {len(failed)} of {len(jobs)} runs gave no comparison")
    elif plain:
        lines.append(f"{CHECK}: FAIL, the mutated design with no mutant differs from the chip's RTL in "
                     f"{', '.join(job['run'] for job in plain)}, so the comparison does not hold")
    else:
        lines.append(f"{CHECK}: DONE, {len(jobs)} of {len(jobs)} runs finished, {compared} samples compared, "
                     f"differences in mutant(s) {', '.join(differing) if differing else '(none)'}")

    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or plain else 0


if __name__ == "__main__":
    sys.exit(main())
