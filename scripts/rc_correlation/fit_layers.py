#!/usr/bin/env python3
"""Layer RC fitted to an extraction"""

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent.parent


class FitError(Exception):
    pass


def read_settings(path, corner):
    """Per-layer (kohm/um, pF/um) of routed wire and per-cut kohm of one corner in the generated layer_rc.tcl."""
    if not path.is_file():
        raise FitError(f"{path}: no such file")
    layers, cuts, block, shares = {}, {}, None, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.fullmatch(r"# (\S+) is given per um of global route guide, ([\d.]+) of it routed\.", line):
            shares[match[1]] = float(match[2])
        elif match := re.fullmatch(r"\s*(slow|typ|fast) \{", line):
            block = match[1]
        elif block == corner and "set_layer_rc" in line:
            if match := re.search(r"-layer (\S+) -resistance (\S+) -capacitance (\S+)$", line):
                layers[match[1]] = (float(match[2]), float(match[3]))
            elif match := re.search(r"-via (\S+) -resistance (\S+)$", line):
                cuts[match[1]] = float(match[2])
            else:
                raise FitError(f"{path}:{number}: unreadable set_layer_rc")
    if not layers or not cuts:
        raise FitError(f"{path}: no values for corner {corner}")
    for name, share in shares.items():
        if name not in layers:
            raise FitError(f"{path}: {name} has a guide share but no values")
        layers[name] = (layers[name][0] / share, layers[name][1] / share)
    return layers, cuts


def read_lengths(path):
    if not path.is_file():
        raise FitError(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("# complete nets "):
        raise FitError(f"{path}: no closing line, so the session did not finish")
    rows = list(csv.reader(lines[:-1]))
    header, body = rows[0], rows[1:]
    if header[:2] != ["net", "kind"] or len(body) != int(lines[-1].split()[-1]):
        raise FitError(f"{path}: header or net count is wrong")
    nets = {}
    for number, row in enumerate(body, 2):
        if len(row) != len(header):
            raise FitError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
        try:
            nets[row[0].replace("\\", "")] = dict(zip(header[2:], map(float, row[2:])))
        except ValueError:
            raise FitError(f"{path}:{number}: unreadable number") from None
    return header[2:], nets


def read_spef(path):
    """Total capacitance in pF and summed resistance in kohm of each net."""
    if not path.is_file():
        raise FitError(f"{path}: no such file")
    text = path.read_text()
    units = {}
    for kind in ("C", "R"):
        match = re.search(rf"^\*{kind}_UNIT\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise FitError(f"{path}: no *{kind}_UNIT")
        scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}.get(match[2].upper())
        if scale is None:
            raise FitError(f"{path}: unit {match[2]} is not known")
        units[kind] = float(match[1]) * scale
    start = text.find("*D_NET")
    if start < 0:
        raise FitError(f"{path}: no *D_NET")
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text[:start], re.M))
    nets = {}
    for block in text[start:].split("*D_NET ")[1:]:
        head, _, rest = block.partition("\n")
        words = head.split()
        if len(words) != 2:
            raise FitError(f"{path}: unreadable *D_NET {head}")
        name = names.get(words[0].lstrip("*"), words[0]) if words[0].startswith("*") else words[0]
        resistance = 0.0
        if "*RES" in rest:
            for line in rest.split("*RES", 1)[1].split("*END", 1)[0].strip().splitlines():
                fields = line.split()
                if len(fields) != 4:
                    raise FitError(f"{path}: unreadable resistor '{line}' in {name}")
                resistance += float(fields[3])
        nets[name.replace("\\", "")] = (float(words[1]) * units["C"], resistance * units["R"])
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lengths", type=Path, required=True, help="layer_lengths.tcl's file")
    parser.add_argument("--spef", type=Path, required=True, help="the corner's extracted SPEF")
    parser.add_argument("--corner", required=True, choices=["slow", "typ", "fast"])
    parser.add_argument("--rc", type=Path, default=ROOT / "flow/common/layer_rc.tcl")
    parser.add_argument("--min-length", type=float, default=500.0, help="um of a layer needed to fit it")
    args = parser.parse_args()

    try:
        layers, cuts = read_settings(args.rc, args.corner)
        columns, routed = read_lengths(args.lengths)
        extracted = read_spef(args.spef)
        metals = [name for name in columns if name in layers]
        vias = [name for name in columns if name in cuts]
        if len(metals) + len(vias) != len(columns):
            raise FitError(f"{args.lengths}: layers {sorted(set(columns) - set(metals) - set(vias))} have no settings")
        matched = [name for name in routed if name in extracted]
        if len(matched) < 0.95 * len(routed):
            raise FitError(f"only {len(matched)} of {len(routed)} routed nets are in {args.spef}")
        lengths = numpy.array([[routed[name][metal] for metal in metals] for name in matched])
        counts = numpy.array([[routed[name][via] for via in vias] for name in matched])
        capacitance = numpy.array([extracted[name][0] for name in matched])
        resistance = numpy.array([extracted[name][1] for name in matched]) - counts @ [cuts[via] for via in vias]
    except FitError as error:
        print(f"fit_layers: FAILED: {error}", file=sys.stderr)
        return 1

    # Fit the layers with enough wire, the others taken as set
    totals = lengths.sum(axis=0)
    fitted = [index for index, total in enumerate(totals) if total >= args.min_length]
    fixed = [index for index in range(len(metals)) if index not in fitted]
    set_r = numpy.array([layers[metal][0] for metal in metals])
    set_c = numpy.array([layers[metal][1] for metal in metals])
    rest_c = capacitance - lengths[:, fixed] @ set_c[fixed]
    rest_r = resistance - lengths[:, fixed] @ set_r[fixed]
    fit_c = numpy.linalg.lstsq(lengths[:, fitted], rest_c, rcond=None)[0]
    fit_r = numpy.linalg.lstsq(lengths[:, fitted], rest_r, rcond=None)[0]

    print(f"fit_layers: {len(matched)} nets, {args.corner} corner, {args.spef}")
    print(f"{'layer':10} {'length um':>10} {'set fF/um':>9} {'fit fF/um':>9} {'set ohm/um':>10} {'fit ohm/um':>10}")
    for index, metal in enumerate(metals):
        line = f"{metal:10} {totals[index]:10.0f} {set_c[index] * 1e3:9.4f}"
        if index in fitted:
            position = fitted.index(index)
            line += f" {fit_c[position] * 1e3:9.4f} {set_r[index] * 1e3:10.4f} {fit_r[position] * 1e3:10.4f}"
        else:
            line += f" {'-':>9} {set_r[index] * 1e3:10.4f} {'-':>10}"
        print(line)
    predicted_c = lengths @ set_c
    predicted_r = lengths @ set_r
    print(f"total wire capacitance: extracted {capacitance.sum():.3f} pF, from the settings {predicted_c.sum():.3f} pF "
          f"({predicted_c.sum() / capacitance.sum() - 1:+.1%})")
    print(f"total wire resistance less vias: extracted {resistance.sum():.1f} kohm, from the settings "
          f"{predicted_r.sum():.1f} kohm ({predicted_r.sum() / resistance.sum() - 1:+.1%})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
