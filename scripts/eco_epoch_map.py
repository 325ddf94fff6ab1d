#!/usr/bin/env python3
"""Epoch check ECO: find the nets of the frozen netlist that the change reads, and turn the
mapped change into cell lists for flow/eco_epoch.tcl.

  eco_epoch_map.py find FINAL.V LIBERTY_DIR DELTA.V PORTS.TCL
  eco_epoch_map.py cells MAPPED.V PORTS.TCL PATCH.TCL
  eco_epoch_map.py count FINAL.V PATCH.TCL
"""

import collections
import glob
import gzip
import random
import re
import sys

BANKS = 8
EPOCH_BITS = 8
ROUND = 2048
ROUNDS = 3
WIDTH = ROUND * ROUNDS
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "fakeram", "TIE", "DLL", "DHL")

# field offsets, from ote_pkg
HELD_EPOCH = 7
HELD_ENTRY = (60, 61)
HELD_ERROR = 70
HELD_KIND = 72
ENTRY_EPOCH = 4
ENTRY_STATE = 1
ENTRY_BITS = 26
DECISION_ENTRY = 34
DATA_POSITIONS = [p for p in range(1, 32) if p & (p - 1)]
CSR_READ_WORD = 0x22
OP_GRANT_COMMIT = 6
ST_PULLING = 2
COUNTER_BITS = 16


def rounds_mask(*rounds):
    return sum(((1 << ROUND) - 1) << (ROUND * r) for r in rounds)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = pin.group(2).strip()
        instances[name.strip()] = (master, pins)
    return instances


def read_functions(directory):
    functions = {}
    for path in glob.glob(f"{directory}/asap7sc7p5t_*VT_TT_nldm_2*.lib*"):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            segment = text[start.end():end]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", segment):
                body = pin.group(2)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", body)
                if function and re.search(r"direction\s*:\s*\"?output", body):
                    functions.setdefault(start.group(1), {})[pin.group(1)] = function.group(1)
    return functions


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            if "$" in name:
                self.registers[name.split("$")[0].lstrip("\\")].append(name)
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def flop(self, name):
        matches = self.registers.get(name, [])
        if len(matches) != 1:
            raise SystemExit(f"eco_epoch_map: register {name} matches {len(matches)} instances")
        return matches[0]

    def pin(self, instance, pin):
        return self.instances[instance][1][pin]


def simulate(netlist, functions, roots, draw):
    """Values drawn for every register output and port of the roots' cones, and the value of
    every net inside them."""
    cone, leaves, stack, seen = set(), set(), list(roots), set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            leaves.add(net)
            continue
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        if master.startswith(SEQUENTIAL):
            leaves.add(net)
            continue
        cone.add(instance)
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    values, registers = {}, {}
    for net in sorted(leaves):
        if net in netlist.driver:
            instance, pin = netlist.driver[net]
            master = netlist.instances[instance][0]
            if master.startswith(("SDF", "DFF")):
                q = registers.setdefault(instance, draw(instance))
                values[net] = (~q & MASK) if pin == "QN" else q
                continue
            if master.startswith("TIEHI"):
                values[net] = MASK
                continue
            if master.startswith("TIELO"):
                values[net] = 0
                continue
        values[net] = draw(None)
    order, state = [], {}
    for start in sorted(cone):
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if done:
                if state.get(instance) != 2:
                    state[instance] = 2
                    order.append(instance)
                continue
            if state.get(instance):
                continue
            state[instance] = 1
            stack.append((instance, True))
            for pin, net in netlist.instances[instance][1].items():
                if pin not in OUTPUT_PINS and net in netlist.driver and netlist.driver[net][0] in cone:
                    if not state.get(netlist.driver[net][0]):
                        stack.append((netlist.driver[net][0], False))
    for instance in order:
        master, pins = netlist.instances[instance]
        for output, function in functions[master].items():
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: f'values[pins["{m.group(1)}"]]', expression)
            values[pins[output]] = eval(expression) & MASK
    return values, registers


