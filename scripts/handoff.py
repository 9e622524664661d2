#!/usr/bin/env python3
"""Gathers the hand-off views, checks the merged GDS and writes the manifest (make handoff)."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def pairs(items):
    found = []
    for item in items:
        destination, _, source = item.partition("=")
        if not destination or not source:
            fail(f"{item} is not DESTINATION=SOURCE")
        found.append((destination, source))
    return found


def lacking(path):
    path = Path(path)
    if not path.is_file():
        return "missing"
    if path.stat().st_size == 0:
        return "empty"
    return ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# Copies

def copy(args):
    found = pairs(args.pairs)
    problems = [f"{source} is {lacking(source)}" for _, source in found if lacking(source)]
    if problems:
        fail("inputs not ready, nothing copied:\n  " + "\n  ".join(problems))
    for destination, source in found:
        target = Path(args.out) / destination
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        print(f"{destination} from {source}")


# GDS

def macro_instances(netlist):
    """Instance count of each macro master in a netlist written by OpenROAD."""
    text = Path(netlist).read_text()
    counts = {}
    for master in re.findall(r"^\s*(dtwa_part|sky130_sram_\w+)\s+\S+\s*\(", text, re.M):
        counts[master] = counts.get(master, 0) + 1
    return counts


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def macro_faults(layout, top, expected, references):
    """Faults of the macros placed in the top cell, as (kind, text), against their own GDS."""
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    faults = []
    for master, count in sorted(expected.items()):
        if placed.get(master, 0) != count:
            faults.append(("count", f"{master}: {placed.get(master, 0)} instances in the GDS, {count} in the netlist"))
            continue
        cell = layout.cell(master)
        if cell.is_empty() or cell.bbox().empty():
            faults.append(("empty", f"{master}: the cell is empty"))
            continue
        reference_layout, reference = references[master]
        here, there = cell.dbbox(), reference.dbbox()
        if max(abs(a - b) for a, b in zip((here.left, here.bottom, here.right, here.top),
                                           (there.left, there.bottom, there.right, there.top))) > 0.001:
            faults.append(("outline", f"{master}: outline {here} differs from {there} in its own GDS"))
        elif master == "dtwa_part" and (own_shapes(layout, cell) != own_shapes(reference_layout, reference)
                                        or cell.child_instances() != reference.child_instances()):
            faults.append(("content", f"{master}: its shapes or instances differ from the partition GDS handed off"))
    return faults


def gds(args):
    import klayout.db as db

    expected = macro_instances(args.netlist)
    if not expected:
        fail(f"{args.netlist} instantiates no partition or SRAM")
    sources = {name: Path(args.sram_gds) / f"{name}.gds" for name in expected if name.startswith("sky130_sram_")}
    sources["dtwa_part"] = Path(args.part_gds)
    references = {}
    for name, path in sources.items():
        reference_layout = db.Layout()
        reference_layout.read(str(path))
        if not reference_layout.has_cell(name):
            fail(f"{path} holds no cell {name}")
        references[name] = (reference_layout, reference_layout.cell(name))
    part_layout, part_cell = references["dtwa_part"]
    if len(part_layout.top_cells()) != 1 or part_cell.is_empty():
        fail(f"{args.part_gds} must hold the one top cell dtwa_part with its layout")

    layout = db.Layout()
    layout.read(args.top_gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        names = [cell.name for cell in tops]
        fail(f"{args.top_gds} has {len(names)} top cells ({', '.join(names[:4])}), expected {args.top} alone")
    top = tops[0]
    faults = macro_faults(layout, top, expected, references)
    if any(kind != "empty" for kind, _ in faults):
        fail("the top GDS does not match its macros:\n  " + "\n  ".join(text for _, text in faults))

    # The flow's stream-out normally merges every macro. Where it left a
    # macro's cell empty, the macro's own GDS is read over it. Kit cells of
    # the same name in the partition's GDS overwrite identical ones.
    if faults:
        print("handoff: merging macro layouts into the top GDS:\n  " + "\n  ".join(text for _, text in faults))
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        for path in sources.values():
            layout.read(str(path), options)
        faults = macro_faults(layout, top, expected, references)
        if faults or len(layout.top_cells()) != 1:
            fail("the top GDS is incomplete after merging:\n  " + "\n  ".join(text for _, text in faults))
        layout.write(args.top_gds)
    for master, count in sorted(expected.items()):
        print(f"{args.top_gds}: {count} x {master}, layout present")


# Manifest

def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def run_summary(name, folder):
    report_path = Path(folder) / "report.json"
    if lacking(report_path):
        fail(f"{report_path} is {lacking(report_path)}: the sign-off of {name} has not run")
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    failed = [check for check, result in checks.items() if result.get("status") in ("fail", "error")]
    still_open = [check for check, result in checks.items() if result.get("status") == "open"]
    line = f"SIGNOFF {report.get('verdict')} {report.get('name')}"
    if failed:
        line += f", failed: {', '.join(failed)}"
    if still_open:
        line += f", open: {', '.join(still_open)}"
    written = datetime.datetime.fromtimestamp(report_path.stat().st_mtime, datetime.timezone.utc)
    return report, f"{line} ({os.path.relpath(report_path)}, {written:%Y-%m-%d %H:%M} UTC)"


def manifest(args):
    out = Path(args.out)
    found = pairs(args.pairs)
    problems = [f"{destination} is {lacking(out / destination)}" for destination, _ in found if lacking(out / destination)]
    if problems:
        fail("views missing from the hand-off:\n  " + "\n  ".join(problems))

    runs = {}
    lines = ["thornaby-dtwa hand-off", ""]
    head = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line]
    state = f"tree dirty, changed: {', '.join(changed)}" if changed else "tree clean"
    lines.append(f"commit  {head} ({state})")
    for item in args.run:
        name, _, folder = item.partition("=")
        runs[name], summary = run_summary(name, folder)
        lines.append(f"run     {summary}")

    # Every source that a run read must be the file that it judged.
    judged = []
    for source in [source for _, source in found] + args.judged:
        key = os.path.relpath(source)
        for name, report in runs.items():
            recorded = report.get("inputs", {}).get(key)
            if recorded is None:
                continue
            if recorded != sha256(source):
                fail(f"{key} is not the file that the sign-off run of {name} judged")
            judged.append(key)
    lines.append("")
    lines.append("Sources that a sign-off run read, each unchanged since: " + (", ".join(sorted(set(judged))) or "none"))
    lines.append("")

    rows = [("file", "bytes", "sha256", "run", "source")]
    for destination, source in found:
        level = destination.split("/")[0]
        run = level if level in runs else "both" if destination == "clock_report.rst" else "-"
        path = out / destination
        digest = sha256(path)
        origin = os.path.relpath(source)
        if Path(source).suffix == path.suffix and digest != sha256(source):
            origin += ", rewritten by the hand-off"
        rows.append((destination, str(path.stat().st_size), digest[:16], run, origin))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("copy", help="copy views after checking that every source holds something")
    step.add_argument("out")
    step.add_argument("pairs", nargs="+", metavar="DESTINATION=SOURCE")
    step.set_defaults(handler=copy)

    step = commands.add_parser("gds", help="check that the top GDS holds every macro's layout, merging where not")
    step.add_argument("top_gds")
    step.add_argument("--top", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--part-gds", required=True)
    step.add_argument("--sram-gds", required=True, help="folder of the kit's SRAM GDS")
    step.set_defaults(handler=gds)

    step = commands.add_parser("manifest", help="check every view and write MANIFEST.txt")
    step.add_argument("out")
    step.add_argument("pairs", nargs="+", metavar="DESTINATION=SOURCE")
    step.add_argument("--run", action="append", default=[], metavar="NAME=FOLDER", help="a sign-off output folder")
    step.add_argument("--judged", action="append", default=[], metavar="PATH", help="another file a run must have read as it is")
    step.set_defaults(handler=manifest)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
