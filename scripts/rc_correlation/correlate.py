#!/usr/bin/env python3
"""Estimated against extracted slack"""

import argparse
import os
import statistics
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SOURCES = {
    "new": "estimate with the new per-corner RC",
    "stock": "estimate with the platform's setRC.tcl",
    "signoff": "sign-off's SPEF",
}
SESSION_SECONDS = 3600
PRINT_LOCK = threading.Lock()
CLOSING_KEYS = {"corner", "source", "estimate", "unannotated", "endpoints"}


class CorrelationError(Exception):
    pass


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise CorrelationError(f"{what} {path}: no such file")
    return path.resolve()


def read_slacks(path):
    """Endpoint slacks in ns from a session's file, and how they were had; unconstrained endpoints are left out."""
    if not path.is_file():
        raise CorrelationError(f"{path}: no such file")
    slacks, seen, complete, closing = {}, set(), None, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# complete "):
            words = line.split()[2:]
            closing = dict(zip(words[::2], words[1::2]))
            if len(words) % 2 or set(closing) != CLOSING_KEYS or not closing["unannotated"].isdigit() \
                    or not closing["endpoints"].isdigit():
                raise CorrelationError(f"{path}:{number}: unreadable closing line '{line}'")
            complete = int(closing["endpoints"])
            continue
        if complete is not None:
            raise CorrelationError(f"{path}:{number}: text after the closing line")
        name, _, value = line.rpartition(" ")
        if not name:
            raise CorrelationError(f"{path}:{number}: unreadable line '{line}'")
        if name in seen:
            raise CorrelationError(f"{path}:{number}: {name} twice")
        seen.add(name)
        if value == "unconstrained":
            continue
        try:
            slacks[name] = float(value)
        except ValueError:
            raise CorrelationError(f"{path}:{number}: unreadable slack '{value}'") from None
    if complete is None:
        raise CorrelationError(f"{path}: no closing line, so the session did not finish")
    if complete != len(slacks):
        raise CorrelationError(f"{path}: closing line counts {complete} endpoints, the file holds {len(slacks)}")
    if not slacks:
        raise CorrelationError(f"{path}: no constrained endpoint")
    return slacks, {"estimate": closing["estimate"], "unannotated": int(closing["unannotated"])}


def compare(slacks, count):
    """Differences of each estimate from sign-off on sign-off's worst endpoints."""
    reference = slacks["signoff"]
    if len(reference) < count:
        raise CorrelationError(f"sign-off's SPEF gives {len(reference)} constrained endpoints, fewer than {count}")
    worst = sorted(reference, key=lambda name: (reference[name], name))[:count]
    rows = []
    for name in worst:
        row = {"endpoint": name, "signoff": reference[name]}
        for source in ("new", "stock"):
            if name not in slacks[source]:
                raise CorrelationError(f"{name} has no slack with the {source} estimate")
            row[source] = slacks[source][name]
        rows.append(row)
    figures = {}
    for source in SOURCES:
        figures[f"{source}_wns"] = min(slacks[source].values())
    for source in ("new", "stock"):
        differences = [row[source] - row["signoff"] for row in rows]
        figures[f"{source}_mean"] = statistics.mean(differences)
        figures[f"{source}_worst"] = max(differences, key=lambda value: (abs(value), value))
        figures[f"{source}_optimistic"] = sum(1 for value in differences if value > 0)
    return rows, figures


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)


def run_session(session):
    corner, source, environment, log = session
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(HERE / "slack.tcl")]
    say(f"rc_correlation: {corner} corner, {SOURCES[source]}: started")
    start = time.time()
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, env=os.environ | environment, stdout=stream, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            return f"{corner} {source}: timed out after {SESSION_SECONDS} s, see {log}"
        except FileNotFoundError:
            return "openroad is not on PATH"
    text = log.read_text()
    failed = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or failed:
        return f"{corner} {source}: openroad failed (exit {result.returncode}), see {log}"
    say(f"rc_correlation: {corner} corner, {SOURCES[source]}: done in {time.time() - start:.0f} s")
    return None


def sessions(args, out):
    common = {
        "RC_ODB": str(args.odb), "RC_SDC": " ".join(args.sdc), "RC_ROOT": str(args.root),
        "RC_VARS": " ".join(f"{name} {value}" for name, value in args.var),
    }
    if args.placement:
        common["RC_PLACEMENT"] = "1"
    planned = []
    for corner, spef, libs in args.corner:
        base = common | {"RC_CORNER": corner, "RC_LIBS": " ".join(str(lib) for lib in libs)}
        planned.append((corner, "signoff", base | {"RC_SOURCE": "spef", "RC_SPEF": str(spef)}))
        planned.append((corner, "new", base | {"RC_SOURCE": "estimate", "RC_SETTINGS": str(args.new_rc)}))
        planned.append((corner, "stock", base | {"RC_SOURCE": "estimate", "RC_SETTINGS": str(args.stock_rc)}))
    return [(corner, source, environment | {"RC_OUT": str(out / corner / f"{source}.slack")},
             out / corner / f"{source}.log") for corner, source, environment in planned]


