#!/usr/bin/env python3
"""Epoch check ECO: prove the next state of one directory bank's registers and macro inputs, in the
start netlist with the mapped change put in, against the patched RTL of ote_dir_bank.

  eco_epoch_proof.py FINAL.V LIBERTY_DIR PORTS.TCL CELLS.TCL RTL_DIR BANK WORK_DIR
"""

import collections
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_epoch_map as mapper

ECO_REGISTERS = ["write_pending", "ecc_valid", "decision_outcome[0]", "decision_outcome[1]",
                 "decision_outcome[2]", "decision_outcome[3]", "stale_grant"]
EXTERNAL = [(r"^\\?u_router\.bank_(controller_id|phase|pull_enable)\$.*", r"\1"),
            (r"^\\?u_router\.bank_(pull_threshold)(\[\d+\])\$.*", r"\\\1\2 "),
            (r"^\\?u_clock_reset\.g_copy\[\d+\]\.copy\$.*", "reset")]
OP_BITS = 77
FAKERAM_STUB = """(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule
"""


def tcl_lists(text, name):
    """The body of 'set NAME {...}' as nested lists, a braced word without spaces kept as a string."""
    start = text.index("{", text.index(f"set {name} "))
    return tcl_words(text, start)[0]


def tcl_words(text, start):
    words, index = [], start + 1
    while True:
        while text[index].isspace():
            index += 1
        if text[index] == "}":
            return words, index + 1
        if text[index] == "{":
            end = index + 1
            depth = 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            inner = text[index + 1:end - 1]
            if re.search(r"[\s{}]", inner):
                words.append(tcl_words(text, index)[0])
            else:
                words.append(inner)
            index = end
        else:
            end = index
            while not text[end].isspace() and text[end] != "}":
                end += 1
            words.append(text[index:end])
            index = end


def netlist_name(odb):
    """A net or instance name of the Tcl lists, as read_netlist keeps it."""
    if "\\[" in odb or "[" in odb or "." in odb or "$" in odb:
        return "\\" + odb.replace("\\[", "[").replace("\\]", "]")
    return odb


def apply_change(instances, ports_path, cells_path):
    """The mapped cells and moved register inputs, as flow/eco_epoch.tcl puts them in. A spare cell
    of the same master is only a place, so every cell of the change is added here as a new one."""
    ports_text = open(ports_path).read()
    eco_ports = tcl_lists(ports_text, "eco_ports")
    eco_moves = tcl_lists(ports_text, "eco_moves")
    eco_cells = tcl_lists(open(cells_path).read(), "eco_cells")
    ports = {}
    for module, pairs in zip(eco_ports[0::2], eco_ports[1::2]):
        ports[module] = {port: netlist_name(net) for port, net in zip(pairs[0::2], pairs[1::2])}
    for module, cells in zip(eco_cells[0::2], eco_cells[1::2]):
        for cell in cells:
            name, master, pins = cell[0], cell[1], cell[2]
            register = cell[3] if len(cell) > 3 else ""
            connections = {}
            for pin, net in zip(pins[0::2], pins[1::2]):
                if net in ports[module]:
                    connections[pin] = ports[module][net]
                else:
                    connections[pin] = f"epoch_{module[4:]}_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
            instance = netlist_name(register) if register else f"epoch_{module[4:]}_{name}"
            instances[instance] = (master, connections)
    for move in [eco_moves[i:i + 3] for i in range(0, len(eco_moves), 3)]:
        instance, pin, net = netlist_name(move[0]), move[1], netlist_name(move[2])
        instances[instance][1][pin] = net