def find_bank(netlist, functions, bank, rng):
    prefix = f"g_dir_bank[{bank}].u_bank."
    flop = lambda name: netlist.flop(prefix + name)

    # The second and third rounds hold the operation at OP_GRANT_COMMIT, and the third also every
    # entry's state at PULLING. On uniform values the commit condition is true in about one draw
    # of 1,000, and another rare condition of the frozen netlist then matched it by chance.
    forced = {}

    def force(name, level, rounds):
        instance = flop(name)
        keep, ones = forced.get(instance, (MASK, 0))
        forced[instance] = (keep & ~rounds, ones | (rounds if level else 0))

    for i, bit in enumerate(f"{OP_GRANT_COMMIT:05b}"[::-1]):
        force(f"held[{HELD_KIND + i}]", bit == "1", rounds_mask(1, 2))
    force(f"held[{HELD_ERROR}]", False, rounds_mask(1, 2))
    for i, bit in enumerate(f"{ST_PULLING:03b}"[::-1]):
        k = ENTRY_STATE + i
        force(f"decision[{DECISION_ENTRY + k}]", bit == "1", rounds_mask(2))
        for e in range(4):
            force(f"write_word[{32 * e + DATA_POSITIONS[k]}]", bit == "1", rounds_mask(2))
            force(f"read_word[{32 * e + DATA_POSITIONS[k]}]", bit == "1", rounds_mask(2))

    def draw(instance):
        value = rng.getrandbits(WIDTH)
        if instance in forced:
            keep, ones = forced[instance]
            value = (value & keep) | ones
        return value

    roots = [netlist.pin(flop(f"decision[{DECISION_ENTRY + k}]"), "D") for k in range(ENTRY_BITS)]
    roots += [netlist.pin(flop(f"decision_outcome[{k}]"), "D") for k in range(4)]
    roots.append(netlist.pin(flop("write_own_encode"), "D"))
    values, registers = simulate(netlist, functions, roots, draw)
    by_value = collections.defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)

    reads = set()

    def q(name):
        instance = flop(name)
        reads.add(instance)
        if instance not in registers:
            registers[instance] = draw(instance)
        return registers[instance]

    # A net is taken only if its cone reads no register that the wanted function does not read.
    cones = {}

    def cone_registers(net):
        if net not in cones:
            found, stack, seen = set(), [net], set()
            while stack:
                leaf = stack.pop()
                if leaf in seen:
                    continue
                seen.add(leaf)
                if leaf not in netlist.driver:
                    found = None
                    break
                instance, _ = netlist.driver[leaf]
                master, pins = netlist.instances[instance]
                if master.startswith(("SDF", "DFF")):
                    found.add(instance)
                elif master.startswith(SEQUENTIAL) and not master.startswith("TIE"):
                    found = None
                    break
                elif not master.startswith("TIE"):
                    stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
            cones[net] = found
        return cones[net]

    def lookup(function, *arguments):
        reads.clear()
        value = function(*arguments) & MASK
        support = set(reads)
        for polarity, target in (("", value), ("~", ~value & MASK)):
            for net in sorted(by_value.get(target, [])):
                registers_read = cone_registers(net)
                if registers_read is not None and registers_read <= support:
                    return polarity, net
        return None

    def select():
        entry = [q(f"held[{bit}]") for bit in HELD_ENTRY]
        return [(~entry[0] & ~entry[1]), (entry[0] & ~entry[1]), (~entry[0] & entry[1]), (entry[0] & entry[1])]

    def stored(k):
        position = DATA_POSITIONS[k]
        written = read = 0
        for e, selected in enumerate(select()):
            written |= selected & q(f"write_word[{32 * e + position}]")
            read |= selected & q(f"read_word[{32 * e + position}]")
        return ((q("bypass") & written) | (~q("bypass") & read)) & MASK

    def current(k):
        own = q("own_from_data")
        return ((own & q(f"decision[{DECISION_ENTRY + k}]")) | (~own & stored(k))) & MASK

    def uncorrectable():
        flag = 0
        for e, selected in enumerate(select()):
            flag |= selected & ((q("bypass") & q(f"write_uncorrectable[{e}]"))
                                | (~q("bypass") & q(f"read_uncorrectable[{e}]")))
        return flag & MASK

    found = {"uncorrectable": lookup(uncorrectable)}
    for k in range(ENTRY_BITS):
        found[f"current[{k}]"] = lookup(current, k)
        found[f"stored[{k}]"] = lookup(stored, k)

    # conditions of the frozen commit, from the whole condition down to the grant alone
    def grant():
        condition = MASK
        for i, bit in enumerate(f"{OP_GRANT_COMMIT:05b}"[::-1]):
            kind = q(f"held[{HELD_KIND + i}]")
            condition &= kind if bit == "1" else ~kind
        return condition & MASK

    def grant_pulling():
        condition = grant()
        for i, bit in enumerate(f"{ST_PULLING:03b}"[::-1]):
            state = current(ENTRY_STATE + i)
            condition &= state if bit == "1" else ~state
        return condition & MASK

    def commit():
        return grant_pulling() & ~uncorrectable() & ~q(f"held[{HELD_ERROR}]") & MASK

    found["grant"] = lookup(grant)
    found["grant_pulling"] = lookup(grant_pulling)
    found["commit"] = lookup(commit)

    # For a grant, the write register encodes the own entry exactly when it is not uncorrectable.
    encode = netlist.pin(flop("write_own_encode"), "D")
    found["encode"] = ("", encode) if not (values[encode] ^ ~uncorrectable()) & grant() & MASK else None
    return found


