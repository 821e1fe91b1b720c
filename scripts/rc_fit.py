#!/usr/bin/env python3
"""Fit wire capacitance (fF/um) or resistance (ohm/um) per routing layer to a sign-off extraction.

Reads the routed lengths that scripts/rc_layers.tcl writes and the SPEF of the same database,
and fits each net's extracted capacitance (ground and coupling) as a sum of per-layer
capacitance times length, by non-negative least squares over nets with at least --min-length um
of wire. With --resistance it fits the sum of the net's extracted resistors instead, as per-layer
resistance times length plus a fixed resistance for each pin of the net (the vias down to it).
Prints the fit and its residual, and writes the figures with --tcl. Fails on a missing file, an
unparsed SPEF or too few nets.
"""
import argparse
import csv
import re
import sys

import numpy as np

UNITS = {"FF": 1.0, "PF": 1e3, "F": 1e15}


R_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Per net: total capacitance (fF), sum of resistors (ohm) and number of pins."""
    names = {}
    nets = {}
    unit = None
    r_unit = None
    name = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                unit = float(parts[1]) * UNITS[parts[2].upper()]
            elif line.startswith("*R_UNIT"):
                parts = line.split()
                r_unit = float(parts[1]) * R_UNITS[parts[2].upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                name = parts[1]
                if name.startswith("*"):
                    name = names.get(name, name)
                nets[name] = [float(parts[2]), 0.0, 0]
                section = None
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.split()[0]
            elif line.startswith("*END"):
                name = None
                section = None
            elif name is not None and section == "*CONN" and line.startswith(("*I", "*P")):
                nets[name][2] += 1
            elif name is not None and section == "*RES" and line.strip():
                parts = line.split()
                if len(parts) != 4:
                    sys.exit(f"RC: unparsed resistor in {path}: {line.strip()}")
                nets[name][1] += float(parts[3])
            elif line.startswith("*") and len(line) > 1 and line[1].isdigit() and name is None:
                parts = line.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1].strip()
    if unit is None or r_unit is None or not nets:
        sys.exit(f"RC: no *C_UNIT, no *R_UNIT or no *D_NET in {path}")
    return {unescape(name): (cap * unit, res * r_unit, pins) for name, (cap, res, pins) in nets.items()}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def nnls(a, b):
    """Projected least squares: drop layers whose coefficient comes out negative."""
    active = list(range(a.shape[1]))
    while True:
        x, *_ = np.linalg.lstsq(a[:, active], b, rcond=None)
        if (x >= 0).all():
            full = np.zeros(a.shape[1])
            full[active] = x
            return full
        active = [column for column, value in zip(active, x) if value >= 0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lengths")
    parser.add_argument("spef")
    parser.add_argument("--min-length", type=float, default=50.0)
    parser.add_argument("--scale", type=float, default=1.0, help="factor applied to the fit in --tcl")
    parser.add_argument("--resistance", action="store_true", help="fit resistance instead of capacitance")
    parser.add_argument("--tcl")
    args = parser.parse_args()

    nets = read_spef(args.spef)
    with open(args.lengths) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        layers = header[1:]
        rows = [(row[0], [float(value) for value in row[1:]]) for row in reader]
    used = [(name, lengths) for name, lengths in rows
            if sum(lengths) >= args.min_length and unescape(name) in nets]
    missing = sum(1 for name, _ in rows if unescape(name) not in nets)
    if len(used) < 100:
        sys.exit(f"RC: only {len(used)} nets of {args.min_length} um or more found in both files")
    a = np.array([lengths for _, lengths in used])
    if args.resistance:
        layers = layers + ["per pin"]
        a = np.hstack([a, np.array([[nets[unescape(name)][2]] for name, _ in used])])
        b = np.array([nets[unescape(name)][1] for name, _ in used])
        if not (b > 0).all():
            sys.exit(f"RC: {int((b <= 0).sum())} nets without resistors in {args.spef}")
    else:
        b = np.array([nets[unescape(name)][0] for name, _ in used])
    keep = [column for column in range(a.shape[1]) if a[:, column].sum() > 0]
    fit = np.zeros(a.shape[1])
    fit[keep] = nnls(a[:, keep], b)
    predicted = a @ fit
    error = (predicted - b) / b
    print(f"RC: {len(used)} nets of {args.min_length:g} um or more ({missing} routed nets not in the SPEF)")
    print(f"RC: relative error of the fit: median {np.median(np.abs(error)):.3f}, "
          f"95th percentile {np.percentile(np.abs(error), 95):.3f}")
    unit = "ohm/um" if args.resistance else "fF/um"
    for column, layer in enumerate(layers):
        total = a[:, column].sum()
        if layer == "per pin":
            print(f"RC: {layer:10s} {total:12.0f} pins {fit[column]:.4f} ohm")
        else:
            print(f"RC: {layer:10s} {total:12.0f} um  {fit[column]:.4f} {unit}")
    routed = [column for column, layer in enumerate(layers) if layer != "per pin"]
    weighted = (a[:, routed].sum(axis=0) @ fit[routed]) / a[:, routed].sum()
    print(f"RC: weighted by routed length {weighted:.4f} {unit}")
    if args.tcl:
        with open(args.tcl, "w") as stream:
            stream.write(f"# fitted by scripts/rc_fit.py to {args.spef}, scaled by {args.scale:g}\n")
            for column, layer in enumerate(layers):
                if fit[column] > 0 and layer != "per pin":
                    figure = fit[column] * args.scale * 1e-3
                    stream.write(f"# {layer} {figure:.5e} {'kohm' if args.resistance else 'pF'}/um\n")


if __name__ == "__main__":
    main()