def corner_argument(values):
    if len(values) < 3:
        raise CorrelationError("--corner takes a name, sign-off's SPEF and at least one Liberty file")
    corner, spef, *libs = values
    return corner, existing(spef, f"corner {corner}: SPEF"), [existing(lib, f"corner {corner}: Liberty") for lib in libs]


def variable(text):
    name, equals, value = text.partition("=")
    if not equals or not name:
        raise argparse.ArgumentTypeError(f"{text}: expected NAME=VALUE")
    return name, value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, help="routed database")
    parser.add_argument("--sdc", action="append", default=[], help="SDC file, relative to --root; repeat for more")
    parser.add_argument("--corner", nargs="+", action="append", default=[], metavar="ITEM",
                        help="corner name, sign-off's SPEF of it, then its Liberty files; repeat for each corner "
                             "(with --from-results, the name alone)")
    parser.add_argument("--placement", action="store_true",
                        help="estimate from placement even where the database holds global route guides")
    parser.add_argument("--new-rc", type=Path, default=ROOT / "flow/common/layer_rc.tcl")
    parser.add_argument("--stock-rc", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/setRC.tcl")
    parser.add_argument("--var", type=variable, action="append", default=[], metavar="NAME=VALUE",
                        help="Tcl and environment variable for the SDC, such as SIGNOFF_MODE=func")
    parser.add_argument("--root", type=Path, default=ROOT, help="folder that the SDC is read from")
    parser.add_argument("--paths", type=int, default=100, help="sign-off's worst endpoints to compare")
    parser.add_argument("--jobs", type=int, default=3, help="openroad sessions at once, one thread each")
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions and the summary")
    parser.add_argument("--from-results", action="store_true", help="summarise the slack files already in --out")
    args = parser.parse_args()

    try:
        if not args.corner:
            raise CorrelationError("no --corner given")
        names = [values[0] for values in args.corner]
        if len(set(names)) != len(names):
            raise CorrelationError("a corner is given twice")
        if args.paths < 1:
            raise CorrelationError("--paths must be at least 1")
        out = args.out.resolve()
        (out / "summary.txt").unlink(missing_ok=True)
        if not args.from_results:
            args.corner = [corner_argument(values) for values in args.corner]
            if args.odb is None or not args.sdc:
                raise CorrelationError("--odb and --sdc are needed")
            args.odb = existing(args.odb, "database")
            args.root = args.root.resolve()
            for sdc in args.sdc:
                existing(args.root / sdc, "SDC")
            args.new_rc = existing(args.new_rc, "new RC settings")
            args.stock_rc = existing(args.stock_rc, "stock RC settings")
            out.mkdir(parents=True, exist_ok=True)
            planned = sessions(args, out)
            for _, _, environment, _ in planned:
                Path(environment["RC_OUT"]).unlink(missing_ok=True)
            print(f"rc_correlation: {len(planned)} sessions, {args.jobs} at once", flush=True)
            with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
                failures = [failure for failure in pool.map(run_session, planned) if failure]
            if failures:
                raise CorrelationError("; ".join(failures))
        lines = [f"Late slack (setup, recovery, clock gating) of sign-off's worst {args.paths} endpoints, "
                 "estimates against sign-off's SPEF",
                 "Differences are estimate less sign-off in ns; positive is optimistic.", ""]
        header = (f"{'corner':8} {'signoff WNS':>11} {'new WNS':>8} {'new mean':>9} {'new worst':>10} {'optimistic':>10}"
                  f" {'stock WNS':>9} {'stock mean':>10} {'stock worst':>11} {'optimistic':>10}")
        lines += [header, "-" * len(header)]
        tables, notes, estimates = [], [], set()
        for corner in names:
            slacks = {}
            for source in SOURCES:
                slacks[source], how = read_slacks(out / corner / f"{source}.slack")
                if source != "signoff":
                    estimates.add(how["estimate"])
                if how["unannotated"]:
                    notes.append(f"{corner}, {SOURCES[source]}: {how['unannotated']} drivers of loaded nets without "
                                 "parasitics")
            rows, figures = compare(slacks, args.paths)
            lines.append(
                f"{corner:8} {figures['signoff_wns']:11.3f} {figures['new_wns']:8.3f} {figures['new_mean']:+9.3f}"
                f" {figures['new_worst']:+10.3f} {figures['new_optimistic']:>10}"
                f" {figures['stock_wns']:9.3f} {figures['stock_mean']:+10.3f} {figures['stock_worst']:+11.3f}"
                f" {figures['stock_optimistic']:>10}")
            table = ["endpoint\tsignoff_ns\tnew_ns\tstock_ns"]
            table += [f"{row['endpoint']}\t{row['signoff']:.4f}\t{row['new']:.4f}\t{row['stock']:.4f}" for row in rows]
            tables.append((corner, table))
    except CorrelationError as error:
        print(f"rc_correlation: FAILED: {error}", file=sys.stderr)
        return 1

    for corner, table in tables:
        (out / corner / "paths.tsv").write_text("\n".join(table) + "\n")
    lines.insert(2, "Estimates: " + ", ".join(f"estimate_parasitics -{kind}" for kind in sorted(estimates)))
    lines += [""] + (notes or ["Every driver of a loaded net carried parasitics in every session."])
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"rc_correlation: summary in {out / 'summary.txt'}, endpoints in {out}/CORNER/paths.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
