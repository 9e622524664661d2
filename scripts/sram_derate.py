#!/usr/bin/env python3
"""Derives the plane SRAMs' timing derates at the sign-off corners from the kit's views."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
SRAM_LIB = KIT / "libs.ref/sky130_sram_macros/lib"
SRAM_SPICE = KIT / "libs.ref/sky130_sram_macros/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice"
CELL_LIB = KIT / "libs.ref/sky130_fd_sc_hd/lib"
MODELS = KIT / "libs.tech/ngspice/sky130.lib.spice"

EARLIER = "sram_1rw1r_32_256_8_sky130"
NOMINAL = "TT_1p8V_25C"
SLOW = ("ss_100C_1v60", "ss", 100.0, 1.60)
FAST = ("ff_n40C_1v95", "ff", -40.0, 1.95)
TYPICAL = ("tt_025C_1v80", "tt", 25.0, 1.80)

# Cells whose stages make up a read path, and the flop that stands for the SRAM's input registers
PATH_CELLS = ["dfxtp_1", "dfxtp_2", "dfxtp_4", "inv_2", "inv_4", "nand2_1",
              "buf_2", "buf_4", "buf_8", "clkbuf_4"]
FLOP_CELLS = ["dfxtp_1", "dfxtp_2", "dfxtp_4"]

# The SRAMs' hold is negative, and the sign-off reads an early check derate
# below 1 as a relief, so the SDC keeps the typical hold and the SRAM margin
# check holds every SRAM hold path to zero hold time instead.
TYPICAL_IN_SDC = {"early hold"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def body(text, start):
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def table(group_text, kind):
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{" % kind, group_text)
    if not match:
        return None
    values = re.search(r"values\s*\(([^)]*)\)", body(group_text, match.start()), re.S)
    return numbers(values.group(1))


def timing_groups(pin_text):
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_text):
        text = body(pin_text, match.start())
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', text).group(1)
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', text)
        yield related, kind.group(1) if kind else "combinational", text


# Earlier build of the 32 x 256 macro

def sram_view(name):
    text = read(SRAM_LIB / f"{EARLIER}_{name}.lib")
    pin = re.search(r"pin\(dout0\[31:0\]\)\{", text)
    dout = body(text, pin.start())
    delay = transition = None
    for related, kind, group in timing_groups(dout):
        if kind == "falling_edge":
            delay = table(group, "cell_rise") + table(group, "cell_fall")
            transition = table(group, "rise_transition") + table(group, "fall_transition")
    pin = re.search(r"pin\(din0\[31:0\]\)\{", text)
    checks = {kind: table(group, "rise_constraint") + table(group, "fall_constraint")
              for related, kind, group in timing_groups(body(text, pin.start()))}
    clock = body(text, re.search(r"pin\(clk0\)\{", text).start())
    period = re.search(r'minimum_period";.*?values\("([\d.]+)"\)', clock, re.S)
    power = re.search(r'rise_power\(scalar\)\{\s*values\("([\d.e+-]+)"\)', clock)
    return {
        "delay": delay,
        "transition": transition,
        "setup": checks["setup_rising"],
        "hold": checks["hold_rising"],
        "period": float(period.group(1)),
        "power": float(power.group(1)),
        "voltage": float(re.search(r"voltage\s*:\s*([\d.]+)\s*;", text).group(1)),
        "temperature": float(re.search(r"temperature\s*:\s*(-?[\d.]+)\s*;", text).group(1)),
    }


def view_factors():
    nominal = sram_view(NOMINAL)
    rows = []
    for name in ["SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C",
                 "TT_1p8V_0C", "TT_1p8V_100C"]:
        view = sram_view(name)
        ratios = [a / b for a, b in zip(view["delay"], nominal["delay"])]
        rows.append({
            "view": name,
            "voltage": view["voltage"],
            "temperature": view["temperature"],
            "delay": view["delay"][0],
            "factor": view["delay"][0] / nominal["delay"][0],
            "spread": max(ratios) - min(ratios),
            "transition": view["transition"][-1] / nominal["transition"][-1],
            "period": view["period"] / nominal["period"],
            "energy": view["power"] * view["delay"][0] / (nominal["power"] * nominal["delay"][0]),
            "checks_same": view["setup"] == nominal["setup"] and view["hold"] == nominal["hold"],
        })
    return nominal, {row["view"]: row for row in rows}


def threshold_fit(views, nominal):
    # The views' temperature factor follows (V - Vt) / (V - Vt - 2 k (T - 25)),
    # with k = 8.625 mV/K. We fit Vt to the 100 C view and predict the 0 C view.
    supply = nominal["voltage"]
    step = 2 * 0.008625
    hot = views["TT_1p8V_100C"]["factor"]
    headroom = hot * step * (100 - 25) / (hot - 1)
    cold = headroom / (headroom - step * (0 - 25))
    pole = 25 + headroom / step
    return supply - headroom, cold, pole


# Standard cells

def cell_arcs(text, cell):
    match = re.search(r'cell \("sky130_fd_sc_hd__%s"\) \{' % cell, text)
    if not match:
        fail(f"no cell {cell} in the standard-cell library")
    arcs = {}
    cell_text = body(text, match.start())
    for pin in re.finditer(r'\bpin \("(\w+)"\) \{', cell_text):
        for related, kind, group in timing_groups(body(cell_text, pin.start())):
            for table_kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                values = table(group, table_kind)
                if values:
                    arcs[(pin.group(1), related, kind, table_kind)] = values
    return arcs


def cell_ratios(corners):
    libraries = {}
    for corner in corners:
        text = read(CELL_LIB / f"sky130_fd_sc_hd__{corner}.lib")
        libraries[corner] = {cell: cell_arcs(text, cell) for cell in PATH_CELLS}
    typical = libraries[TYPICAL[0]]
    result = {}
    for corner in corners:
        delay, setup, hold = [], [], []
        for cell in PATH_CELLS:
            for key, values in typical[cell].items():
                other = libraries[corner][cell][key]
                ratio = other[0] / values[0]
                if key[2] in ("rising_edge", "combinational"):
                    delay.append(ratio)
                elif cell in FLOP_CELLS and key[2] == "setup_rising":
                    setup.append(ratio)
                elif cell in FLOP_CELLS and key[2] == "hold_rising":
                    hold.append(ratio)
        if not (delay and setup and hold):
            fail(f"no comparable arcs at {corner}")
        result[corner] = {"delay": (min(delay), max(delay)),
                          "setup": (min(setup), max(setup)),
                          "hold": (min(hold), max(hold))}
    return result


# Read path of the macro in SPICE

def subcircuit(text, name):
    match = re.search(r"^\.SUBCKT %s .*?^\.ENDS.*?$" % re.escape(name), text, re.S | re.M | re.I)
    if not match:
        fail(f"no subcircuit {name} in {SRAM_SPICE}")
    return match.group(0)


def spice_delays(process, temperature, supply, folder):
    netlist = read(SRAM_SPICE)
    cells = folder / f"cells_{process}_{temperature:g}_{supply:g}.sp"
    cells.write_text("\n".join(subcircuit(netlist, name) for name in (
        "sky130_fd_bd_sram__openram_dp_cell", "sky130_fd_bd_sram__openram_sense_amp", "pinv_2")) + "\n")
    deck = folder / f"read_{process}_{temperature:g}_{supply:g}.sp"
    deck.write_text(f"""* SRAM bit cell, sense amplifier and output inverters at {process} {temperature:g} C {supply:g} V
