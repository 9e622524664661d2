#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""
import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

PERIOD_NS = 50
EXTRA_CYCLES = 64
# Cell interfaces, tap and fill cells included
CELL_INTERFACES = kit_models.KIT / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"
SRAM_LIBERTY = [kit_models.KIT / f"sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib" for name in kit_models.SRAMS]


def fail(message):
    sys.exit(f"FAIL: {message}")


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        fail(f"{command[0]} ended with status {result.returncode}, see {log}\n{tail}")
    return result.stdout


def netlist_files(paths, work):
    """Writes a database out as Verilog, so that either can be given."""
    files = []
    for path in paths:
        if not path.is_file():
            fail(f"cannot read {path}")
        if path.suffix == ".odb":
            verilog = work / f"{path.stem}.v"
            script = work / f"{path.stem}_write.tcl"
            script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{verilog}}}\n")
            run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / f"{path.stem}_write.log", 1800)
            path = verilog
        files.append(path)
    return files


def flatten(files, top, work):
    script = [f"read_verilog -lib {CELL_INTERFACES}"] + [f"read_liberty -lib {path}" for path in SRAM_LIBERTY]
    script += [f"read_verilog {path}" for path in files]
    script += [f"hierarchy -check -top {top}" if top else "hierarchy -check -auto-top",
               "flatten", f"write_json {work / 'flat.json'}"]
    (work / "flatten.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "flatten.ys")], work / "flatten.log", 1800)
    design = json.loads((work / "flat.json").read_text())
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"cannot tell the top module among {sorted(design['modules'])}")
    return tops[0], design["modules"][tops[0]]


def kind(cell_type):
    name = re.sub(r"_\d+$", "", cell_type.removeprefix("sky130_fd_sc_hd__"))
    for pattern, label in ((r"s(e)?df", "scan"), (r"e?df", "flop"), (r"(clk)?inv|bufinv", "inverter"),
                           (r"(clk)?(buf|dlygate|dlymetal|dlybuf)", "buffer"), (r"dl(x|r)", "latch"),
                           (r"s?dlclkp", "gate"), (r"conb", "tie")):
        if re.match(pattern, name):
            return label
    return "other"


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        self.port_bits = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, pin)
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.port_bits[bit] = (name, index)

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits:
            raise LookupError(f"{cell} has no {pin} connection")
        return bits[0]

    def back(self, bit, through, seen):
        """Follows a net back through buffers and inverters, returning (cell, pin, inversions) or a port."""
        inverted = False
        while True:
            if isinstance(bit, str):
                raise LookupError(f"reaches the constant {bit}")
            if bit in self.port_bits:
                return None, self.port_bits[bit], inverted
            if bit not in self.drivers:
                raise LookupError("reaches an undriven net")
            cell, pin = self.drivers[bit]
            if cell in seen:
                raise LookupError(f"loops at {cell}")
            seen.add(cell)
            label = kind(self.cells[cell]["type"])
            if label in ("buffer", "inverter") or label in through:
                inverted ^= label == "inverter"
                bit = self.pin(cell, through.get(label, "A"))
                continue
            return cell, pin, inverted

    def chain(self, scan_in, scan_out, index):
        """Flops from scan_in[index] to scan_out[index], and whether the chain inverts."""
        flops = []
        inverted = False
        seen = set()
        bit = self.ports[scan_out]["bits"][index]
        while True:
            cell, pin, flipped = self.back(bit, {"latch": "D"}, seen)
            inverted ^= flipped
            if cell is None:
                if pin != (scan_in, index):
                    raise LookupError(f"starts at input {pin[0]}[{pin[1]}], not {scan_in}[{index}]")
                return flops[::-1], inverted
            if kind(self.cells[cell]["type"]) == "tie":
                raise LookupError(f"is tied off at {cell}")
            if kind(self.cells[cell]["type"]) != "scan":
                raise LookupError(f"passes through {cell} ({self.cells[cell]['type']})")
            flops.append(cell)
            inverted ^= pin == "Q_N"
            bit = self.pin(cell, "SCD")

    def clock(self, flop):
        clock_pin = "CLK_N" if "CLK_N" in self.cells[flop]["connections"] else "CLK"
        cell, port, _ = self.back(self.pin(flop, clock_pin), {"gate": "CLK"}, set())
        if cell is not None:
            raise LookupError(f"clock of {flop} passes through {cell} ({self.cells[cell]['type']})")
        return port[0]


