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
    merged = bool(faults)
    if merged:
        print("handoff: merging macro layouts into the top GDS:\n  " + "\n  ".join(text for _, text in faults))
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        for path in sources.values():
            layout.read(str(path), options)
        faults = macro_faults(layout, top, expected, references)
        if faults or len(layout.top_cells()) != 1:
            fail("the top GDS is incomplete after merging:\n  " + "\n  ".join(text for _, text in faults))

    # The stream-out writes the top's placement blockages on a layer that
    # its map does not name and that the kit does not define, given the
    # first free number (14/0), and one of them lies over the sensor
    # keep-out. Shapes of the top cell on any layer outside the map are
    # left out of the hand-off.
    known = stream_layers(args.stream_map)
    removed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if (info.layer, info.datatype) in known or shapes.is_empty():
            continue
        removed.append(f"{shapes.size()} on {info.layer}/{info.datatype}")
        shapes.clear()
    if merged or removed:
        layout.write(args.top_gds)
    if removed:
        print(f"handoff: shapes of {args.top} on layers outside the stream map left out: {', '.join(removed)}")
    for master, count in sorted(expected.items()):
        print(f"{args.top_gds}: {count} x {master}, layout present")


def stream_layers(path):
    # layer and datatype of every name in a KLayout technology's layer map
    text = Path(path).read_text()
    maps = [m.group(1) for m in re.finditer(r"<layer-map>layer_map\((.*?)\)</layer-map>", text)]
    known = set()
    for entry in re.findall(r"'([^']*)'", max(maps, key=len, default="")):
        match = re.fullmatch(r"\s*[\w.]+\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            fail(f"unread entry of the layer map in {path}: {entry}")
        known.add((int(match.group(1)), int(match.group(2))))
    if not known:
        fail(f"no layer map in {path}")
    return known


# Timing of the written constraints

VIEWS = {"ss_100C_1v60": "slow", "tt_025C_1v80": "typ", "ff_n40C_1v95": "fast"}
OUTSIDE = re.compile(r"^\s*(source|read_\w+|exec|open|load|package|cd)\b|\[\s*(exec|open|glob|file|source)\b|\$(::)?env\b|/opt/", re.M)


def signed_off(report, path, side, mode, corner):
    """The sign-off's worst slack of one side, mode and corner, from its slack check."""
    slack = report.get("checks", {}).get("slack", {})
    item = next((item for item in slack.get("items", []) if item.get("name") == f"{side}/{mode}/{corner}"), None)
    if item is None or item.get("status") == "error":
        fail(f"{path}: the slack check has no {side}/{mode}/{corner} figure" + (f" ({item.get('text')})" if item else ""))
    figure = slack.get("figures", {}).get(f"{side}_slack_{mode}_{corner}_ns", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path}: the slack check has no figure {side}_slack_{mode}_{corner}_ns")
    return figure


def port_slacks(path):
    """{port: (setup, hold)} as the writing session or the check wrote them."""
    if lacking(path):
        fail(f"{path} is {lacking(path)}")
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or not all(re.fullmatch(r"-?[0-9.]+(e[-+]?[0-9]+)?|none", value) for value in fields[1:]):
            fail(f"{path}: cannot read the line {line!r}")
        table[fields[0]] = tuple(None if value == "none" else float(value) for value in fields[1:])
    if not table:
        fail(f"{path} lists no port")
    return table


def port_misses(reference, checked, tolerance):
    """Ports whose setup or hold slack differs, and the largest difference in ns."""
    misses, apart = [], 0.0
    for port in sorted(set(reference) | set(checked)):
        if port not in reference or port not in checked:
            misses.append(f"{port} is only in the {'check' if port in checked else 'writing session'}")
            continue
        for side, want, got in zip(("setup", "hold"), reference[port], checked[port]):
            if (want is None) != (got is None):
                misses.append(f"{port} {side} is {'unconstrained' if got is None else 'constrained'} in the check only")
            elif want is not None:
                apart = max(apart, abs(got - want))
                if abs(got - want) > tolerance:
                    misses.append(f"{port} {side} {got:.4f} ns against {want:.4f} ns")
    return misses, apart


def session_inputs(args, out, level, mode, corner):
    """The files that one check session reads, each in the hand-off or the kit."""
    netlist = out / level / f"{level}.v"
    inputs = {"netlist": netlist, "spef": out / level / f"{level}_{corner}.spef", "sdc": out / level / f"{mode}_{corner}.sdc"}
    if lacking(netlist):
        fail(f"{netlist} is {lacking(netlist)}")
    inputs["libs"] = [Path(args.kit_lib) / f"sky130_fd_sc_hd__{corner}.lib"]
    for master in sorted(macro_instances(netlist)):
        if master.startswith("sky130_sram_"):
            inputs["libs"].append(Path(args.sram_lib) / f"{master}_TT_1p8V_25C.lib")
        else:
            inputs["libs"].append(out / master / f"{master}_{VIEWS[corner]}.lib")
    kit = Path(args.kit).resolve()
    for path in [inputs["netlist"], inputs["spef"], inputs["sdc"], *inputs["libs"]]:
        if lacking(path):
            fail(f"{path} is {lacking(path)}")
        if not (path.resolve().is_relative_to(out) or path.resolve().is_relative_to(kit)):
            fail(f"{path} is neither in the hand-off nor in the kit")
    if found := OUTSIDE.search(inputs["sdc"].read_text()):
        fail(f"{inputs['sdc']} reads or names something outside the hand-off: {found.group(0).strip()}")
    return inputs


def check_session(args, inputs, ports, log_path):
    """Worst setup and hold in ns from a fresh sta session, or the reason that it gave none."""
    environment = dict(os.environ, HANDOFF_TOP=inputs["netlist"].stem, HANDOFF_NETLIST=str(inputs["netlist"]),
                       HANDOFF_SPEF=str(inputs["spef"]), HANDOFF_LIBS=" ".join(map(str, inputs["libs"])),
                       HANDOFF_SDC=str(inputs["sdc"]), HANDOFF_PORTS=str(ports))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(Path(args.script).resolve())]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
        log, status = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired as stopped:
        log, status = f"{stopped.stdout or ''}{stopped.stderr or ''}\nFAIL: timed out after {args.timeout} s", 1
    log_path.write_text(log)
    found = re.findall(r"^worst setup (\S+) ns, worst hold (\S+) ns$", log, re.M)
    failed = next((line for line in log.splitlines() if line.startswith("FAIL")), None)
    if status != 0 or failed or len(found) != 1:
        return None, failed or f"status {status}, no figures"
    return tuple(float(value) for value in found[0]), None


