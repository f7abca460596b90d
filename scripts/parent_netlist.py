#!/usr/bin/env python3
# ------------------------------------------------------------------
# parent_netlist.py  Test parent with registers on the block's ports
# ------------------------------------------------------------------

import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_L"
TIE = "TIELOx1_ASAP7_75t_L"
# The block's own clock buffer, as the last stage of a parent tree. A
# second one on the same wiring and no pin stands for the branch to the
# parent's registers.
DRIVER = "BUFx12_ASAP7_75t_L"
CLOCKS = ("clk", "hclk")

# Port groups that get a parent register, and their clocks
REGISTERED = (("task_", "clk"), ("fill_", "clk"), ("cost_", "clk"), ("ahb_", "hclk"))


def block_ports(path, top):
    """Ports of the top module as (direction, name, width), in file order."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, name, width))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                break
    return ports


def port_node_couplings(path):
    """{port: fF} of the block's SPEF: the coupling capacitance on each port's
    own node (the node named after the port). Read with read_spef -path at a
    parent, the block's coupling capacitors on that node are left out, since
    the node is then the instance's hierarchical pin, while the block's own
    timing, and so its views, count them."""
    scale = None
    totals = {}
    ports = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[words[2].upper()]
            elif words[0] == "*D_NET":
                ports = set()
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif words[0] == "*P" and section == "*CONN":
                ports.add(words[1])
            elif section == "*CAP" and len(words) == 4:
                for node in words[1:3]:
                    if node in ports:
                        if scale is None:
                            raise ValueError("%s has no *C_UNIT before its nets" % path)
                        totals[node] = totals.get(node, 0.0) + float(words[3]) * scale
    return totals


def clock_of(name):
    for prefix, clock in REGISTERED:
        if name.startswith(prefix):
            return clock
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", required=True,
                        help="stem of the parent's parasitics: STEM_CASE.spef for the view runs and "
                             "STEM_CASE_flat.spef for flat timing")
    parser.add_argument("--top", default="nacrite")
    parser.add_argument("--block-spef", required=True,
                        help="the block's SPEF, for the coupling capacitance on its port nodes")
    parser.add_argument("--clock-wire", nargs="+", required=True, metavar="CASE=CLK,HCLK",
                        help="parent wiring in fF between each clock driver and the block's clock pin")
    arguments = parser.parse_args()

    try:
        ports = block_ports(arguments.netlist, arguments.top)
        couplings = port_node_couplings(arguments.block_spef)
        wires = {}
        for item in arguments.clock_wire:
            case, values = item.split("=")
            values = [float(value) for value in values.split(",")]
            if len(values) != len(CLOCKS):
                raise ValueError("--clock-wire %s gives %d values for %d clocks" % (item, len(values), len(CLOCKS)))
            wires[case] = {}
            for clock, value in zip(CLOCKS, values):
                wires[case]["block_" + clock] = value
                wires[case]["branch_" + clock] = value
    except (OSError, ValueError, KeyError) as error:
        print("parent_netlist: FAIL, %s" % error)
        return 1
    if not ports:
        print("parent_netlist: FAIL, no ports of %s in %s" % (arguments.top, arguments.netlist))
        return 1

    outer = [port for port in ports if clock_of(port[1]) is None]
    registered = [port for port in ports if clock_of(port[1]) is not None]
    for clock in CLOCKS:
        if clock not in [name for _, name, _ in outer]:
            print("parent_netlist: FAIL, %s has no %s port" % (arguments.top, clock))
            return 1

    def bits(name, width):
        return [name] if width == 1 else ["%s[%d]" % (name, bit) for bit in range(width)]

    def label(bit):
        return bit.replace("[", "_").replace("]", "")

    lines = ["// Generated by scripts/parent_netlist.py from the block's final netlist; do not edit",
             "module %s_parent (%s);" % (arguments.top, ", ".join(name for _, name, _ in outer))]
    for direction, name, width in outer:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    for _, name, width in registered:
        lines.append("  wire %s%s;" % ("[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append("  wire tie_low;")
    for clock in CLOCKS:
        lines.append("  wire block_%s;" % clock)
        lines.append("  wire branch_%s;" % clock)
    lines.append("")
    lines.append("  %s tie (.L(tie_low));" % TIE)
    for clock in CLOCKS:
        lines.append("  %s driver_%s (.A(%s), .Y(block_%s));" % (DRIVER, clock, clock, clock))
        lines.append("  %s branch_driver_%s (.A(%s), .Y(branch_%s));" % (DRIVER, clock, clock, clock))

    registers = []
    for direction, name, width in registered:
        clock = clock_of(name)
        for bit in bits(name, width):
            if direction == "input":
                lines.append("  %s launch_%s (.CLK(%s), .D(tie_low), .QN(%s));" % (FLOP, label(bit), clock, bit))
                registers.append(("launch", bit, clock))
            else:
                lines.append("  %s capture_%s (.CLK(%s), .D(%s), .QN());" % (FLOP, label(bit), clock, bit))
                registers.append(("capture", bit, clock))
    flops = len(registers)

    connections = ", ".join(".%s(%s%s)" % (name, "block_" if name in CLOCKS else "", name) for _, name, _ in ports)
    lines.append("  %s u_%s (%s);" % (arguments.top, arguments.top, connections))
    lines.append("endmodule")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Parent wiring: each net at the block's edge joins its pins through
    # 1 mohm and 1 aF. OpenSTA stitches the block's own parasitics of that
    # net only below a parent net that is annotated and read first.
    nets = []
    for direction, name, width in ports:
        clock = clock_of(name)
        for bit in bits(name, width):
            block_pin = "u_%s:%s %s" % (arguments.top, bit, "I" if direction == "input" else "O")
            if name in CLOCKS:
                pins = ["*P %s I" % name, "*I driver_%s:A I" % name, "*I branch_driver_%s:A I" % name]
                pins += ["*I %s_%s:CLK I" % (kind, label(other)) for kind, other, owner in registers if owner == name]
                nets.append((name, pins))
                nets.append(("block_" + name, ["*I driver_%s:Y O" % name, "*I " + block_pin]))
                nets.append(("branch_" + name, ["*I branch_driver_%s:Y O" % name]))
                continue
            if clock is None:
                pins = ["*P %s %s" % (bit, "I" if direction == "input" else "O"), "*I " + block_pin]
            elif direction == "input":
                pins = ["*I launch_%s:QN O" % label(bit), "*I " + block_pin]
            else:
                pins = ["*I " + block_pin, "*I capture_%s:D I" % label(bit)]
            nets.append((bit, pins))

    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "%s_parent"' % arguments.top, '*DATE ""', '*VENDOR ""',
            '*PROGRAM "scripts/parent_netlist.py"', '*VERSION ""', '*DESIGN_FLOW "PIN_CAP NONE"',
            "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    spef += ["%s %s" % (bit, "I" if direction == "input" else "O")
             for direction, name, width in outer for bit in bits(name, width)]
    # Flat timing gets the block's port-node coupling on the parent's net,
    # where it reads it; the view's arcs already drive it, so the parasitics
    # of the view runs leave it out. Each case puts its own wiring on the
    # nets from the clock drivers to the block.
    at_block = {"block_" + clock: clock for clock in CLOCKS}
    for case, wire in sorted(wires.items()):
        for suffix, moved in (("", {}), ("_flat", couplings)):
            lines = list(spef)
            for net, pins in nets:
                total = 0.001 + moved.get(at_block.get(net, net), 0.0) + wire.get(net, 0.0)
                lines += ["", "*D_NET %s %.6f" % (net, total), "*CONN"] + pins
                lines += ["*CAP", "1 %s:1 %.6f" % (net, total), "*RES"]
                nodes = [pin.split()[1] for pin in pins]
                lines += ["%d %s:1 %s 0.001" % (index + 1, net, node) for index, node in enumerate(nodes)]
                lines.append("*END")
            with open("%s_%s%s.spef" % (arguments.spef, case, suffix), "w") as handle:
                handle.write("\n".join(lines) + "\n")

    print("parent_netlist: %d parent registers on %d block ports, %d nets at the block's edge, "
          "%.3f fF of port-node coupling on %d of them for flat timing, %s on %s, clock wiring in fF %s"
          % (flops, len(registered), len(nets), sum(couplings.values()), len(couplings), DRIVER, " and ".join(CLOCKS),
             ", ".join("%s %s" % (case, "/".join("%.1f" % wire["block_" + clock] for clock in CLOCKS))
                       for case, wire in sorted(wires.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
