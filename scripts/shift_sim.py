#!/usr/bin/env python3
# ------------------------------------------------------------------
# shift_sim.py  Shift simulation through every scan chain
# ------------------------------------------------------------------

import argparse
import os
import random
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models  # noqa: E402

PERIOD = 10.0
CHAIN_COUNT = 16


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chains.append({"index": int(words[1]), "length": int(fields["length"]),
                               "inversions": int(fields["inversions"]), "flops": []})
            elif words[0] == "flop":
                chains[-1]["flops"].append(words[1])
    return chains


def expected_states(chain, pattern):
    """Register states after each shift edge; each SDFH output inverts."""
    states = [None] * len(chain["flops"])
    history = []
    for value in pattern:
        states = [value] + [None if state is None else 1 - state for state in states[:-1]]
        history.append(list(states))
    return history


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="nacrite")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    repository = os.getcwd()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.exists(path):
            print("shift_sim: FAIL, missing " + path)
            return 1
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    try:
        chains = read_chains(arguments.chains)
    except (IndexError, KeyError, ValueError) as error:
        print("shift_sim: FAIL, unreadable chain list (%s)" % error)
        return 1
    if not chains:
        print("shift_sim: FAIL, no chains in " + arguments.chains)
        return 1

    # Chain list against the netlist
    problems = []
    if len(chains) != CHAIN_COUNT:
        problems.append("%d chains listed, %d wanted" % (len(chains), CHAIN_COUNT))
    listed = [name.replace("\\", "") for chain in chains for name in chain["flops"]]
    # Spare flops are scan cells with SE and SI tied low, on no chain
    scan_flops = {name for name in re.findall(r"^\s*SDF\w+\s+\\?(\S+)", netlist, re.M)
                  if not name.startswith("spare_g")}
    if len(set(listed)) != len(listed):
        problems.append("a flop is listed twice")
    outside = scan_flops - set(listed)
    if outside:
        problems.append("%d scan flops in no chain (%s)" % (len(outside), sorted(outside)[0]))
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["inversions"] != chain["length"]:
            problems.append("chain %d header disagrees with its list" % chain["index"])
    if problems:
        print("shift_sim: FAIL, " + "; ".join(problems))
        return 1

    # Pattern, long enough to fill the longest chain and shift 13 more
    longest = max(chain["length"] for chain in chains)
    cycles = longest + 13
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    histories = [expected_states(chain, pattern) for chain, pattern in zip(chains, patterns)]

    work_dir = tempfile.mkdtemp(prefix="shift_sim_")
    try:
        sources = gate_models.write_models(netlist, work_dir, repository)
        ports = gate_models.top_ports(netlist, arguments.top)
    except gate_models.ModelError as error:
        print("shift_sim: FAIL, " + str(error))
        return 1

    lines = ["`timescale 1ns/1ps", "module shift_tb;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append("  integer errors = 0;")
    lines.append("  %s dut (%s);" % (arguments.top, ", ".join(".%s(%s)" % (name, name) for _, name, _ in ports)))
    lines.append("  task check_out(input integer cycle, input [15:0] expected, input [15:0] mask);")
    lines.append("    if (((scan_out ^ expected) & mask) !== 16'd0) begin")
    lines.append("      if (errors < 10) $display(\"scan_out %b, expected %b under %b, shift %0d\", scan_out, expected, mask, cycle);")
    lines.append("      errors = errors + 1;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("  task check_flop(input value, input expected, input [8*64-1:0] label);")
    lines.append("    if (value !== expected) begin")
    lines.append("      if (errors < 10) $display(\"%0s holds %b, expected %b\", label, value, expected);")
    lines.append("      errors = errors + 1;")
    lines.append("    end")
    lines.append("  endtask")

    # Stimulus: inputs quiet, shift mode, both clocks in phase at 100 MHz
    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction == "input":
            lines.append("    %s = 0;" % name)
    lines.append("    scan_en = 1; test_mode = 1; rst_n = 1; hresetn = 1;")
    half = PERIOD / 2
    checkpoints = {longest: "first", cycles: "second"}
    for cycle in range(cycles):
        bits = "".join(str(patterns[index][cycle]) for index in reversed(range(len(chains))))
        lines.append("    scan_in = 16'b%s; #%.1f clk = 1; hclk = 1;" % (bits, half))
        # Output after this edge: QN of the last register, through a buffer
        expected = ""
        mask = ""
        for index in reversed(range(len(chains))):
            last = histories[index][cycle][-1]
            mask += "0" if last is None else "1"
            expected += "0" if last is None else str(1 - last)
        lines.append("    #1 check_out(%d, 16'b%s, 16'b%s);" % (cycle, expected, mask))
        lines.append("    #%.1f clk = 0; hclk = 0;" % (half - 1))
        if cycle + 1 in checkpoints:
            for chain, history in zip(chains, histories):
                for position, name in enumerate(chain["flops"]):
                    state = history[cycle][position]
                    reference = "dut.%s.QN" % gate_models.verilog_name(name)
                    label = name.replace("\\", "")[-60:]
                    lines.append("    check_flop(%s, 1'b%d, \"%s\");" % (reference, 1 - state, label))
    lines.append("    if (errors == 0) $display(\"SHIFT PASS\"); else $display(\"SHIFT FAIL %0d\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")

    bench = os.path.join(work_dir, "shift_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    try:
        ok, output = gate_models.run_icarus(work_dir, [bench, arguments.netlist] + sources, "shift_tb", 1800)
    except (gate_models.ModelError, OSError) as error:
        print("shift_sim: FAIL, " + str(error))
        return 1
    with open(os.path.join(work_dir, "shift.log"), "w") as handle:
        handle.write(output)
    flops = sum(chain["length"] for chain in chains)
    if ok and "SHIFT PASS" in output:
        print("shift_sim: PASS, %d chains, %d flops, longest %d, %d shifts" % (len(chains), flops, longest, cycles))
        return 0
    detail = [line for line in output.splitlines() if line.strip()][:3]
    print("shift_sim: FAIL, %s (log in %s)" % (" | ".join(detail), work_dir))
    return 1


if __name__ == "__main__":
    sys.exit(main())