def odb_name(net):
    if net.startswith("\\"):
        return net[1:].replace("[", "\\[").replace("]", "\\]")
    return net


def tcl_pair(port, net):
    return f"    {{{port}}} {{{odb_name(net)}}}\n"


def bank_delta(netlist, bank, found):
    """One module for one bank, with every input a net of the frozen netlist. Its outputs replace
    the data inputs of the decided entry's and outcome's registers."""
    prefix = f"g_dir_bank[{bank}].u_bank."
    flop = lambda name: netlist.flop(prefix + name)
    ports, body, nets, moves = [], [], {}, []
    shared = {}

    def register(port, name):
        nets[port] = netlist.pin(flop(name), "QN")
        ports.append(f"input {port}")
        return f"~{port}"

    def existing(port, result):
        polarity, net = result
        nets[port] = net
        ports.append(f"input {port}")
        return f"{polarity}{port}"

    def once(port, name):
        if port not in shared:
            shared[port] = register(port, name)
        return shared[port]

    def current(k):
        if k not in shared:
            shared[k] = select_current(k)
        return shared[k]

    def select_current(k):
        if found[f"current[{k}]"]:
            return existing(f"current_{k}", found[f"current[{k}]"])
        own = once("own_from_data", "own_from_data")
        written = register(f"written_{k}", f"decision[{DECISION_ENTRY + k}]")
        if found[f"stored[{k}]"]:
            stored = existing(f"stored_{k}", found[f"stored[{k}]"])
        else:
            entry = [once(f"entry_{i}", f"held[{bit}]") for i, bit in enumerate(HELD_ENTRY)]
            select = [f"(~{entry[0]} & ~{entry[1]})", f"({entry[0]} & ~{entry[1]})",
                      f"(~{entry[0]} & {entry[1]})", f"({entry[0]} & {entry[1]})"]
            bypass = once("bypass", "bypass")
            position = DATA_POSITIONS[k]
            terms = []
            for e in range(4):
                write = register(f"write_word_{e}_{k}", f"write_word[{32 * e + position}]")
                read = register(f"read_word_{e}_{k}", f"read_word[{32 * e + position}]")
                terms.append(f"({select[e]} & ({bypass} ? {write} : {read}))")
            stored = "(" + " | ".join(terms) + ")"
        return f"({own} ? {written} : {stored})"

    def replace(port, name, expression):
        instance = flop(name)
        if port not in nets:
            nets[port] = netlist.pin(instance, "D")
            ports.append(f"input {port}")
        nets[port + "_eco"] = f"epoch_bank_{bank}_{port}"
        ports.append(f"output {port}_eco")
        body.append(f"  assign {port}_eco = {expression};")
        moves.append((instance, "D", nets[port + "_eco"]))

    mismatch = []
    for k in range(EPOCH_BITS):
        held = register(f"held_epoch_{k}", f"held[{HELD_EPOCH + k}]")
        mismatch.append(f"({held} ^ {current(ENTRY_EPOCH + k)})")
    mismatch = f"(|{{{', '.join(mismatch)}}})"

    # The frozen netlist may already hold the commit condition, or part of it. What it lacks is
    # built here, with the uncorrectable and error conditions taken from registers, because the
    # frozen outcome arrives at the end of the bank's loop.
    if found["commit"]:
        stale = f"{existing('commit', found['commit'])} & {mismatch}"
    else:
        if found["grant_pulling"]:
            condition = existing("grant_pulling", found["grant_pulling"])
        else:
            if found["grant"]:
                grant = existing("grant", found["grant"])
            else:
                kind = [register(f"kind_{i}", f"held[{HELD_KIND + i}]") for i in range(5)]
                grant = " & ".join(kind[i] if bit == "1" else f"~{kind[i]}"
                                   for i, bit in enumerate(f"{OP_GRANT_COMMIT:05b}"[::-1]))
            state = [current(ENTRY_STATE + i) for i in range(3)]
            pulling = " & ".join(state[i] if bit == "1" else f"~{state[i]}"
                                 for i, bit in enumerate(f"{ST_PULLING:03b}"[::-1]))
            condition = f"({grant}) & {pulling}"
        if found["uncorrectable"]:
            uncorrectable = existing("uncorrectable", found["uncorrectable"])
        elif found["encode"]:
            uncorrectable = f"~{existing('encode', found['encode'])}"
        else:
            entry = [once(f"entry_{i}", f"held[{bit}]") for i, bit in enumerate(HELD_ENTRY)]
            select = [f"(~{entry[0]} & ~{entry[1]})", f"({entry[0]} & ~{entry[1]})",
                      f"(~{entry[0]} & {entry[1]})", f"({entry[0]} & {entry[1]})"]
            bypass = once("bypass", "bypass")
            terms = []
            for e in range(4):
                write = register(f"write_uncorrectable_{e}", f"write_uncorrectable[{e}]")
                read = register(f"read_uncorrectable_{e}", f"read_uncorrectable[{e}]")
                terms.append(f"({select[e]} & ({bypass} ? {write} : {read}))")
            uncorrectable = "(" + " | ".join(terms) + ")"
        error = register("held_error", f"held[{HELD_ERROR}]")
        stale = f"{condition} & ~{uncorrectable} & ~{error} & {mismatch}"
    body.append(f"  wire stale = {stale};")

    # The frozen logic commits a stale grant into the write register. Clearing write_pending keeps
    # that entry out of the macro and the bypass, and clearing ecc_valid keeps the unwritten word's
    # errors for the next access. Outcome bits 0, 1 and 3 turn DO_NOTHING into DO_REFUSED, and
    # their registers load only in the decide cycle, through their clock gate.
    nets["decide_run"] = netlist.pin(flop("write_pending"), "D")
    ports.append("input decide_run")
    replace("decide_run", "write_pending", "decide_run & ~stale")
    replace("ecc_valid", "ecc_valid", "ecc_valid & ~stale")
    replace("outcome_0", "decision_outcome[0]", "outcome_0 | stale")
    replace("outcome_1", "decision_outcome[1]", "outcome_1 | stale")
    replace("outcome_3", "decision_outcome[3]", "outcome_3 | stale")

    nets["clock"] = netlist.pin(flop("write_pending"), "CLK")
    ports += ["input clock", "output stale_grant"]
    body.append("  reg stale_q;")
    body.append("  always @(posedge clock) stale_q <= decide_run & stale;")
    body.append("  assign stale_grant = stale_q;")
    text = f"module eco_bank_{bank} (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n\n"
    return text, nets, moves