def timing(args):
    out = Path(args.out).resolve()
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    tolerance = args.tolerance_ps / 1000
    rows = [("level", "mode", "corner", "setup sign-off", "setup hand-off", "hold sign-off", "hold hand-off", "apart (ps)",
             "ports, apart (ps)", "result")]
    problems = []
    for item in args.run:
        level, _, folder = item.partition("=")
        report_path = Path(folder) / "report.json"
        if lacking(report_path):
            fail(f"{report_path} is {lacking(report_path)}: the sign-off of {level} has not run")
        report = json.loads(report_path.read_text())
        for corner in args.corners:
            for mode in args.modes:
                inputs = session_inputs(args, out, level, mode, corner)
                expected = [signed_off(report, report_path, side, mode, corner) for side in ("setup", "hold")]
                label = f"{level} {mode} {corner}"
                checked_ports = logs / f"ports_check_{level}_{mode}_{corner}.tsv"
                log_path = logs / f"timing_{level}_{mode}_{corner}.log"
                figures, reason = check_session(args, inputs, checked_ports, log_path)
                if figures is None:
                    problems.append(f"{label}: {reason} (see {log_path})")
                    rows.append((level, mode, corner, f"{expected[0]:.4f}", "-", f"{expected[1]:.4f}", "-", "-", "-", "no figures"))
                    continue

                misses = []
                for side, want, got in zip(("setup", "hold"), expected, figures):
                    if abs(got - want) > tolerance:
                        misses.append(side)
                        problems.append(f"{label}: {side} {got:.4f} ns from the hand-off against {want:.4f} ns at sign-off, "
                                        f"{abs(got - want) * 1000:.1f} ps apart")
                apart = max(abs(got - want) for want, got in zip(expected, figures))
                # The session that wrote the SDC also wrote the slack through each port.
                reference = port_slacks(logs / f"ports_{level}_{mode}_{corner}.tsv")
                ports, port_apart = port_misses(reference, port_slacks(checked_ports), tolerance)
                if ports:
                    misses.append(f"{len(ports)} ports")
                    problems.append(f"{label}: {len(ports)} of {len(reference)} ports differ in slack from the writing session: "
                                    + "; ".join(ports[:4]))
                rows.append((level, mode, corner, f"{expected[0]:.4f}", f"{figures[0]:.4f}", f"{expected[1]:.4f}", f"{figures[1]:.4f}",
                             f"{apart * 1000:.1f}", f"{len(reference)}, {port_apart * 1000:.1f}",
                             "differs in " + " and ".join(misses) if misses else "within"))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["Worst slack in ns from the hand-off views in a fresh sta session against the sign-off's, and the slack through each port",
             f"against the writing session's, each at most {args.tolerance_ps:g} ps apart", ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    (out / "timing_check.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        fail("the hand-off constraints do not give the sign-off's slack:\n  " + "\n  ".join(problems))
    print(f"PASS: {len(rows) - 1} sessions within {args.tolerance_ps:g} ps of the sign-off")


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
        run = level if level in runs else "both" if destination in ("clock_report.rst", "timing_check.txt") else "-"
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


# Timing view limits

def view_pins(path):
    """Input and output pins of a Liberty view's cell: direction, transition limit and worst check arcs."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pins = {}
    stack = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if opened:
            kind, name = opened.groups()
            parent = next((entry for entry in reversed(stack) if entry["kind"] in ("pin", "bus")), None)
            entry = {"kind": kind, "name": name, "attributes": {}}
            if kind in ("pin", "bus"):
                entry["pin"] = {"name": name, "direction": None, "max_transition": None, "setup": None, "hold": None,
                                "min_clock_tree_path": None, "max_clock_tree_path": None,
                                "bus": parent["pin"] if parent else None}
                pins[name] = entry["pin"]
            stack.append(entry)
            continue
        if line == "}":
            if not stack:
                fail(f"{path}:{number}: unmatched closing brace")
            entry = stack.pop()
            if entry["kind"] == "timing":
                owner = next((item for item in reversed(stack) if item["kind"] in ("pin", "bus")), None)
                kind = entry["attributes"].get("timing_type", "")
                values = entry.get("values", [])
                for check in ("setup", "hold", "max_clock_tree_path"):
                    if owner and kind.startswith(check) and values:
                        worst = owner["pin"][check]
                        owner["pin"][check] = max(values) if worst is None else max(worst, max(values))
                if owner and kind == "min_clock_tree_path" and values:
                    owner["pin"][kind] = min(values)
            continue
        if not stack:
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$', line)
        values = re.match(r'^values\s*\(\s*"([^"]*)"\s*\)\s*;?$', line)
        timing = next((entry for entry in reversed(stack) if entry["kind"] == "timing"), None)
        if values and timing is not None:
            try:
                timing.setdefault("values", []).extend(float(value) for value in values.group(1).split(","))
            except ValueError:
                fail(f"{path}:{number}: unparsed values: {line}")
        elif attribute:
            key, value = attribute.group(1), attribute.group(2).strip()
            stack[-1]["attributes"][key] = value
            if stack[-1]["kind"] in ("pin", "bus") and key in ("direction", "max_transition"):
                if key == "max_transition":
                    try:
                        value = float(value)
                    except ValueError:
                        fail(f"{path}:{number}: unparsed max_transition: {line}")
                stack[-1]["pin"][key] = value
    if stack:
        fail(f"{path}: {len(stack)} groups left open at its end")
    for pin in pins.values():
        bus = pin["bus"]
        if bus:
            pin["direction"] = pin["direction"] or bus["direction"]
            if pin["max_transition"] is None:
                pin["max_transition"] = bus["max_transition"]
    # A bus is judged through its bits where it has them
    buses = {pin["bus"]["name"] for pin in pins.values() if pin["bus"]}
    return [pin for name, pin in pins.items() if name not in buses]


def supply_pins(paths):
    """Pins that a LEF marks as power or ground, by macro."""
    found = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro, pin = words[1], None
                found.setdefault(macro, set())
            elif words[:1] == ["PIN"] and len(words) > 1 and macro:
                pin = words[1]
            elif words[:1] == ["USE"] and len(words) > 1 and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                found[macro].add(pin)
        if not found:
            fail(f"{path} defines no macro")
    return found


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def views(args):
    problems = []
    supplies = supply_pins(args.lef)
    for path in args.libs:
        cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', Path(path).read_text() if Path(path).is_file() else "", re.M)
        left_out = supplies.get(cell.group(1), set()) if cell else set()
        pins = view_pins(path)
        inputs = [pin for pin in pins if pin["direction"] == "input" and pin["name"] not in left_out]
        if left_out:
            print(f"{path}: supply pins of the LEF left out: {', '.join(sorted(left_out))}")
        if not inputs:
            problems.append(f"{path}: no input pin found")
            continue
        missing = [pin["name"] for pin in inputs if pin["max_transition"] is None or pin["max_transition"] <= 0]
        limits = sorted({pin["max_transition"] for pin in inputs if pin["max_transition"]})
        print(f"{path}: {len(inputs)} input pins, {len(inputs) - len(missing)} with a transition limit"
              + (f" ({', '.join(f'{limit:g}' for limit in limits)} ns)" if limits else ""))
        if args.arcs:
            # The bits of a bus are shown as one row with their worst figures
            rows = {}
            for pin in inputs:
                name = re.sub(r"\[\d+\]$", "[*]", pin["name"])
                row = rows.setdefault(name, {"bits": 0, "max_transition": set(), "setup": None, "hold": None})
                row["bits"] += 1
                row["max_transition"].add(pin["max_transition"])
                for check in ("setup", "hold"):
                    if pin[check] is not None:
                        row[check] = pin[check] if row[check] is None else max(row[check], pin[check])
            print(f"  {'input':<28} {'bits':>4} {'max_transition':>14} {'setup':>8} {'hold':>8}")
            for name, row in rows.items():
                limits = row["max_transition"]
                limit = figure(next(iter(limits))) if len(limits) == 1 else "mixed"
                print(f"  {name:<28} {row['bits']:>4} {limit:>14} {figure(row['setup']):>8} {figure(row['hold']):>8}")
            for pin in inputs:
                if pin["max_clock_tree_path"] is not None:
                    print(f"  clock insertion at {pin['name']}: {figure(pin['min_clock_tree_path'])} early,"
                          f" {figure(pin['max_clock_tree_path'])} late")
        for pin in inputs:
            early, late = pin["min_clock_tree_path"], pin["max_clock_tree_path"]
            if late is not None and (early is None or late < early):
                problems.append(f"{path}: clock pin {pin['name']} has a late insertion of {figure(late)} ns"
                                f" below its early insertion of {figure(early)} ns")
        if missing:
            shown = ", ".join(missing[:8]) + (f" and {len(missing) - 8} more" if len(missing) > 8 else "")
            problems.append(f"{path}: {len(missing)} input pins without a transition limit: {shown}")
    if problems:
        fail("\n  ".join(["timing views fail:"] + problems))
    print(f"PASS: every input pin of {len(args.libs)} timing views carries a transition limit")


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
    step.add_argument("--stream-map", required=True, help="the platform's KLayout technology, whose layer map names the streamed layers")
    step.set_defaults(handler=gds)

    step = commands.add_parser("timing", help="time the written constraints on the hand-off views against the sign-off")
    step.add_argument("out")
    step.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER", help="a level and its sign-off output folder")
    step.add_argument("--modes", nargs="+", required=True)
    step.add_argument("--corners", nargs="+", required=True, choices=sorted(VIEWS))
    step.add_argument("--kit", required=True, help="the kit's folder, the only one outside the hand-off that the check reads")
    step.add_argument("--kit-lib", required=True, help="folder of the kit's standard cell Liberty")
    step.add_argument("--sram-lib", required=True, help="folder of the kit's SRAM Liberty")
    step.add_argument("--script", default=str(Path(__file__).with_name("handoff_check.tcl")))
    step.add_argument("--threads", type=int, default=2)
    step.add_argument("--timeout", type=int, default=3600)
    step.add_argument("--tolerance-ps", type=float, default=5.0)
    step.set_defaults(handler=timing)

    step = commands.add_parser("views", help="check that every input pin of each timing view carries a transition limit")
    step.add_argument("libs", nargs="+", metavar="LIB")
    step.add_argument("--lef", action="append", default=[], metavar="LEF",
                      help="an abstract whose power and ground pins are left out of its cell's view")
    step.add_argument("--arcs", action="store_true", help="list each input, a bus as one row, with its limit and worst setup and hold arcs")
    step.set_defaults(handler=views)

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
