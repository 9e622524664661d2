#!/usr/bin/env python3
"""Writes a small four-partition lane chain with its strip link, netlists and SPEF, into a folder."""
import argparse
from pathlib import Path

WIDTH = 16
PARTS = 4
HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""


def spef_name(name):
    return name.replace(".", "\\.")


def spef_net(name, driver, loads, resistance=30, node_cap=0.004, load_resistance=None):
    """A star from the driver to every load, with load_resistance naming the loads whose branch differs."""
    load_resistance = load_resistance or {}
    nodes = [driver] + loads
    lines = [f"*D_NET {spef_name(name)} {node_cap * len(nodes):.4f}", "*CONN"]
    for node, direction in nodes:
        kind = "*I" if ":" in node else "*P"
        lines.append(f"{kind} {spef_name(node)} {direction}")
    lines.append("*CAP")
    for index, (node, _) in enumerate(nodes, start=1):
        lines.append(f"{index} {spef_name(node)} {node_cap}")
    lines.append("*RES")
    for index, (node, _) in enumerate(loads, start=1):
        lines.append(f"{index} {spef_name(driver[0])} {spef_name(node)} {load_resistance.get(node, resistance)}")
    lines.append("*END")
    return "\n".join(lines) + "\n"


def partition():
    verilog = [
        "// Small partition: each exchange input passes a delay cell into the flip-flop that drives the matching output",
        "module chain_part (clk, fwd_in, fwd_out, bwd_in, bwd_out);",
        "  input clk;",
        f"  input [{WIDTH - 1}:0] fwd_in;",
        f"  output [{WIDTH - 1}:0] fwd_out;",
        f"  input [{WIDTH - 1}:0] bwd_in;",
        f"  output [{WIDTH - 1}:0] bwd_out;",
        "",
        "  wire clk_leaf;",
        f"  wire [{WIDTH - 1}:0] fwd_late;",
        f"  wire [{WIDTH - 1}:0] bwd_late;",
        "",
        "  sky130_fd_sc_hd__clkbuf_8 clk_buf (.A(clk), .X(clk_leaf));",
    ]
    nets = [spef_net("clk", ("clk", "I"), [("clk_buf:A", "I")])]
    leaves = []
    for bus in ("fwd", "bwd"):
        for bit in range(WIDTH):
            delay = f"{bus}_delay_{bit}"
            register = f"{bus}_reg_{bit}"
            verilog.append(f"  sky130_fd_sc_hd__dlygate4sd3_1 {delay} (.A({bus}_in[{bit}]), .X({bus}_late[{bit}]));")
            verilog.append(f"  sky130_fd_sc_hd__dfxtp_1 {register} (.CLK(clk_leaf), .D({bus}_late[{bit}]), .Q({bus}_out[{bit}]));")
            leaves.append((f"{register}:CLK", "I"))
            nets.append(spef_net(f"{bus}_in[{bit}]", (f"{bus}_in[{bit}]", "I"), [(f"{delay}:A", "I")]))
            nets.append(spef_net(f"{bus}_late[{bit}]", (f"{delay}:X", "O"), [(f"{register}:D", "I")]))
            nets.append(spef_net(f"{bus}_out[{bit}]", (f"{register}:Q", "O"), [(f"{bus}_out[{bit}]", "O")]))
    nets.insert(1, spef_net("clk_leaf", ("clk_buf:X", "O"), leaves, resistance=20, node_cap=0.002))
    verilog.append("endmodule")
    ports = ["clk I"] + [f"{bus}_{side}[{bit}] {'I' if side == 'in' else 'O'}"
                         for bus in ("fwd", "bwd") for side in ("in", "out") for bit in range(WIDTH)]
    spef = HEADER.format(design="chain_part", ports="\n".join(ports)) + "\n" + "\n".join(nets)
    return "\n".join(verilog) + "\n", spef


