#!/usr/bin/env python3
# ------------------------------------------------------------------
# refill_bound.py  Window refill latency of tap_fetch against its bound
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

BOUND = 6
SOURCES = ["rtl/window_rf.v", "rtl/sram_256x64.v", "tb/models/fakeram_256x64.v"]

# Slots as (kind, view, column, row). Kinds: hit, one (one column pair
# missing), two (both missing), stream (back to back, any outcome). A tag
# clear at task start comes first, and every isolated slot is followed by
# idle cycles so that no refill overlaps another.
CASES = [
    ("two", 0, 4, 2),
    ("one", 0, 5, 2),
    ("hit", 0, 5, 2),
    ("two", 1, 3, 5),
    ("one", 1, 31, 7),
    ("two", 0, 4, 3),
    ("one", 0, 3, 3),
    ("two", 1, 14, 14),
    ("hit", 1, 14, 14),
]
STREAM = [(view, column, 8) for column in range(8, 16) for view in (0, 1)]

BENCH = r"""
`timescale 1ns/1ps
module refill_tb;
  reg clk = 0;
  reg rst_n = 0;
  reg task_start = 0;
  always #0.5 clk = ~clk;

  // Slot list from the script
  localparam SLOTS = %(slots)d;
  reg        slot_valid [0:SLOTS-1];
  reg        slot_view  [0:SLOTS-1];
  reg [5:0]  slot_col   [0:SLOTS-1];
  reg [4:0]  slot_row   [0:SLOTS-1];
  reg [1:0]  slot_kind  [0:SLOTS-1];
  integer    index = 0;
  integer    cycle = 0;
  integer    accepted [0:255];
  integer    counted [0:255];
  integer    errors = 0;
  integer    worst_one = 0;
  integer    worst_two = 0;
  integer    worst_stream = 0;
  integer    reads = 0;

  wire       live = index < SLOTS;
  wire       wp_valid = live && slot_valid[index] && rst_n;
  wire       wp_view  = live ? slot_view[index] : 1'b0;
  wire [7:0] wp_pixel = index[7:0];
  wire [5:0] wp_col   = live ? slot_col[index] : 6'd0;
  wire [4:0] wp_row   = live ? slot_row[index] : 5'd0;
  wire       c1_in    = wp_col < 6'd31;
  wire       r1_in    = wp_row < 5'd15;

  wire hold;
  wire tap_valid, tap_view, tap_last;
  wire [7:0] tap_pixel;
  wire [63:0] tap_a, tap_b, tap_g, tap_h;
  wire [3:0] tap_fx, tap_fy;
  wire        ce [0:3];
  wire [7:0]  addr [0:3];
  wire [63:0] rdata [0:3];

  tap_fetch dut (
    .clk(clk), .rst_n(rst_n), .task_start(task_start),
    .fill_view0_seen(1'b0), .fill_view1_seen(1'b0),
    .wp_valid(wp_valid), .wp_view(wp_view), .wp_pixel(wp_pixel), .wp_last(1'b0),
    .wp_col(wp_col), .wp_row(wp_row), .wp_c0_in(1'b1), .wp_c1_in(c1_in),
    .wp_r0_in(1'b1), .wp_r1_in(r1_in), .wp_fx(4'd3), .wp_fy(4'd5),
    .cost_afull(1'b0), .hold(hold),
    .src0e_ce(ce[0]), .src0e_addr(addr[0]), .src0e_rdata(rdata[0]),
    .src0o_ce(ce[1]), .src0o_addr(addr[1]), .src0o_rdata(rdata[1]),
    .src1e_ce(ce[2]), .src1e_addr(addr[2]), .src1e_rdata(rdata[2]),
    .src1o_ce(ce[3]), .src1o_addr(addr[3]), .src1o_rdata(rdata[3]),
    .tap_valid(tap_valid), .tap_view(tap_view), .tap_pixel(tap_pixel), .tap_last(tap_last),
    .tap_a(tap_a), .tap_b(tap_b), .tap_g(tap_g), .tap_h(tap_h), .tap_fx(tap_fx), .tap_fy(tap_fy));

  // Banks in order src0 even, src0 odd, src1 even, src1 odd
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      sram_256x64 u_bank (.clk(clk), .ce(ce[b]), .we(1'b0), .addr(addr[b]), .wdata(64'd0), .rdata(rdata[b]));
    end
  endgenerate

  function [63:0] word(input integer view, input integer column, input integer row);
    if (column < 0 || column > 31 || row < 0 || row > 15)
      word = 64'd0;
    else
      word = {8'hA5, 8'(view), 8'(column), 8'(row), 32'h5EED0000 + 32'(view * 4096 + row * 64 + column)};
  endfunction

  integer a, v;
  initial begin
    for (a = 0; a < 256; a = a + 1) begin
      g_bank[0].u_bank.u_macro.mem[a] = word(0, a %% 32, 2 * (a / 32));
      g_bank[1].u_bank.u_macro.mem[a] = word(0, a %% 32, 2 * (a / 32) + 1);
      g_bank[2].u_bank.u_macro.mem[a] = word(1, a %% 32, 2 * (a / 32));
      g_bank[3].u_bank.u_macro.mem[a] = word(1, a %% 32, 2 * (a / 32) + 1);
    end
    for (a = 0; a < 256; a = a + 1) begin
      accepted[a] = -1;
      counted[a] = 0;
    end
%(fill)s
  end

  // Warp model: the output advances only while hold is low
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && live && !hold) begin
      if (wp_valid) accepted[index] <= cycle;
      index <= index + 1;
    end
  end

  // A tap read is registered at the end of its cycle, so the cycle counts
  // from the miss to the read, both included
  integer count, col, row;
  always @(negedge clk) if (tap_valid) begin
    count = cycle - accepted[tap_pixel];
    counted[tap_pixel] = count;
    reads = reads + 1;
    col = slot_col[tap_pixel];
    row = slot_row[tap_pixel];
    if (tap_a !== word(tap_view, col, row) || tap_b !== word(tap_view, col + 1, row) ||
        tap_g !== word(tap_view, col, row + 1) || tap_h !== word(tap_view, col + 1, row + 1)) begin
      $display("slot %%0d: wrong taps (view %%0d, column %%0d, row %%0d)", tap_pixel, tap_view, col, row);
      errors = errors + 1;
    end
    case (slot_kind[tap_pixel])
      2'd0: if (count != 1) begin $display("slot %%0d: hit took %%0d cycles", tap_pixel, count); errors = errors + 1; end
      2'd1: begin if (count < 2) begin $display("slot %%0d: one-pair case did not miss", tap_pixel); errors = errors + 1; end
                  if (count > worst_one) worst_one = count; end
      2'd2: begin if (count < 2) begin $display("slot %%0d: two-pair case did not miss", tap_pixel); errors = errors + 1; end
                  if (count > worst_two) worst_two = count; end
      2'd3: if (count > worst_stream) worst_stream = count;
    endcase
  end

  integer expected;
  initial begin
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1;
    task_start = 1;
    @(posedge clk);
    #0.1 task_start = 0;
    wait (index >= SLOTS);
    repeat (20) @(posedge clk);
    expected = 0;
    for (a = 0; a < SLOTS; a = a + 1)
      if (slot_valid[a]) begin
        expected = expected + 1;
        if (counted[a] == 0) begin
          $display("slot %%0d was never read", a);
          errors = errors + 1;
        end
      end
    if (reads != expected) begin
      $display("%%0d tap reads for %%0d slots", reads, expected);
      errors = errors + 1;
    end
    $display("RESULT one %%0d two %%0d stream %%0d errors %%0d", worst_one, worst_two, worst_stream, errors);
    $finish;
  end

  initial begin
    #5000;
    $display("RESULT timeout");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tap-fetch", default="rtl/tap_fetch.v")
    arguments = parser.parse_args()

    sources = [arguments.tap_fetch] + SOURCES
    for path in sources:
        if not os.path.exists(path):
            print("refill_bound: FAIL, missing " + path)
            return 1
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            print("refill_bound: FAIL, %s is not on PATH" % tool)
            return 1

    kinds = {"hit": 0, "one": 1, "two": 2, "stream": 3}
    slots = []
    for kind, view, column, row in CASES:
        slots.append((1, view, column, row, kinds[kind]))
        slots.extend([(0, 0, 0, 0, 0)] * 12)
    for view, column, row in STREAM:
        slots.append((1, view, column, row, kinds["stream"]))
    fill = []
    for number, (valid, view, column, row, kind) in enumerate(slots):
        fill.append("    slot_valid[%d] = %d; slot_view[%d] = %d; slot_col[%d] = %d; slot_row[%d] = %d; slot_kind[%d] = %d;"
                    % (number, valid, number, view, number, column, number, row, number, kind))

    work_dir = tempfile.mkdtemp(prefix="refill_bound_")
    bench = os.path.join(work_dir, "refill_tb.v")
    with open(bench, "w") as handle:
        handle.write(BENCH % {"slots": len(slots), "fill": "\n".join(fill)})
    binary = os.path.join(work_dir, "sim.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-s", "refill_tb", "-o", binary, bench] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print("refill_bound: FAIL, compile: " + " | ".join((build.stdout + build.stderr).splitlines()[:3]))
        return 1
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
    output = run.stdout + run.stderr
    with open(os.path.join(work_dir, "refill.log"), "w") as handle:
        handle.write(output)

    match = re.search(r"RESULT one (\d+) two (\d+) stream (\d+) errors (\d+)", output)
    if not match:
        print("refill_bound: FAIL, no result (log in %s)" % work_dir)
        return 1
    one, two, stream, errors = (int(value) for value in match.groups())
    worst = max(one, two, stream)
    summary = "worst %d cycles from miss to tap read (one pair %d, two pairs %d, back to back %d), bound %d" % (
        worst, one, two, stream, BOUND)
    if errors or worst > BOUND:
        problems = [line for line in output.splitlines() if line.startswith("slot")][:2]
        print("refill_bound: FAIL, %s, %d errors %s(log in %s)" % (summary, errors, " | ".join(problems) + " " if problems else "", work_dir))
        return 1
    shutil.rmtree(work_dir)
    print("refill_bound: PASS, " + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