.lib "{MODELS}" {process}
.include {cells}
.temp {temperature}
.param vdd={supply}
.option scale=1e-6
Vdd vdd 0 {{vdd}}

* bit cell holding 0 onto a precharged bit line of 100 fF
Vwl wl 0 pulse(0 {{vdd}} 0.5n 20p 20p 5n 10n)
Xcell bl br bl1 br1 wl 0 vdd 0 sky130_fd_bd_sram__openram_dp_cell
Cbl bl 0 100f
Cbr br 0 100f
Cbl1 bl1 0 100f
Cbr1 br1 0 100f
.ic v(bl)={{vdd}} v(br)={{vdd}} v(bl1)={{vdd}} v(br1)={{vdd}} v(xcell.q)=0 v(xcell.q_bar)={{vdd}}

* sense amplifier on a 15% split, then four inverters
Vsl sl 0 {{vdd}}
Vsr sr 0 {{vdd*0.85}}
Ven en 0 pulse(0 {{vdd}} 1n 20p 20p 5n 10n)
Xsense sl sr dout en vdd 0 sky130_fd_bd_sram__openram_sense_amp
Xi1 dout n1 vdd 0 pinv_2
Xi2 n1 n2 vdd 0 pinv_2
Xi3 n2 n3 vdd 0 pinv_2
Xi4 n3 n4 vdd 0 pinv_2
C1 n1 0 5f
C2 n2 0 5f
C3 n3 0 5f
C4 n4 0 10f

