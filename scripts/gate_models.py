# ------------------------------------------------------------------
# gate_models.py  Cell models and port list for netlist simulation
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess

PLATFORM_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                               "platforms", "asap7", "verilog", "stdcell")
COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACRO_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x32.v"]
FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")

# Sequential cells are written here with 10 ps from clock to output. The
# kit's models switch in zero time, which lets a register behind a deeper
# clock buffer take its neighbour's new value.
SEQUENTIAL = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule
""",
    "DLL": """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (!CLK) Q <= #0.01 D;
endmodule
""",
    "DHL": """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if (CLK) Q <= #0.01 D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class ModelError(Exception):
    pass


def cell_types(netlist_text):
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", netlist_text, re.M))


def top_ports(netlist_text, top):
    """Direction and width of each port of the top module, in order."""
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % top, netlist_text, re.S | re.M)
    if not match:
        raise ModelError("no module %s in the netlist" % top)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


def write_models(netlist_text, work_dir, repository):
    """Writes the models that the netlist's cells need and returns the file list."""
    needed = cell_types(netlist_text)
    library = {}
    for file_name in COMBINATIONAL:
        path = os.path.join(PLATFORM_MODELS, file_name)
        if not os.path.exists(path):
            raise ModelError("missing platform model " + path)
        with open(path) as handle:
            text = handle.read()
        for block in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            base = FLAVOR.match(block.split()[1]).group(1)
            library[base] = block

    lines = ["`timescale 1ns/1ps"]
    missing = []
    for name in sorted(needed):
        base, flavor = FLAVOR.match(name).groups()
        kind = next((key for key in SEQUENTIAL if base.startswith(key)), None)
        if kind:
            lines.append(SEQUENTIAL[kind].format(name=name))
        elif base.startswith(PHYSICAL):
            lines.append("module %s;\nendmodule\n" % name)
        elif base in library:
            lines.append(library[base].replace(base + "_ASAP7_75t_R", name, 1) + "\n")
        else:
            missing.append(name)
    if missing:
        raise ModelError("no model for " + " ".join(missing[:5]))

    path = os.path.join(work_dir, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    macros = [os.path.join(repository, model) for model in MACRO_MODELS]
    for macro in macros:
        if not os.path.exists(macro):
            raise ModelError("missing macro model " + macro)
    return [path] + macros


def run_icarus(work_dir, sources, top, timeout):
    """Compiles and runs one testbench; returns (ok, output)."""
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise ModelError(tool + " is not on PATH")
    binary = os.path.join(work_dir, "sim.vvp")
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", top, "-o", binary] + sources,
                                 capture_output=True, text=True, timeout=timeout)
    if compile_run.returncode != 0:
        return False, compile_run.stdout + compile_run.stderr
    sim_run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout)
    return sim_run.returncode == 0, sim_run.stdout + sim_run.stderr


def verilog_name(name):
    """Hierarchical reference to an instance named as in the database."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain):
        return plain
    return "\\" + plain + " "