def gold_design(rtl, work):
    """The patched bank with its flip-flops turned into inputs (X.q) and outputs (X.d), and the
    macro's pins into ports."""
    stub = f"{work}/fakeram_stub.sv"
    open(stub, "w").write(FAKERAM_STUB)
    files = " ".join(f"{rtl}/{name}" for name in ("ote_pkg.sv", "ote_secded.sv", "ote_dir_bank.sv",
                                                   "ote_sram_256x128.sv"))
    script = f"""read_slang {files} {stub} --top ote_dir_bank
hierarchy -top ote_dir_bank
proc
flatten
opt_clean
opt_dff
simplemap
opt_merge
dffunmap
opt_merge
opt_clean
write_json {work}/gold.json
expose -evert t:fakeram_256x128
expose -evert-dff
opt_clean -purge
splitnets -ports
opt_clean -purge
rename ote_dir_bank gold_bank
write_verilog -noattr {work}/gold.v
"""
    open(f"{work}/gold.ys", "w").write(script)
    subprocess.run(["yosys", "-m", "slang", "-q", "-l", f"{work}/gold.log", f"{work}/gold.ys"], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    design = json.load(open(f"{work}/gold.json"))["modules"]["ote_dir_bank"]
    bit_of = {}
    for name, net in design["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            position = net.get("offset", 0) + (len(bits) - 1 - index if net.get("upto") else index)
            bit_of[name if len(bits) == 1 else f"{name}[{position}]"] = bit
    flop_bits = set()
    for cell in design["cells"].values():
        if cell["type"] in ("$dff", "$_DFF_P_"):
            flop_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
    text = open(f"{work}/gold.v").read()
    header = text[text.index("module gold_bank"):text.index(";")]
    gold_ports = re.findall(r"(\\\S+|\w+)\s*(?:,|\))", header[header.index("(") + 1:] + ")")
    directions = dict((name, direction) for direction, name in
                      re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)", text, re.M))
    return bit_of, flop_bits, gold_ports, directions


def macro_buses(final, macro):
    """Pins of the bank's macro by bit, which read_netlist leaves out because they are buses."""
    text = open(final).read()
    start = text.index(f"{macro} ")
    statement = text[start:text.index(";", start)]
    pins = {}
    for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", statement):
        nets = [net.strip() for net in connection.strip("{}").split(",")]
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
    return pins


def clock_enables(netlist, net):
    """ICG enables on the way from a register's clock pin to the clock root."""
    enables = []
    while net in netlist.driver:
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if master.startswith("ICG"):
            enables.append(pins["ENA"])
            net = pins["CLK"]
        elif master.startswith(("BUF", "HB", "CKBUF")) or re.match(r"^clkbuf", instance.lstrip("\\")):
            net = pins["A"]
        else:
            break
    return enables


def prove(final, liberty, ports_path, cells_path, rtl, bank, work):
    os.makedirs(work, exist_ok=True)
    bit_of, flop_bits, gold_ports, directions = gold_design(rtl, work)
    instances = mapper.read_netlist(final)
    apply_change(instances, ports_path, cells_path)
    netlist = mapper.Netlist(instances)
    prefix = f"g_dir_bank[{bank}].u_bank."

    # registers of the bank, paired with the patched RTL's flip-flops by name
    registers = {}
    for name, (master, pins) in instances.items():
        bare = name.lstrip("\\")
        if bare.startswith(prefix) and "$" in bare and master.startswith(("SDF", "DFF")):
            rtl_name = bare[len(prefix):].split("$")[0]
            if rtl_name in bit_of and bit_of[rtl_name] in flop_bits:
                registers[name] = rtl_name
    macro = "\\" + prefix + "u_ram.u_macro"
    macro_pins = macro_buses(final, macro)

    # gold ports for each flip-flop bit, inputs (.q) and outputs (.d)
    by_bit = collections.defaultdict(dict)
    for port in gold_ports:
        match = re.match(r"\\?(.+)\.([qd])(\[\d+\])?$", port)
        if match and f"{match.group(1)}{match.group(3) or ''}" in bit_of:
            by_bit[bit_of[f"{match.group(1)}{match.group(3) or ''}"]].setdefault(match.group(2), []).append(port)

    leaf_value = {}
    for instance, rtl_name in registers.items():
        master, pins = instances[instance]
        q = by_bit[bit_of[rtl_name]].get("q")
        if not q:
            continue
        if "QN" in pins:
            leaf_value[pins["QN"]] = f"~{vname(q[0])}"
        if "Q" in pins:
            leaf_value[pins["Q"]] = vname(q[0])
    for k in range(128):
        leaf_value[macro_pins[f"rd_out[{k}]"]] = vname(f"\\u_ram.u_macro.rd_out[{k}]")

    # the operation port keeps the name of the router's output in the flat netlist
    for k in range(OP_BITS):
        leaf_value[f"\\bank_op[{OP_BITS * bank + k}]"] = vname(f"\\op[{k}]")

    # compare points: next state of every paired register, and the macro's write data
    points = {}
    for instance, rtl_name in registers.items():
        master, pins = instances[instance]
        outputs = by_bit[bit_of[rtl_name]].get("d")
        if not outputs:
            continue
        points[rtl_name] = (outputs[0], pins["D"], clock_enables(netlist, pins["CLK"]), instance)
    for pin, net in macro_pins.items():
        if not pin.startswith("rd_out") and f"\\u_ram.u_macro.{pin}" in directions:
            points[f"u_ram.u_macro/{pin}"] = (f"\\u_ram.u_macro.{pin}", net, [], None)

    # combinational cones of the compare points in the netlist
    cells, free, stack, seen = [], {}, [], set()
    for _, data, enables, _ in points.values():
        stack += [data] + enables
    while stack:
        net = stack.pop()
        if net in seen or net in leaf_value:
            continue
        seen.add(net)
        if net not in netlist.driver:
            free[net] = "0" if re.search(r"scan_en|test_mode", net) else None
            continue
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if master.startswith("TIEHI"):
            free[net] = "1"
            continue
        if master.startswith("TIELO"):
            free[net] = "0"
            continue
        if master.startswith(mapper.SEQUENTIAL):
            port = next((re.sub(pattern, port, instance) for pattern, port in EXTERNAL
                         if re.match(pattern, instance)), None)
            if port and "QN" in pins and pins["QN"] == net:
                free[net] = f"~{port}"
            elif port:
                free[net] = port
            else:
                free[net] = None
            continue
        cells.append(instance)
        stack.extend(net for pin, net in pins.items() if pin not in mapper.OUTPUT_PINS)

    # Points whose netlist cone reaches a net outside the bank that is not paired with a port
    # (the router's operation, the CSR's settings) are left out and counted.
    unpaired = {}

    def reaches_unpaired(net):
        stack, order = [net], []
        while stack:
            current = stack.pop()
            if current in unpaired:
                continue
            if current in leaf_value or current in free:
                unpaired[current] = current in free and free[current] is None
                continue
            inputs = [n for pin, n in netlist.instances[netlist.driver[current][0]][1].items()
                      if pin not in mapper.OUTPUT_PINS]
            missing = [n for n in inputs if n not in unpaired]
            if missing:
                stack.append(current)
                stack.extend(missing)
            else:
                unpaired[current] = any(unpaired[n] for n in inputs)
        return unpaired[net]

    left_out = [point for point, (_, data, enables, _) in points.items()
                if any(reaches_unpaired(net) for net in [data] + enables)]
    for point in left_out:
        del points[point]
    open(f"{work}/left_out.txt", "w").write("".join(f"{point}\n" for point in sorted(left_out)))

    # miter
    names, lines = {}, []

    def signal(net):
        if net in names:
            return names[net]
        if net in leaf_value:
            expression = leaf_value[net]
        elif net in free:
            expression = {"0": "1'b0", "1": "1'b1"}.get(free[net], free[net])
        else:
            expression = None
        names[net] = f"n_{len(names)}"
        lines.append(f"  wire {names[net]};")
        if expression is not None:
            lines.append(f"  assign {names[net]} = {expression};")
        return names[net]

    for instance in cells:
        master, pins = netlist.instances[instance]
        connections = ", ".join(f".{pin}({signal(net)})" for pin, net in pins.items())
        lines.append(f"  {master} c_{len(lines)} ({connections});")
    # expose gives each name of a flip-flop its own input, and they must carry one value
    alias = {}
    for ports in by_bit.values():
        for port in ports.get("q", [])[1:]:
            alias[port] = ports["q"][0]
    inputs = [port for port in gold_ports if directions.get(port) == "input"]
    outputs = [port for port in gold_ports if directions.get(port) == "output"]
    order = sorted(points)
    declarations = [f"input {vname(port)}" for port in inputs if port not in alias]
    declarations.append(f"output [{len(order) - 1}:0] diff")
    body = ["module miter (\n  " + ",\n  ".join(declarations) + "\n);"]
    body += [f"  wire {vname(port + '_gold')};" for port in outputs]
    connections = [f".{vname(port)}({vname(alias.get(port, port))})" for port in inputs]
    connections += [f".{vname(port)}({vname(port + '_gold')})" for port in outputs]
    body.append("  gold_bank gold (" + ", ".join(connections) + ");")
    for index, point in enumerate(order):
        output, data, enables, instance = points[point]
        next_state = signal(data)
        if enables:
            q = vname(by_bit[bit_of[registers[instance]]]["q"][0])
            enable = " & ".join(signal(net) for net in enables)
            next_state = f"(({enable}) ? {next_state} : {q})"
        lines.append(f"  assign diff[{index}] = {vname(output + '_gold')} ^ {next_state};")
    body += lines
    body.append("endmodule")
    open(f"{work}/miter.v", "w").write("\n".join(body) + "\n")
    open(f"{work}/points.txt", "w").write("\n".join(f"{i} {p}" for i, p in enumerate(order)) + "\n")
    free_inputs = sum(1 for net, value in free.items() if value is None)

    libraries = sorted(glob.glob(f"{liberty}/asap7sc7p5t_*VT_TT_nldm_2*.lib*"))
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += [f"read_verilog {work}/gold.v", f"read_verilog {work}/miter.v", "hierarchy -top miter",
               "proc", "flatten", "techmap", "opt -fast", f"sat -prove diff 0 -show diff -dump_vcd {work}/counterexample.vcd miter"]
    open(f"{work}/miter.ys", "w").write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/miter.log", f"{work}/miter.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = open(f"{work}/miter.log").read()
    eco = [p for p in order if p in ECO_REGISTERS]
    print(f"eco_epoch_proof: bank {bank}: {len(registers)} registers paired, {len(order)} compare points "
          f"({len(eco)} of the change), {len(left_out)} left out, {len(cells)} cells, {free_inputs} nets outside the bank")
    missing = [register for register in ECO_REGISTERS if register not in order]
    if missing:
        print(f"eco_epoch_proof: bank {bank}: FAIL, registers of the change not compared: {', '.join(missing)}")
        return False
    if "SUCCESS!" in log and result.returncode == 0:
        print(f"eco_epoch_proof: bank {bank}: PASS, every compare point equals the RTL")
        return True
    value = re.search(r"^\s*\\diff\s.*\s([01]+)\s*$", log, re.M)
    differing = []
    if value:
        bits = value.group(1)[::-1]
        differing = [order[i] for i, bit in enumerate(bits) if bit == "1" and i < len(order)]
    print(f"eco_epoch_proof: bank {bank}: FAIL, points that differ in the counterexample: "
          f"{', '.join(differing) if differing else 'none read, see ' + work + '/miter.log'}")
    return False


def vname(name):
    if name.startswith("\\"):
        return name + " "
    if re.match(r"^[A-Za-z_]\w*$", name):
        return name
    return "\\" + name + " "


if __name__ == "__main__":
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    final, liberty, ports_path, cells_path, rtl, bank, work = sys.argv[1:]
    sys.exit(0 if prove(final, liberty, ports_path, cells_path, rtl, int(bank), work) else 1)
