#!/usr/bin/env python3
"""Fan-out of the asynchronously asserted reset synchronizers in the top level, in its RTL or a gate netlist"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

SYNC_MODULE = "plr_reset_sync"
SYNC_INSTANCES = ["u_reset_sync", "u_axi_reset_sync"]
CELL_MODELS = "tb/cells"
YOSYS_SECONDS = 120
LISTED = 20

# Kit cells and macros that end a path in a gate netlist, flops among them
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)")
FLOP_CELL = re.compile(r"^(DFF|SDF)")
CLOCK_REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
LAST_STAGE = "sync_n"

SEQUENTIAL = re.compile(r"^\$(_?(a|s|al)?dff|_?a?dlatch|_?sr|ff$|mem|fsm|print|check|assert|assume|cover|live|fair)", re.I)


def fail(text):
    print(f"FAIL reset fanout: {text}")
    sys.exit(1)


def modules_in(path):
    return re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)


def elaborate(design, out, replacements):
    files = []
    for name in design["files"]:
        stand_in = replacements.get(Path(name).name)
        files.append(stand_in or Path(name))
    models = [Path(f"macros/{name}.sv") for name in design.get("macros", [])]
    models = [path for path in models if path.exists()] + sorted(Path(CELL_MODELS).glob("*.sv"))
    for path in files + models:
        if not path.exists():
            fail(f"{path} is missing")

    # Macros, kit cells and the synchronizer stay black boxes
    boxes = set(design.get("macros", [])) | {SYNC_MODULE}
    for path in models:
        boxes.update(modules_in(path))

    read = ["read_slang", "--top", design["top"]]
    for name in sorted(boxes):
        read += ["--blackboxed-module", name]
    read += [str(path) for path in files + models]
    script = [" ".join(read), f"hierarchy -top {design['top']}", "proc", "flatten", "opt_clean"]
    return run_yosys(script, out)


def run_yosys(script, out):
    netlist = out / "reset_fanout.json"
    netlist.unlink(missing_ok=True)
    log = out / "yosys.log"
    try:
        done = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(script + [f"write_json {netlist}"])],
                              capture_output=True, text=True, timeout=YOSYS_SECONDS)
    except FileNotFoundError:
        fail("yosys is not installed")
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {YOSYS_SECONDS} s, see {log}")
    if done.returncode != 0 or not netlist.exists():
        text = done.stdout + done.stderr + (log.read_text(errors="replace") if log.exists() else "")
        errors = [line.strip() for line in text.splitlines() if "error" in line.lower()]
        fail(f"yosys stopped ({'; '.join(errors[:3]) or 'no message'}), see {log}")
    return json.loads(netlist.read_text())


# A gate netlist is read with the kit's cells and macros as black boxes, and
# flattened, so that every instance is named by its hierarchical path
def read_gate_netlist(path, top, out):
    if not path.exists():
        fail(f"{path} is missing")
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set")
    lib_dir = Path(flow) / "platforms/asap7/lib/NLDM"
    libs = sorted(p for p in lib_dir.glob("*_SS_*.lib*") if "FAKE" not in p.name) + sorted(lib_dir.glob("fake*.lib"))
    if not libs:
        fail(f"no Liberty files in {lib_dir}")
    script = [f"read_liberty -lib -ignore_miss_func {lib}" for lib in libs]
    script += [f"read_verilog {path}", f"hierarchy -top {top}", "setattr -mod -unset keep_hierarchy", "flatten"]
    return run_yosys(script, out)


def net_names(module):
    ranked = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                ranked[bit] = min(ranked.get(bit, (2, 0, "")), (net.get("hide_name", 0), len(name), name))
    return {bit: rank[2] for bit, rank in ranked.items()}


# A synchronizer output falls at no fixed clock edge, so apart from one register on its own
# clock it may reach output ports only
def walk(module, sync_name, names, gates):
    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        for port, way in cell.get("port_directions", {}).items():
            if way == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = (name, port)

    # In a gate netlist the synchronizer is its last stage flop, and a clock
    # is named by the net ahead of its buffers and inverters
    def clock_root(bits):
        bit = bits[0] if bits else None
        while bit in drivers and CLOCK_REPEATER.match(cells[drivers[bit][0]]["type"]):
            inputs = [bits for port, bits in cells[drivers[bit][0]]["connections"].items()
                      if cells[drivers[bit][0]]["port_directions"].get(port) == "input"]
            if len(inputs) != 1:
                break
            bit = inputs[0][0]
        return bit

    if gates:
        stages = [name for name, cell in cells.items()
                  if name.startswith(f"{sync_name}.{LAST_STAGE}") and SEQUENTIAL_CELL.match(cell["type"])]
        if len(stages) != 1:
            fail(f"{sync_name} has {len(stages)} flops named {LAST_STAGE}")
        sync = cells[stages[0]]
        clock = clock_root(sync["connections"].get("CLK", []))
    else:
        sync = cells[sync_name]
        clock = sync["connections"].get("clk")
    outputs = [port for port, way in sync["port_directions"].items() if way == "output"]
    start = {bit for port in outputs for bit in sync["connections"][port] if isinstance(bit, int)}
    if not start:
        fail(f"{sync_name} drives nothing")

    def combinational(kind):
        if gates:
            return not SEQUENTIAL_CELL.match(kind)
        return kind.startswith("$") and not SEQUENTIAL.match(kind)

    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((name, port))
    top_outputs = {}
    for port, info in module["ports"].items():
        if info["direction"] != "input":
            for bit in info["bits"]:
                if isinstance(bit, int):
                    top_outputs.setdefault(bit, set()).add(port)

    # Forward through combinational cells, every output of a cell taken as reached.
    # A cell without port directions is a black box.
    came_from = {bit: None for bit in start}
    queue = deque(start)
    reached_ports = set()
    reached_inputs = []
    while queue:
        bit = queue.popleft()
        reached_ports |= top_outputs.get(bit, set())
        for name, port in loads.get(bit, []):
            cell = cells[name]
            if cell.get("port_directions") and combinational(cell["type"]):
                for out_port, way in cell["port_directions"].items():
                    if way == "output":
                        for out_bit in cell["connections"][out_port]:
                            if isinstance(out_bit, int) and out_bit not in came_from:
                                came_from[out_bit] = bit
                                queue.append(out_bit)
            else:
                reached_inputs.append((name, port, bit))

    # One flop on the synchronizer's clock may register the output, directly
    # in the RTL and through buffers in a gate netlist
    direct = []
    for name, port, bit in reached_inputs:
        cell = cells[name]
        if gates:
            if (port == "D" and FLOP_CELL.match(cell["type"])
                    and clock_root(cell["connections"].get("CLK", [])) == clock):
                direct.append(name)
        elif (cell["type"] == "$dff" and port == "D" and set(cell["connections"]["D"]) <= start
                and cell["connections"]["CLK"] == clock):
            direct.append(name)
    register = None
    if len(direct) == 1:
        register = direct[0]

    def label(name):
        cell = cells[name]
        if cell["type"].startswith("$"):
            q = cell["connections"].get("Q") or cell["connections"].get("DATA") or []
            shown = names.get(q[0], name) if q and isinstance(q[0], int) else name
            return f"{shown} ({cell['type']}, {cell.get('attributes', {}).get('src', 'no source')})"
        return f"{name} ({cell['type']})"

    def path(bit):
        steps = []
        while bit is not None and len(steps) < 6:
            name = names.get(bit, "$")
            if not name.startswith("$"):
                steps.append(name)
            bit = came_from[bit]
        if bit is not None:
            steps.append("...")
        return " <- ".join(steps)

    violations = []
    seen = set()
    for name, port, bit in reached_inputs:
        if (name, port) == (register, "D") or (name, port) in seen:
            continue
        seen.add((name, port))
        kind = cells[name]["type"]
        if gates:
            what = "flop or macro input" if cells[name].get("port_directions") else "black-box input"
        else:
            what = "flop input" if kind.startswith("$") else "black-box input"
        violations.append(f"{what} {label(name)} pin {port}, from {path(bit)}")
    return register, sorted(reached_ports), violations, label


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--replace", nargs="*", default=[], help="files that stand in for design files of their name")
    parser.add_argument("--sync", nargs="*", default=SYNC_INSTANCES, help="synchronizer instances that must be found")
    parser.add_argument("--netlist", help="a gate netlist of the top to read instead of the RTL")
    args = parser.parse_args()

    design_path = Path(args.design)
    if not design_path.exists():
        fail(f"{design_path} is missing")
    design = json.loads(design_path.read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    replacements = {Path(name).name: Path(name) for name in args.replace}

    gates = args.netlist is not None
    if gates:
        netlist = read_gate_netlist(Path(args.netlist), design["top"], out)
    else:
        netlist = elaborate(design, out, replacements)
    module = netlist["modules"].get(design["top"])
    if module is None:
        fail(f"the netlist has no module {design['top']}")
    names = net_names(module)

    if gates:
        stage = re.compile(rf"^(.+)\.{LAST_STAGE}\b")
        syncs = {stage.match(name).group(1) for name, cell in module["cells"].items()
                 if stage.match(name) and SEQUENTIAL_CELL.match(cell["type"])}
    else:
        syncs = {name for name, cell in module["cells"].items() if cell["type"] == SYNC_MODULE}
    missing = [name for name in args.sync if name not in syncs]
    if missing:
        where = f"flops named {LAST_STAGE} under" if gates else f"instances of {SYNC_MODULE}"
        fail(f"synchronizer {', '.join(missing)} not found ({where}: {', '.join(sorted(syncs)) or 'none'})")

    failed = 0
    for sync_name in sorted(syncs):
        register, ports, violations, label = walk(module, sync_name, names, gates)
        print(f"{sync_name}: distribution register {label(register) if register else 'none'}")
        print(f"{sync_name}: output ports {', '.join(ports) or 'none'}")
        if violations:
            failed += 1
            print(f"{sync_name} reaches {len(violations)} other inputs:")
            for line in violations[:LISTED]:
                print(f"  {line}")
            if len(violations) > LISTED:
                print(f"  and {len(violations) - LISTED} more")

    if failed:
        fail(f"{failed} of {len(syncs)} synchronizer outputs reach flop or black-box inputs")
    print(f"PASS reset fanout: {len(syncs)} synchronizer outputs reach only their distribution registers and output ports")


if __name__ == "__main__":
    main()
