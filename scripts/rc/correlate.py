#!/usr/bin/env python3
"""Global-route estimate against extraction, net by net and layer by layer."""
import argparse
import csv
import re
import statistics
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_spef(path):
    # total capacitance (pF) and summed resistance (ohm) of each net
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = names.get(name, name).replace("\\", "")
                nets[net] = [float(total) * units["C"], 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "names" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split()[:2]
                names[key] = name
            elif line.startswith("*"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * units["R"]
    if not nets:
        sys.exit(f"rc_correlation: no net in {path}")
    return nets


def read_lengths(path):
    lengths = {}
    vias = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            net = row["net"].replace("\\", "")
            lengths.setdefault(net, {})[row["layer"]] = float(row["length_um"])
            vias[net] = int(row["vias"])
    if not lengths:
        sys.exit(f"rc_correlation: no routed length in {path}")
    return lengths, vias


def fit(nets, lengths, vias, column):
    # per-layer value per um and per via by least squares over the routed nets
    names = [n for n in nets if n in lengths and sum(lengths[n].values()) > 20]
    matrix = numpy.array([[lengths[n].get(layer, 0.0) for layer in LAYERS] + [vias[n]] for n in names])
    target = numpy.array([nets[n][column] for n in names])
    used = matrix.sum(axis=0) > 0
    values = numpy.zeros(len(LAYERS) + 1)
    values[used] = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)[0]
    return dict(zip(LAYERS + ["via"], values)), len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--min-length", type=float, default=50.0)
    parser.add_argument("--share", type=float, default=0.8)
    args = parser.parse_args()

    estimate = read_spef(args.estimate)
    slow = read_spef(args.slow)
    fast = read_spef(args.fast)
    lengths, vias = read_lengths(args.lengths)

    # nets mostly on one layer
    by_layer = {layer: [] for layer in LAYERS}
    for net, layers in lengths.items():
        total = sum(layers.values())
        if total < args.min_length or net not in estimate or net not in slow or net not in fast:
            continue
        layer, length = max(layers.items(), key=lambda item: item[1])
        if length < args.share * total or estimate[net][0] <= 0 or estimate[net][1] <= 0:
            continue
        by_layer[layer].append((estimate[net], slow[net], fast[net]))

    print(f"Nets of at least {args.min_length:.0f} um with {args.share:.0%} of their routed length on one layer")
    print(f"{'layer':6} {'nets':>6} {'C slow/est':>11} {'C fast/est':>11} {'R slow/est':>11} {'R fast/est':>11}")
    for layer in LAYERS:
        rows = by_layer[layer]
        if not rows:
            continue
        ratio = lambda side, column: statistics.median(r[side][column] / r[0][column] for r in rows)
        print(f"{layer:6} {len(rows):6d} {ratio(1, 0):11.3f} {ratio(2, 0):11.3f} {ratio(1, 1):11.3f} {ratio(2, 1):11.3f}")
    if not any(by_layer.values()):
        sys.exit("rc_correlation: no net qualifies")

    print()
    print("Values per um and per via fitted over the routed lengths (capacitance pF, resistance ohm)")
    fitted = {}
    for name, nets in (("est", estimate), ("slow", slow), ("fast", fast)):
        fitted[f"{name} C"] = fit(nets, lengths, vias, 0)
        fitted[f"{name} R"] = fit(nets, lengths, vias, 1)
    print(f"{fitted['slow C'][1]} nets of over 20 um")
    print(f"{'layer':6} " + " ".join(f"{name:>11}" for name in fitted))
    for layer in LAYERS + ["via"]:
        print(f"{layer:6} " + " ".join(f"{fitted[name][0][layer]:11.4g}" for name in fitted))

if __name__ == "__main__":
    main()
