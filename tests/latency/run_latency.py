#!/usr/bin/env python3
"""Fixed latency check"""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SIMULATION_LIMIT = 1800
STA_LIMIT = 600
SRAM_MODELS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)
SIMULATION = ("Icarus Verilog simulation of the top netlist with four copies of the lane netlist. The cell "
              "models are generated from the typical Liberty file with a 0.1 ns clock-to-output on every "
              "register, and the SRAMs use the kit's models. The bench loads the 64 table words into all four "
              "lanes and sends one bidirectional frame macroblock with zero vectors and six coded blocks. Every "
              "return beat is traced to its bank write. The reference path counts the cycle in which the beat "
              "is accepted on mrd_data as the first and the cycle whose closing edge writes the bank as the "
              "last, as the table in Fixed latencies of the Iringa-DMC plan does (t to t + 4). The arithmetic "
              "is measured on each lane's first job.")
STAGES = "OpenSTA register stages from the lane's P and residual registers to its result registers."
NEVER = ("Timing of these paths with SDF or SPEF (the simulation has no gate or wire delays), other "
         "prediction kinds, and the later jobs of a lane.")


def step(message):
    print(f"latency: {message}", flush=True)


def run(command, log, accepted=(0,), limit=None, cwd=None, environment=None):
    """Run a command into a log file; a crash, a time-out or another exit code gives a message."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, cwd=cwd,
                                    env=environment)
        except subprocess.TimeoutExpired:
            return f"timed out after {limit} s", time.time() - start
        except OSError as error:
            return f"could not start {command[0]}: {error}", time.time() - start
    if result.returncode not in accepted:
        return f"{os.path.basename(command[0])} ended with exit code {result.returncode}", time.time() - start
    return None, time.time() - start


def first_line(log, prefix):
    if not os.path.exists(log):
        return None
    with open(log) as handle:
        for line in handle:
            if line.startswith(prefix):
                return line.strip()
    return None


def wrap(text, indent="  ", width=92):
    lines = []
    line = indent
    for word in text.split():
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top-level netlist, with dmc_lane as a black box")
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    started = time.time()
    problems = []
    ran = []
    skipped = []

    # Clear the logs of an earlier run
    simulation_log = os.path.join(out, "bench.log")
    stages_log = os.path.join(out, "stages.log")
    for name in ("bench.log", "stages.log", "report.txt", "probes.svh", "bench.vvp"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))

    # Check the inputs
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_models = [os.path.join(kit, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    for path in [arguments.top, arguments.lane, liberty] + sram_models:
        if not os.path.exists(path):
            problems.append(f"missing input {path}")
            step(f"ERROR missing input {path}")
    if problems:
        skipped.extend([SIMULATION, STAGES])
        return write_report(out, arguments, ran, skipped, problems, [], [], started)

    # Write the cell models, the probes and the shift table
    step("writing cell models, probes and the shift table")
    cells = os.path.join(out, "cells.v")
    probes = os.path.join(out, "probes.svh")
    table = os.path.join(out, "shift_table.hex")
    for name, output, command in (
        ("cell models", cells, [sys.executable, os.path.join(HERE, "cell_models.py"), "--liberty", liberty,
                                "--out", cells]),
        ("probes", probes, [sys.executable, os.path.join(HERE, "probes.py"), "--top", arguments.top,
                            "--lane", arguments.lane, "--out", probes]),
        ("shift table", table, [sys.executable, "-m", "model.shift_table", "--hex", table]),
    ):
        log = os.path.join(out, name.replace(" ", "_") + ".log")
        error, _ = run(command, log, cwd=ROOT)
        if error is None and not os.path.exists(output):
            error = "no output"
        if error:
            problems.append(f"{name}: {error}, see {log}")

    # Compile and run the bench
    image = os.path.join(out, "bench.vvp")
    if problems:
        skipped.append(SIMULATION)
    else:
        step("compiling the bench with Icarus Verilog")
        compile_log = os.path.join(out, "compile.log")
        error, seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", out, "-s", "latency_tb", "-o", image,
                              os.path.join(HERE, "latency_tb.sv"), cells, arguments.top, arguments.lane] + sram_models,
                             compile_log)
        if error or not os.path.exists(image):
            problems.append(f"compile: {error or 'no image'}, see {compile_log}")
            skipped.append(SIMULATION)
        else:
            step(f"compiled in {seconds:.0f} s, simulating")
            error, seconds = run(["vvp", "-n", image, f"+table={table}"], simulation_log, limit=SIMULATION_LIMIT)
            if error:
                problems.append(f"simulation: {error}, see {simulation_log}")
            step(f"simulation ended after {seconds:.0f} s")
            ran.append(SIMULATION)
        if os.path.exists(image):
            os.remove(image)

    # Count the register stages
    step("counting register stages with OpenSTA")
    environment = dict(os.environ, LANE_NETLIST=os.path.abspath(arguments.lane))
    error, seconds = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "stages.tcl")], stages_log,
                         accepted=(0, 1), limit=STA_LIMIT, environment=environment)
    if error:
        problems.append(f"OpenSTA: {error}, see {stages_log}")
    step(f"register stages counted in {seconds:.0f} s")
    ran.append(STAGES)

    # Collect the result lines
    found = []
    for prefix, log in (("LATENCY1 ", simulation_log), ("LATENCY2 simulation ", simulation_log),
                        ("LATENCY2 netlist ", stages_log)):
        line = first_line(log, prefix)
        if line is None:
            problems.append(f"no {prefix.strip()} result in {log}")
        else:
            found.append(line)
            if not line.endswith(": PASS"):
                problems.append(line)
    errors = first_line(simulation_log, "bench: errors ")
    if errors is None:
        problems.append(f"no error count in {simulation_log}")
    elif errors != "bench: errors 0":
        problems.append(errors.replace("bench: errors", "bench errors:"))

    return write_report(out, arguments, ran, skipped, problems, found, details(simulation_log, stages_log), started)


def details(simulation_log, stages_log):
    """Pick the tables and the stage counts from the logs."""
    picked = []
    if os.path.exists(simulation_log):
        with open(simulation_log) as handle:
            for line in handle:
                if line.startswith("bench:   ") or line.startswith("bench: ERROR"):
                    picked.append(line.rstrip().replace("bench: ", "", 1))
        picked.append("")
    if os.path.exists(stages_log):
        with open(stages_log) as handle:
            for line in handle:
                if line.startswith("stages: ") and not line.startswith("stages:   ") and "reading" not in line:
                    picked.append(line.rstrip().replace("stages: ", "  ", 1))
        picked.append("")
    return picked


def write_report(out, arguments, ran, skipped, problems, found, picked, started):
    verdict = "LATENCY FAIL" if problems or len(found) != 3 else "LATENCY PASS"
    report = [
        "Fixed latencies on the gate-level netlists",
        "",
        f"Top netlist:  {arguments.top}",
        f"Lane netlist: {arguments.lane}",
        "",
        "Run:",
    ]
    for text in ran or ["nothing"]:
        report.extend(wrap(text))
    report.append("Not run:")
    for text in skipped + [NEVER]:
        report.extend(wrap(text))
    report.append("")
    if found:
        report.extend(found + [""])
    report.extend(picked)
    if problems:
        report.extend([f"problem: {problem}" for problem in problems] + [""])
    report.append(f"run time {time.time() - started:.0f} s")
    report.append(verdict)
    path = os.path.join(out, "report.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in found:
        print(line, flush=True)
    for problem in problems:
        step(f"problem: {problem}")
    step(f"report in {path}")
    print(verdict, flush=True)
    return 0 if verdict == "LATENCY PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