.tran 1p 4n
.measure tran bitline trig v(wl) val={{vdd/2}} rise=1 targ v(bl) val={{vdd*0.9}} fall=1
.measure tran sense trig v(en) val={{vdd/2}} rise=1 targ v(dout) val={{vdd/2}} cross=1
.measure tran chain trig v(dout) val={{vdd/2}} cross=1 targ v(n4) val={{vdd/2}} cross=1
.end
""")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], capture_output=True, text=True,
                             timeout=600, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"ngspice did not run: {error}")
    found = dict(re.findall(r"^(bitline|sense|chain)\s*=\s*([-\d.e+]+)", run.stdout, re.M))
    if len(found) != 3:
        fail(f"ngspice gave no delays for {deck.name}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return tuple(float(found[key]) for key in ("bitline", "sense", "chain"))


def flop_deck(process, temperature, supply, windows, folder, name):
    clock = 2e-9
    lines = [f"* SRAM input flop at {process} {temperature:g} C {supply:g} V",
             f'.lib "{MODELS}" {process}', f".include {folder / 'flop.sp'}", f".temp {temperature}",
             ".option scale=1e-6", f"Vdd vdd 0 {supply}",
             # a first pulse loads the old value
             f"Vclk clk 0 pwl(0 0 0.4n 0 0.42n {supply} 0.9n {supply} 0.92n 0 {clock} 0 {clock + 20e-12} {supply})"]
    probes = []
    for (check, edge), offsets in windows.items():
        start, end = (0, supply) if edge == "rise" else (supply, 0)
        # a far offset gives the reference clock-to-output delay
        for offset in offsets + [1e-9]:
            index = len(probes)
            change = clock - offset if check == "setup" else clock + offset
            lines.append(f"Vd{index} d{index} 0 pwl(0 {start} {change:.4e} {start} {change + 20e-12:.4e} {end})")
            lines.append(f"X{index} d{index} q{index} clk vdd 0 sky130_fd_bd_sram__openram_dff")
            lines.append(f"Cq{index} q{index} 0 5f")
            lines.append(f".measure tran end{index} find v(q{index}) at=3.4n")
            lines.append(f".measure tran cq{index} trig v(clk) val={supply / 2} rise=2 "
                         f"targ v(q{index}) val={supply / 2} cross=last")
            probes.append((check, edge, offset))
    lines += [".tran 2p 3.5n", ".end"]
    deck = folder / name
    deck.write_text("\n".join(lines) + "\n")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], capture_output=True, text=True,
                             timeout=1200, cwd=folder)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"ngspice did not run: {error}")
    results = {}
    for index, probe in enumerate(probes):
        end = re.search(rf"^end{index}\s*=\s*([-\d.e+]+)", run.stdout, re.M)
        delay = re.search(rf"^cq{index}\s*=\s*([-\d.e+]+)", run.stdout, re.M)
        if not end:
            fail(f"ngspice gave no output level for {deck.name}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        results[probe] = (float(end.group(1)), float(delay.group(1)) if delay else None)
    return results


def flop_checks(process, temperature, supply, folder):
    # Setup is the least lead at which the flop takes the new value within 10%
    # of its clock-to-output delay, and hold the least lag at which it keeps the
    # old one. Three rounds of ten steps narrow a 1 ns window to 1 ps.
    netlist = read(SRAM_SPICE)
    (folder / "flop.sp").write_text(subcircuit(netlist, "sky130_fd_bd_sram__openram_dff") + "\n")
    kinds = [("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")]
    bounds = {kind: (-0.4e-9, 0.6e-9) for kind in kinds}
    for round_number in range(3):
        windows = {kind: [low + (high - low) * step / 10 for step in range(11)]
                   for kind, (low, high) in bounds.items()}
        results = flop_deck(process, temperature, supply, windows, folder,
                            f"flop_{process}_{temperature:g}_{supply:g}_{round_number}.sp")
        for (check, edge), offsets in windows.items():
            new_high = edge == "rise"
            wanted_high = new_high if check == "setup" else not new_high
            reference = results[(check, edge, 1e-9)][1]
            passing = []
            for offset in offsets:
                level, delay = results[(check, edge, offset)]
                good = (level > supply / 2) == wanted_high
                if check == "setup":
                    good = good and delay is not None and reference is not None and 0 < delay <= 1.1 * reference
                passing.append(good)
            if not passing[-1] or passing[0]:
                fail(f"the {check} of the SRAM input flop ({edge}) lies outside "
                     f"{offsets[0] * 1e12:.0f} to {offsets[-1] * 1e12:.0f} ps at {process} {temperature:g} C")
            first = passing.index(True)
            bounds[(check, edge)] = (offsets[first - 1], offsets[first])
    return {kind: bounds[kind][1] for kind in kinds}


def spice_ratios():
    points = {"nominal": TYPICAL[1:], "hot": ("tt", 100.0, 1.80), "slow": SLOW[1:], "fast": FAST[1:]}
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        with ThreadPoolExecutor(max_workers=2) as pool:
            read_path = {key: pool.submit(spice_delays, *point, folder) for key, point in points.items()}
            flops = {key: pool.submit(flop_checks, *point, folder)
                     for key, point in points.items() if key != "hot"}
            read_path = {key: job.result() for key, job in read_path.items()}
            flops = {key: job.result() for key, job in flops.items()}
    base = read_path["nominal"]
    ratios = {key: tuple(a / b for a, b in zip(value, base)) for key, value in read_path.items()}
    checks = {}
    for key, value in flops.items():
        checks[key] = {kind: value[kind] / flops["nominal"][kind] for kind in value}
    return {"read": ratios, "read_base": base, "flop": checks, "flop_base": flops["nominal"]}


# Derates

def outward(value, late):
    step = 0.05
    return (math.ceil(value / step - 1e-9) if late else math.floor(value / step + 1e-9)) * step


def derive(spice_off):
    nominal, views = view_factors()
    threshold, cold, pole = threshold_fit(views, nominal)
    cells = cell_ratios([TYPICAL[0], "tt_100C_1v80", SLOW[0], FAST[0]])
    spice = None if spice_off else spice_ratios()

    # The views' process factors and their V_nom / V law, taken with the
    # temperature of the 100 C view set aside (see threshold_fit).
    process_slow = views["SS_1p8V_25C"]["factor"]
    process_fast = views["FF_1p8V_25C"]["factor"]
    model_slow = process_slow * nominal["voltage"] / SLOW[3]
    model_fast = process_fast * nominal["voltage"] / FAST[3]

    estimates = {
        "late delay": [("SRAM views", model_slow), ("cells", cells[SLOW[0]]["delay"][1])],
        "early delay": [("SRAM views", model_fast), ("cells", cells[FAST[0]]["delay"][0])],
        "late setup": [("cells", cells[SLOW[0]]["setup"][1])],
        "early hold": [("cells", min(cells[FAST[0]]["hold"][0], cells[SLOW[0]]["hold"][0]))],
    }
    if spice:
        estimates["late delay"].append(("SPICE", max(spice["read"]["slow"])))
        estimates["early delay"].append(("SPICE", min(spice["read"]["fast"])))
        slow, fast = spice["flop"]["slow"], spice["flop"]["fast"]
        estimates["late setup"].append(("SPICE", max(slow[("setup", "rise")], slow[("setup", "fall")])))
        estimates["early hold"].append(("SPICE", min(fast[("hold", "rise")], fast[("hold", "fall")],
                                                     slow[("hold", "rise")], slow[("hold", "fall")])))
    derates = {}
    for arc, values in estimates.items():
        late = arc.startswith("late")
        chosen = max(v for _, v in values) if late else min(v for _, v in values)
        derates[arc] = outward(chosen, late)
    return {"nominal": nominal, "views": views, "threshold": threshold, "cold": cold,
            "pole": pole, "cells": cells, "spice": spice, "estimates": estimates,
            "derates": derates}


def report(result):
    lines = ["Earlier build, clk0 to dout0 at the first entry against TT 1.8 V 25 C:"]
    for name, row in result["views"].items():
        lines.append(
            f"  {name:13s} {row['delay']:6.3f} ns  x{row['factor']:6.3f}  table spread {row['spread']:.3f}"
            f"  transition x{row['transition']:5.2f}  period x{row['period']:5.2f}"
            f"  energy x{row['energy']:5.3f}  setup and hold {'same' if row['checks_same'] else 'changed'}")
    lines.append(f"Threshold fitted to the 100 C view {result['threshold']:.3f} V, which predicts"
                 f" x{result['cold']:.3f} at 0 C and a pole at {result['pole']:.1f} C")
    lines.append("Standard cells against tt_025C_1v80 at the first entry (min to max):")
    for corner, ratios in result["cells"].items():
        if corner == TYPICAL[0]:
            continue
        lines.append("  %-13s delay %.3f to %.3f  setup %.3f to %.3f  hold %.3f to %.3f" % (
            corner, *ratios["delay"], *ratios["setup"], *ratios["hold"]))
    if result["spice"]:
        spice = result["spice"]
        bitline, sense, chain = (value * 1e12 for value in spice["read_base"])
        lines.append(f"SPICE of the bit cell ({bitline:.0f} ps), sense amplifier ({sense:.0f} ps) and four"
                     f" inverters ({chain:.0f} ps) against tt 25 C 1.80 V:")
        for key, (bitline, sense, chain) in spice["read"].items():
            lines.append(f"  {key:8s} bit line x{bitline:.3f}  sense x{sense:.3f}  inverters x{chain:.3f}")
        base = spice["flop_base"]
        lines.append("SPICE of the SRAM input flop at tt 25 C 1.80 V: " + ", ".join(
            f"{check} {edge} {base[(check, edge)] * 1e12:.0f} ps" for check, edge in base))
        for key, ratios in spice["flop"].items():
            lines.append(f"  {key:8s} " + "  ".join(
                f"{check} {edge} x{ratio:.3f}" for (check, edge), ratio in ratios.items()))
    lines.append("Derates (estimates, then the factor rounded outward to 0.05):")
    for arc, values in result["estimates"].items():
        text = ", ".join(f"{source} {value:.3f}" for source, value in values)
        applied = "  (the SDC keeps 1.00)" if arc in TYPICAL_IN_SDC else ""
        lines.append(f"  {arc:12s} {text}  -> {result['derates'][arc]:.2f}{applied}")
    return "\n".join(lines)


def rst_table(result):
    names = {"late delay": ("clk0 to dout0, late", SLOW[0]),
             "early delay": ("clk0 to dout0, early", FAST[0]),
             "late setup": ("setup at the inputs, late", SLOW[0]),
             "early hold": ("hold at the inputs, early", f"{FAST[0]} and {SLOW[0]}")}
    rows = []
    for arc, values in result["estimates"].items():
        found = dict(values)
        cells = [names[arc][0], names[arc][1]]
        for source in ("SRAM views", "cells", "SPICE"):
            cells.append(f"{found[source]:.2f}" if source in found else "")
        cells.append(f"{result['derates'][arc]:.2f}")
        cells.append("1.00" if arc in TYPICAL_IN_SDC else cells[-1])
        rows.append(cells)
    header = ["arc", "corner", "SRAM views", "cells", "SPICE", "derived", "SDC"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    out = [".. Generated by scripts/sram_derate.py, do not edit.", "", rule, line(header), rule]
    out += [line(row) for row in rows]
    out += [rule, ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rst", help="write the table of derates as reStructuredText")
    parser.add_argument("--no-spice", action="store_true", help="leave out the SPICE estimate")
    args = parser.parse_args()
    result = derive(args.no_spice)
    print(report(result))
    if args.rst:
        if not result["spice"]:
            fail("the committed table needs the SPICE estimate")
        Path(args.rst).write_text(rst_table(result))


if __name__ == "__main__":
    main()