def top(open_wire, skew_ohms, channel_buffer):
    # Top nets by partition pin, one bus bit at a time
    pins = {}
    verilog_cells = []
    nets = []
    wires = []

    def connect(net, driver, loads, **options):
        wires.append(net)
        for node, _ in [driver] + loads:
            if node.startswith("u_part"):
                pins[node] = net
        if loads:
            nets.append(spef_net(net, driver, loads, **options))

    # Clock tree: one H leg for u_part0, u_part3 and the link, one for u_part1 and u_part2
    connect("clk", ("clk", "I"), [("clk_root_buf:A", "I")], resistance=20)
    connect("clk_root", ("clk_root_buf:X", "O"), [("clk_west_buf:A", "I"), ("clk_east_buf:A", "I")], resistance=40)
    connect("clk_west", ("clk_west_buf:X", "O"), [("u_part0:clk", "I"), ("u_part3:clk", "I"), ("clk_link_buf:A", "I")],
            resistance=60)
    connect("clk_east", ("clk_east_buf:X", "O"), [("u_part1:clk", "I"), ("u_part2:clk", "I")], resistance=60,
            load_resistance={"u_part1:clk": skew_ohms} if skew_ohms else None)
    for name, source, sink in (("clk_root_buf", "clk", "clk_root"), ("clk_west_buf", "clk_root", "clk_west"),
                               ("clk_east_buf", "clk_root", "clk_east"), ("clk_link_buf", "clk_west", "clk_link")):
        verilog_cells.append(f"  sky130_fd_sc_hd__clkbuf_8 {name} (.A({source}), .X({sink}));")
    link_clock = []

    # Exchange wires, bwd between u_part2 and u_part1 through a buffer in the channel if asked
    for part in range(PARTS - 1):
        for bit in range(WIDTH):
            sender, receiver = f"u_part{part}", f"u_part{part + 1}"
            net = f"fwd_{part}_{part + 1}[{bit}]"
            if open_wire and part == 0 and bit == 5:
                connect(net, (f"{sender}:fwd_out[{bit}]", "O"), [])
                connect("fwd_open", (f"{receiver}:fwd_in[{bit}]", "I"), [])
            else:
                connect(net, (f"{sender}:fwd_out[{bit}]", "O"), [(f"{receiver}:fwd_in[{bit}]", "I")])
            net = f"bwd_{part + 1}_{part}[{bit}]"
            if part == 1 and channel_buffer:
                buffer = f"bwd_buffer_{bit}"
                verilog_cells.append(f"  sky130_fd_sc_hd__buf_2 {buffer} (.A(bwd_2_channel[{bit}]), .X({net}));")
                connect(f"bwd_2_channel[{bit}]", (f"{receiver}:bwd_out[{bit}]", "O"), [(f"{buffer}:A", "I")])
                connect(net, (f"{buffer}:X", "O"), [(f"{sender}:bwd_in[{bit}]", "I")])
            else:
                connect(net, (f"{receiver}:bwd_out[{bit}]", "O"), [(f"{sender}:bwd_in[{bit}]", "I")])

    # Strip link, one flip-flop each way
    for bit in range(WIDTH):
        for bus, source, sink in (("fwd", f"u_part{PARTS - 1}:fwd_out", "u_part0:fwd_in"),
                                  ("bwd", "u_part0:bwd_out", f"u_part{PARTS - 1}:bwd_in")):
            register = f"u_strip_link.{bus}_reg_{bit}"
            verilog_cells.append(f"  sky130_fd_sc_hd__dfxtp_1 \\{register} (.CLK(clk_link), .D(link_{bus}_d[{bit}]), "
                                 f".Q(link_{bus}_q[{bit}]));")
            link_clock.append((f"{register}:CLK", "I"))
            connect(f"link_{bus}_d[{bit}]", (f"{source}[{bit}]", "O"), [(f"{register}:D", "I")])
            connect(f"link_{bus}_q[{bit}]", (f"{register}:Q", "O"), [(f"{sink}[{bit}]", "I")])
    connect("clk_link", ("clk_link_buf:X", "O"), link_clock, resistance=20, node_cap=0.002)

    verilog = ["// Small top of four lane-chain partitions and a strip link", "module chain_top (clk);", "  input clk;", ""]
    for net in wires:
        if net != "clk" and "[" not in net:
            verilog.append(f"  wire {net};")
    buses = sorted({net.split("[")[0] for net in wires if "[" in net})
    for bus in buses:
        verilog.append(f"  wire [{WIDTH - 1}:0] {bus};")
    verilog.append("")
    verilog.extend(verilog_cells)
    for part in range(PARTS):
        name = f"u_part{part}"
        ports = [f".clk({pins[name + ':clk']})"]
        for port in ("fwd_in", "fwd_out", "bwd_in", "bwd_out"):
            bits = [pins[f"{name}:{port}[{bit}]"] for bit in reversed(range(WIDTH))]
            bus = bits[0].split("[")[0]
            if bits == [f"{bus}[{bit}]" for bit in reversed(range(WIDTH))]:
                ports.append(f".{port}({bus})")
            else:
                ports.append(f".{port}({{{', '.join(bits)}}})")
        verilog.append(f"  chain_part {name} ({', '.join(ports)});")
    verilog.append("endmodule")
    spef = HEADER.format(design="chain_top", ports="clk I") + "\n" + "\n".join(nets)
    return "\n".join(verilog) + "\n", spef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--open-wire", action="store_true", help="leave u_part0 fwd_out[5] to u_part1 fwd_in[5] open")
    parser.add_argument("--skew-ohms", type=float, default=0, help="resistance of the clock wire to u_part1")
    parser.add_argument("--channel-buffer", action="store_true", help="buffer bwd between u_part2 and u_part1 in the channel")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    part_v, part_spef = partition()
    top_v, top_spef = top(args.open_wire, args.skew_ohms, args.channel_buffer)
    (args.out / "part.v").write_text(part_v)
    (args.out / "part.spef").write_text(part_spef)
    (args.out / "top.v").write_text(top_v)
    (args.out / "top.spef").write_text(top_spef)


if __name__ == "__main__":
    main()