def csr_delta(netlist):
    nets = {}
    ports = [f"input [{BANKS - 1}:0] stale_grant", "input clock", "input reset_n",
             "input [9:0] read_word_n", f"input [{COUNTER_BITS - 1}:0] rdata_d",
             f"output [{COUNTER_BITS - 1}:0] rdata_d_eco"]
    for k in range(10):
        nets[f"read_word_n[{k}]"] = netlist.pin(netlist.flop(f"u_csr.read_word[{k}]"), "QN")
    for k in range(COUNTER_BITS):
        nets[f"rdata_d[{k}]"] = netlist.pin(netlist.flop(f"u_csr.csr_rdata[{k}]"), "D")
    reference = netlist.flop("u_csr.counter[10][0]")
    nets["clock"] = netlist.pin(reference, "CLK")
    counts = collections.Counter()
    for k in range(COUNTER_BITS):
        gate = netlist.driver[netlist.pin(netlist.flop(f"u_csr.counter[10][{k}]"), "D")][0]
        for pin, net in netlist.instances[gate][1].items():
            if pin not in OUTPUT_PINS:
                counts[net] += 1
    net = counts.most_common(1)[0][0]
    inversions = 0
    while netlist.instances[netlist.driver[net][0]][0].startswith(("BUF", "INV", "HB")):
        instance = netlist.driver[net][0]
        inversions ^= netlist.instances[instance][0].startswith("INV")
        net = netlist.instances[instance][1]["A"]
    instance, pin = netlist.driver[net]
    if not netlist.instances[instance][0].startswith(("SDF", "DFF")) or pin != "QN" or inversions:
        raise SystemExit(f"eco_epoch_map: the counters' reset comes from {instance}/{pin}")
    nets["reset_n"] = net
    body = f"""
  reg [{COUNTER_BITS - 1}:0] stale_counter;
  reg [3:0] sum;
  integer b;
  always @(*) begin
    sum = 4'd0;
    for (b = 0; b < {BANKS}; b = b + 1) sum = sum + stale_grant[b];
  end
  always @(posedge clock) stale_counter <= reset_n ? stale_counter + sum : {COUNTER_BITS}'d0;
  assign rdata_d_eco = rdata_d | ({{{COUNTER_BITS}{{~read_word_n == 10'h{CSR_READ_WORD:03x}}}}} & stale_counter);
"""
    text = "module eco_csr (\n  " + ",\n  ".join(ports) + "\n);" + body + "endmodule\n"
    return text, nets


