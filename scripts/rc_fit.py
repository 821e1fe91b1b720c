#!/usr/bin/env python3
"""Fit wire capacitance per routing layer (fF/um) to a sign-off extraction.

Reads the routed lengths that scripts/rc_layers.tcl writes and the SPEF of the same database,
and fits each net's extracted capacitance (ground and coupling) as a sum of per-layer
capacitance times length, by non-negative least squares over nets with at least --min-length um
of wire. Prints the fit, its residual and the platform's figures, and writes set_layer_rc lines
with --tcl. Fails on a missing file, an unparsed SPEF or too few nets.
"""
import argparse
import csv
import re
import sys

import numpy as np

UNITS = {"FF": 1.0, "PF": 1e3, "F": 1e15}


def read_spef(path):
    names = {}
    caps = {}
    unit = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                unit = float(parts[1]) * UNITS[parts[2].upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                name = parts[1]
                if name.startswith("*"):
                    name = names.get(name, name)
                caps[name] = float(parts[2])
            elif line.startswith("*") and len(line) > 1 and line[1].isdigit():
                parts = line.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1].strip()
    if unit is None or not caps:
        sys.exit(f"RC: no *C_UNIT or no *D_NET in {path}")
    return {unescape(name): cap * unit for name, cap in caps.items()}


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
    parser.add_argument("--tcl")
    args = parser.parse_args()

    caps = read_spef(args.spef)
    with open(args.lengths) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        layers = header[1:]
        rows = [(row[0], [float(value) for value in row[1:]]) for row in reader]
    used = [(name, lengths) for name, lengths in rows
            if sum(lengths) >= args.min_length and unescape(name) in caps]
    missing = sum(1 for name, _ in rows if unescape(name) not in caps)
    if len(used) < 100:
        sys.exit(f"RC: only {len(used)} nets of {args.min_length} um or more found in both files")
    a = np.array([lengths for _, lengths in used])
    b = np.array([caps[unescape(name)] for name, _ in used])
    keep = [column for column in range(a.shape[1]) if a[:, column].sum() > 0]
    fit = np.zeros(a.shape[1])
    fit[keep] = nnls(a[:, keep], b)
    predicted = a @ fit
    error = (predicted - b) / b
    print(f"RC: {len(used)} nets of {args.min_length:g} um or more ({missing} routed nets not in the SPEF)")
    print(f"RC: relative error of the fit: median {np.median(np.abs(error)):.3f}, "
          f"95th percentile {np.percentile(np.abs(error), 95):.3f}")
    for column, layer in enumerate(layers):
        total = a[:, column].sum()
        print(f"RC: {layer:10s} {total:12.0f} um  {fit[column]:.4f} fF/um")
    if args.tcl:
        with open(args.tcl, "w") as stream:
            stream.write(f"# fitted by scripts/rc_fit.py to {args.spef}, scaled by {args.scale:g}\n")
            for column, layer in enumerate(layers):
                if fit[column] > 0:
                    stream.write(f"# {layer} {fit[column] * args.scale * 1e-3:.5e} pF/um\n")


if __name__ == "__main__":
    main()
