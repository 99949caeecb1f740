#!/usr/bin/env python3
"""ECO rounds on a routed level, each judged by sign-off's extraction."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CHECKS = "parasitics,slack,electrical,clocks"


def run(command, log):
    print(f"eco: {' '.join(command) if isinstance(command, list) else command}", flush=True)
    with open(log, "a") as out:
        status = subprocess.run(command, shell=isinstance(command, str), stdout=out, stderr=subprocess.STDOUT)
    return status.returncode


def measure(args, results, out, log):
    """Extract and time a database with the sign-off command; return its figures."""
    run([args.signoff, "run", args.toml, "-D", f"results={results}", "--only", CHECKS,
         "-j", str(args.jobs), "--out", str(out)], log)
    report = out / "report.json"
    if not report.exists():
        sys.exit(f"eco: no sign-off report in {out}")
    data = json.loads(report.read_text())
    figures = data["figures"]
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if key not in figures:
            sys.exit(f"eco: {report} has no {key}")
    over = 0
    for name in ("electrical", "clocks"):
        check = data["checks"].get(name)
        if check is None:
            sys.exit(f"eco: {report} has no {name} check")
        for item in check["items"]:
            if item["status"] == "pass":
                continue
            found = re.match(r"(\d+) pins? over", item["text"])
            over += int(found.group(1)) if found else 1
    spef = sorted((out / "parasitics").glob("*.spef"))
    if len(spef) != 3:
        sys.exit(f"eco: {out}/parasitics holds {len(spef)} SPEF files, not 3")
    return {"setup": figures["setup_slack_ns"], "hold": figures["hold_slack_ns"], "over": over}


def slack_kept(new, old, setup_target, hold_target):
    """A round may lose no slack class by over 5 ps against its start."""
    return not (new["setup"] < min(old["setup"], setup_target) - 0.005
                or new["hold"] < min(old["hold"], hold_target) - 0.005)


def rank(figures, setup_target, hold_target):
    """Fewest misses first, then the most slack below the targets."""
    misses = figures["over"] + (figures["setup"] < 0) + (figures["hold"] < 0)
    return (misses, -min(figures["setup"] - setup_target, 0) - min(figures["hold"] - hold_target, 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True)
    parser.add_argument("--orfs", required=True, help="ORFS make command without FLOW_VARIANT")
    parser.add_argument("--results-root", required=True, help="results folder of the level, above the variants")
    parser.add_argument("--base", required=True, help="results folder of the routed database")
    parser.add_argument("--final", default="eco")
    parser.add_argument("--work", required=True, help="folder for each round's measurements")
    parser.add_argument("--rounds", type=int, default=2)
    parser.add_argument("--round-vars", default="", help="variables for each round's script")
    parser.add_argument("--restore", default="", help="script run on the kept database before its final stage")
    parser.add_argument("--hold-target", type=float, default=0.0)
    parser.add_argument("--setup-target", type=float, default=0.0)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    root = Path(args.results_root)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    log = work / "rounds.log"
    table = []

    # Measure the routed database
    start = Path(args.base)
    start_figures = measure(args, start, work / "round0", log)
    start_round = 0
    table.append((0, start.name, start_figures, "start"))
    candidates = [(rank(start_figures, args.setup_target, args.hold_target), 0, start, start_figures)]
    print(f"eco: start {start_figures}", flush=True)

    # Repair, route and judge each round
    rounds = args.rounds if rank(start_figures, args.setup_target, args.hold_target) != (0, 0) else 0
    for number in range(1, rounds + 1):
        variant = f"{args.final}{number}"
        results = root / variant
        if results.exists():
            shutil.rmtree(results)
        results.mkdir(parents=True)
        shutil.copy(start / "6_final.sdc", results / "6_1_fill.sdc")
        shutil.copy(start / "6_final.sdc", results / "6_final.sdc")
        orfs = f"{args.orfs} FLOW_VARIANT={variant}"
        parasitics = (work / f"round{start_round}" / "parasitics").resolve()
        status = run(f"{orfs} run RUN_SCRIPT={Path('flow/common/eco_round.tcl').resolve()} RUN_LOG_NAME_STEM=6_0_eco "
                     f"ECO_START_ODB={(start / '6_final.odb').resolve()} ECO_PARASITICS={parasitics} "
                     f"{args.round_vars}", log)
        # Take the round's database as it is for the measurement; only the kept
        # one goes through the final stage.
        if status == 0:
            shutil.copy(results / "6_1_fill.odb", results / "6_final.odb")
        if status != 0:
            table.append((number, variant, None, "failed"))
            print(f"eco: round {number} failed; see {log}", flush=True)
            break
        figures = measure(args, results, work / f"round{number}", log)
        kept = slack_kept(figures, start_figures, args.setup_target, args.hold_target)
        table.append((number, variant, figures, "slack kept" if kept else "slack lost, dropped"))
        print(f"eco: round {number} {figures} {'slack kept' if kept else 'slack lost, dropped'}", flush=True)
        if not kept:
            break
        candidates.append((rank(figures, args.setup_target, args.hold_target), number, results, figures))
        start, start_figures, start_round = results, figures, number
        if rank(figures, args.setup_target, args.hold_target) == (0, 0):
            print(f"eco: round {number} leaves nothing to repair", flush=True)
            break

    # Choose the best database
    # A round whose slack held but whose slew or capacitance came out worse
    # starts the next round, whose repair sees its wires; the final choice is
    # the database with the fewest misses.
    candidates.sort(key=lambda entry: (entry[0], -entry[1]))
    _, best_round, best, best_figures = candidates[0]
    table.append(("chosen", best.name, best_figures, f"round {best_round}"))

    # Give the kept database its final stage and GDS
    final = root / args.final
    if final.exists():
        shutil.rmtree(final)
    final.mkdir(parents=True)
    source = "6_1_fill" if best_round else "6_final"
    shutil.copy(best / f"{source}.odb", final / "6_1_fill.odb")
    shutil.copy(best / "6_final.sdc", final / "6_1_fill.sdc")
    shutil.copy(best / "6_final.sdc", final / "6_final.sdc")
    orfs = f"{args.orfs} FLOW_VARIANT={args.final}"
    steps = []
    if args.restore:
        steps.append(f"{orfs} run RUN_SCRIPT={Path(args.restore).resolve()} RUN_LOG_NAME_STEM=6_0_restore")
    steps += [f"{orfs} do-6_report", f"{orfs} do-gds"]
    for step in steps:
        if run(step, log) != 0:
            sys.exit(f"eco: final stage failed; see {log}")

    # Write the rounds' table
    with open(work / "rounds.txt", "w") as out:
        out.write("round variant setup_ns hold_ns pins_over result\n")
        for number, variant, figures, result in table:
            if figures is None:
                out.write(f"{number} {variant} - - - {result}\n")
            else:
                out.write(f"{number} {variant} {figures['setup']:.3f} {figures['hold']:.3f} {figures['over']} {result}\n")
    print((work / "rounds.txt").read_text(), flush=True)
    print(f"eco: kept round {best_round}", flush=True)


if __name__ == "__main__":
    main()