def find(final, liberty, delta_path, ports_path):
    netlist = Netlist(read_netlist(final))
    functions = read_functions(liberty)
    rng = random.Random(7)
    delta = open(delta_path, "w")
    ports = open(ports_path, "w")
    ports.write("set eco_ports {\n")
    all_moves = []
    for bank in range(BANKS):
        found = find_bank(netlist, functions, bank, rng)
        text, nets, moves = bank_delta(netlist, bank, found)
        delta.write(text)
        all_moves += moves
        nets["stale_grant"] = f"\\g_dir_bank[{bank}].u_bank.stale_grant"
        ports.write(f"  eco_bank_{bank} {{\n")
        for port, net in nets.items():
            ports.write(tcl_pair(port, net))
        ports.write("  }\n")
        condition = next((name for name in ("commit", "grant_pulling", "grant") if found[name]), "none")
        read = range(ENTRY_STATE, ENTRY_EPOCH + EPOCH_BITS)
        missing = [k for k in read if not found[f"current[{k}]"]]
        rebuilt = [k for k in missing if not found[f"stored[{k}]"]]
        print(f"eco_epoch_map: bank {bank}: condition found {condition}, own entry's uncorrectable flag "
              f"{'found' if found['uncorrectable'] else 'from write_own_encode' if found['encode'] else 'built'}; "
              f"state and epoch bits found "
              f"{len(read) - len(missing)} of {len(read)}, selected here {len(missing) - len(rebuilt)}, "
              f"rebuilt from registers {len(rebuilt)}")
    text, nets = csr_delta(netlist)
    for bank in range(BANKS):
        nets[f"stale_grant[{bank}]"] = f"\\g_dir_bank[{bank}].u_bank.stale_grant"
    for k in range(COUNTER_BITS):
        nets[f"rdata_d_eco[{k}]"] = f"epoch_csr_rdata_{k}"
        all_moves.append((netlist.flop(f"u_csr.csr_rdata[{k}]"), "D", f"epoch_csr_rdata_{k}"))
    delta.write(text)
    ports.write("  eco_csr {\n")
    for port, net in nets.items():
        ports.write(tcl_pair(port, net))
    ports.write("  }\n}\n")
    ports.write("set eco_moves {\n")
    for instance, pin, net in all_moves:
        ports.write(f"  {{{odb_name(instance)}}} {pin} {{{odb_name(net)}}}\n")
    ports.write("}\n")


