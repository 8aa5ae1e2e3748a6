import os
import re
from pathlib import Path

# The kit models every cell under its RVT name only. dff.v repeats modules of
# the SEQ file and stays out, while empty.v gives the tap and filler cells that
# a routed netlist may keep.
MODEL_GLOB = "asap7sc7p5t_*_RVT_TT_*.v"
PHYSICAL_MODELS = "empty.v"

CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def stdcell_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"


def model_files():
    folder = stdcell_dir()
    files = sorted(folder.glob(MODEL_GLOB))
    if not files or not (folder / PHYSICAL_MODELS).is_file():
        raise SystemExit(f"no cell models found in {folder}")
    return files + [folder / PHYSICAL_MODELS]


def read_modules(files):
    modules = {}
    for path in files:
        text = path.read_text()
        for match in MODULE.finditer(text):
            name, port_text, body = match.groups()
            ports = [port.strip() for port in (port_text or "").split(",") if port.strip()]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            modules[name] = (ports, directions)
    return modules


def netlist_cells(netlist):
    text = Path(netlist).read_text()
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    return sorted({match.group(1) for match in INSTANCE.finditer(text)} - skip)


def write_aliases(netlists, output, known_modules=()):
    # LVT and SLVT cells get a wrapper around their RVT model. A cell with no
    # model at all stops the run.
    models = read_modules(model_files())
    used = set()
    for netlist in netlists:
        used.update(netlist_cells(netlist))

    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    aliases = 0
    for cell in sorted(used):
        if cell in models or cell in known_modules:
            continue
        match = CELL_NAME.match(cell)
        rvt = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if rvt not in models:
            missing.append(cell)
            continue
        ports, directions = models[rvt]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {rvt} base ({connections});")
        lines.append("endmodule")
        lines.append("")
        aliases += 1

    if missing:
        raise SystemExit("no model for cells: " + " ".join(missing))
    Path(output).write_text("\n".join(lines))
    return aliases