def testbench(top, ports, chains, clocks, high_inputs, scan_in, scan_out, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock;", "  integer cycle;", "  integer errors;"]
    connections = []
    for name, port in ports.items():
        width = len(port["bits"])
        declaration = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "output":
            lines.append(f"  wire {declaration}{name}_value;")
            connections.append(f".{name}({name}_value)")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name == scan_in:
            lines.append(f"  reg {declaration}{name}_value;")
            connections.append(f".{name}({name}_value)")
        else:
            value = "1'b1" if name in high_inputs or name.endswith("_n") else "1'b0"
            connections.append(f".{name}({{{width}{{{value}}}}})")
    rng = random.Random(2024)
    for index, (flops, inverted) in chains.items():
        pattern = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"  reg [0:{cycles - 1}] pattern_{index} = {cycles}'b{pattern};")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += ["  initial begin", "    clock = 1'b0;", "    errors = 0;", f"    {scan_in}_value = '0;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for index in chains:
        lines.append(f"      {scan_in}_value[{index}] = pattern_{index}[cycle];")
    lines.append(f"      #{PERIOD_NS * 2 // 5};")
    for index, (flops, inverted) in chains.items():
        expected = f"pattern_{index}[cycle - {len(flops)}]" + (" ^ 1'b1" if inverted else "")
        lines += [f"      if (cycle >= {len(flops)} && {scan_out}_value[{index}] !== ({expected})) begin",
                  "        errors = errors + 1;",
                  f"        if (errors <= 10) $display(\"MISMATCH chain {index} cycle %0d: %b\", cycle, {scan_out}_value[{index}]);",
                  "      end"]
    lines += [f"      #{PERIOD_NS // 10} clock = 1'b1;", f"      #{PERIOD_NS // 2} clock = 1'b0;", "    end",
              "    $display(\"SCAN_SHIFT errors %0d\", errors);", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path, help="top netlist first, then the netlists of its blocks (.v or .odb)")
    parser.add_argument("--top", help="top module, found from the hierarchy when left out")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--high", nargs="*", default=["scan_en", "test_mode"], help="inputs held at 1 besides the *_n resets")
    parser.add_argument("--work", type=Path, default=Path("/var/cache/thornaby-dtwa/own/scan_shift"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # Chains from the netlist
    files = netlist_files([path.resolve() for path in args.netlists], args.work)
    top, module = flatten(files, args.top, args.work)
    netlist = Netlist(module)
    for port in (args.scan_in, args.scan_out):
        if port not in netlist.ports:
            fail(f"{top} has no port {port}")
    problems = []
    chains = {}
    clocks = set()
    for index in range(len(netlist.ports[args.scan_out]["bits"])):
        try:
            flops, inverted = netlist.chain(args.scan_in, args.scan_out, index)
            if not flops:
                raise LookupError("holds no flop")
            domains = {netlist.clock(flop) for flop in flops}
            if len(domains) > 1:
                raise LookupError(f"mixes clocks {sorted(domains)}")
        except LookupError as error:
            problems.append(f"{args.scan_out}[{index}]: chain {error}")
            continue
        chains[index] = (flops, inverted)
        clocks |= domains
        print(f"chain {index}: {len(flops)} flops on {domains.pop()}{', inverting' if inverted else ''}")
    on_chains = {flop for flops, _ in chains.values() for flop in flops}
    scan_flops = {name for name, cell in netlist.cells.items() if kind(cell["type"]) == "scan"}
    plain_flops = sum(kind(cell["type"]) == "flop" for cell in netlist.cells.values())
    print(f"{top}: {len(scan_flops)} scan flops, {len(on_chains)} on chains, {plain_flops} flops without scan")
    if scan_flops - on_chains:
        problems.append(f"{len(scan_flops - on_chains)} scan flops are on no chain, first {sorted(scan_flops - on_chains)[:3]}")
    if problems:
        fail("broken scan chains\n  " + "\n  ".join(problems))

    # Shift a random pattern through every chain at once
    cycles = max(len(flops) for flops, _ in chains.values()) + EXTRA_CYCLES
    bench = args.work / "scan_shift_tb.v"
    bench.write_text(testbench(top, netlist.ports, chains, clocks, set(args.high), args.scan_in, args.scan_out, cycles))
    models = kit_models.model_files(args.work / "models")
    binary = args.work / "scan_shift.vvp"
    run(["iverilog", "-g2012", *kit_models.DEFINES, "-s", "scan_shift_tb", "-o", str(binary),
         *map(str, models), *map(str, files), str(bench)], args.work / "compile.log", 1800)
    output = run(["vvp", "-n", str(binary)], args.work / "simulate.log", 3600)
    result = re.search(r"^SCAN_SHIFT errors (\d+)$", output, re.M)
    if not result:
        fail(f"simulation printed no result, see {args.work / 'simulate.log'}")
    errors = int(result.group(1))
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    if errors:
        fail(f"{errors} shifted bits came out wrong over {cycles} cycles")
    print(f"PASS: {len(chains)} chains shift through {top} in exactly their lengths ({cycles} cycles at {PERIOD_NS} ns)")


if __name__ == "__main__":
    main()