def cells(mapped, patch_path):
    """The mapped modules as Tcl lists of {instance master {pin net ...}}; a net that is a port
    keeps the port's name, and the others are the module's own."""
    text = open(mapped).read()
    patch = open(patch_path, "w")
    patch.write("set eco_cells {\n")
    for module in re.finditer(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        name, body = module.group(1), module.group(3)
        assigns = re.findall(r"assign\s+(\S+)\s*=", body)
        patch.write(f"  {name} {{\n")
        for statement in body.split(";"):
            statement = statement.strip()
            match = re.match(r"(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, instance, connections = match.groups()
            pins = []
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                net = pin.group(2).strip().lstrip("\\")
                pins.append(f"{pin.group(1)} {{{net}}}")
            instance = instance.lstrip("\\")
            register = ""
            if master.startswith("DFF"):
                bank = re.match(r"eco_bank_(\d+)$", name)
                counter = re.match(r"stale_counter\[(\d+)\]", instance)
                if bank:
                    register = f"g_dir_bank[{bank.group(1)}].u_bank.stale_grant$_SDFF_PP0_"
                elif counter:
                    register = f"u_csr.stale_grant_counter[{counter.group(1)}]$_SDFF_PP0_"
                else:
                    raise SystemExit(f"eco_epoch_map: flop {instance} of {name} has no register of the RTL")
                register = "{" + odb_name("\\" + register) + "}"
            instance = re.sub(r"[^A-Za-z0-9]+", "_", instance).strip("_")
            patch.write(f"    {{{instance} {master} {{{' '.join(pins)}}} {register}}}\n")
        if assigns:
            raise SystemExit(f"eco_epoch_map: {name} has assignments, which the stage does not make")
        patch.write("  }\n")
    patch.write("}\n")


def count(final, patch_path):
    """Spare and new cells of each site, taken as flow/eco_epoch.tcl takes them: a spare of the same
    master at the module's site, or else a new cell."""
    spares = collections.Counter()
    for name, (master, _) in read_netlist(final).items():
        match = re.match(r"\\?spare_(.+)_\d+$", name)
        if match:
            spares[match.group(1), master] += 1
    text = open(patch_path).read()
    totals = collections.Counter()
    for module in re.finditer(r"^  (\w+) \{\n(.*?)^  \}", text, re.S | re.M):
        bank = re.match(r"eco_bank_(\d+)$", module.group(1))
        site = f"g_dir_bank_{bank.group(1)}" if bank else "u_csr"
        masters = collections.Counter(re.findall(r"^    \{\S+ (\S+) ", module.group(2), re.M))
        flops = sum(number for master, number in masters.items() if master.startswith("DFF"))
        taken = sum(min(number, spares[site, master]) for master, number in masters.items())
        cells = sum(masters.values())
        totals.update(cells=cells, flops=flops, taken=taken, added=cells - taken)
        print(f"eco_epoch_map: {site}: {cells} cells, {flops} flops, {taken} spare, {cells - taken} new")
    print(f"eco_epoch_map: all: {totals['cells']} cells, {totals['flops']} flops, {totals['taken']} spare, "
          f"{totals['added']} new")


if __name__ == "__main__":
    if sys.argv[1] == "find":
        find(*sys.argv[2:6])
    elif sys.argv[1] == "cells":
        cells(sys.argv[2], sys.argv[4])
    elif sys.argv[1] == "count":
        count(sys.argv[2], sys.argv[3])
    else:
        raise SystemExit(__doc__)
