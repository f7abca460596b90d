#!/usr/bin/env python3
# ------------------------------------------------------------------
# xprop_sim.py  Four-state check of the control outputs after reset
# ------------------------------------------------------------------

import argparse
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models  # noqa: E402

CORE_OUTPUTS = ["task_tready", "fill_tready", "cost_tvalid", "cost_tlast"]
FABRIC_OUTPUTS = ["ahb_readyout", "ahb_resp"]

# Minimum reset lengths of the interface datasheet, section 7.1
CORE_RESET_CYCLES = 4
FABRIC_RESET_CYCLES = 2
CORE_PERIOD = 0.9375
FABRIC_PERIOD = 2.5
CHECK_CYCLES = 32


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="nacrite")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.netlist):
        print("xprop_sim: FAIL, missing " + arguments.netlist)
        return 1
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    work_dir = tempfile.mkdtemp(prefix="xprop_sim_")
    try:
        sources = gate_models.write_models(netlist, work_dir, os.getcwd())
        ports = gate_models.top_ports(netlist, arguments.top)
    except gate_models.ModelError as error:
        print("xprop_sim: FAIL, " + str(error))
        return 1
    names = [name for _, name, _ in ports]
    missing = [name for name in CORE_OUTPUTS + FABRIC_OUTPUTS + ["clk", "hclk", "rst_n", "hresetn"] if name not in names]
    if missing:
        print("xprop_sim: FAIL, netlist lacks " + " ".join(missing))
        return 1

    lines = ["`timescale 1ns/1ps", "module xprop_tb;"]
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append("  integer errors = 0;")
    lines.append("  reg checking = 0;")
    lines.append("  %s dut (%s);" % (arguments.top, ", ".join(".%s(%s)" % (name, name) for name in names)))

    # Clocks, unrelated in phase
    lines.append("  initial begin clk = 0; forever #%.5f clk = ~clk; end" % (CORE_PERIOD / 2))
    lines.append("  initial begin hclk = 0; #0.3; forever #%.4f hclk = ~hclk; end" % (FABRIC_PERIOD / 2))

    # Outputs are sampled just before each rising edge of their clock
    for clock, outputs in (("clk", CORE_OUTPUTS), ("hclk", FABRIC_OUTPUTS)):
        lines.append("  always @(negedge %s) if (checking) begin" % clock)
        for name in outputs:
            lines.append("    if (^%s === 1'bx) begin" % name)
            lines.append("      if (errors < 10) $display(\"%%0.3f ns: %s is %%b\", $realtime, %s);" % (name, name))
            lines.append("      errors = errors + 1;")
            lines.append("    end")
        lines.append("  end")

    # Inputs idle, functional mode, both resets applied together
    lines.append("  initial begin")
    for direction, name, width in ports:
        if direction == "input" and name not in ("clk", "hclk"):
            lines.append("    %s = 0;" % name)
    lines.append("    ahb_ready = 1; cost_tready = 1;")
    lines.append("    rst_n = 0; hresetn = 0;")
    lines.append("    fork")
    lines.append("      begin repeat (%d) @(posedge clk); #0.1 rst_n = 1; end" % CORE_RESET_CYCLES)
    lines.append("      begin repeat (%d) @(posedge hclk); #0.1 hresetn = 1; end" % FABRIC_RESET_CYCLES)
    lines.append("    join")
    lines.append("    checking = 1;")
    lines.append("    repeat (%d) @(posedge clk);" % CHECK_CYCLES)
    lines.append("    repeat (2) @(posedge hclk);")
    lines.append("    if (errors == 0) $display(\"XPROP PASS\"); else $display(\"XPROP FAIL %0d\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")

    bench = os.path.join(work_dir, "xprop_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        ok, output = gate_models.run_icarus(work_dir, [bench, arguments.netlist] + sources, "xprop_tb", 1800)
    except (gate_models.ModelError, OSError) as error:
        print("xprop_sim: FAIL, " + str(error))
        return 1
    with open(os.path.join(work_dir, "xprop.log"), "w") as handle:
        handle.write(output)
    if ok and "XPROP PASS" in output:
        shutil.rmtree(work_dir)
        print("xprop_sim: PASS, %s known for %d clk cycles after rst_n %d clk and hresetn %d hclk cycles"
              % (" ".join(CORE_OUTPUTS + FABRIC_OUTPUTS), CHECK_CYCLES, CORE_RESET_CYCLES, FABRIC_RESET_CYCLES))
        return 0
    detail = [line for line in output.splitlines() if line.strip()][:3]
    print("xprop_sim: FAIL, %s (log in %s)" % (" | ".join(detail), work_dir))
    return 1


if __name__ == "__main__":
    sys.exit(main())
