#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_diff.py
# Functional patch between two syntheses, for the routed database
# ----------------------------------------------------------------------

import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Each counterexample of the proof is simulated with this many variants,
# each source kept at its counterexample value with probability 7/8, so
# that pairs that differ under neighbouring conditions part in one round
VARIANTS = 64

# A copied net whose complement the frozen netlist drives takes this
# inverter in place of its cone
INVERTER = "INVx1_ASAP7_75t_R"

# A net that takes its rarer value in fewer patterns than this is never
# matched by value: a wide decode can read 0 in every pattern and still
# differ from another one.
RARE = 2


def matchable(signature):
    ones = bin(signature).count("1")
    return min(ones, PATTERNS - ones) >= RARE
MACRO_OUTPUTS = {"rd_out"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def liberty_cells(paths):
    """Pin directions and output functions of every cell"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            depth, position = 1, match.end()
            start = position
            while depth and position < len(text):
                char = text[position]
                depth += char == "{"
                depth -= char == "}"
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                end = body.find("pin (", pin.end())
                chunk = body[pin.end():end if end > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "ff": " ff (" in body or "\tff (" in body or re.search(r"\bff\s*\(", body) is not None,
                           "gate": "clock_gating_integrated_cell" in body}
    return cells


def compile_function(text):
    """Liberty function as a Python expression over pin names"""
    tokens = re.findall(r"\w+|[!*+^()&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise SystemExit(f"eco_diff: unbalanced function {text!r}")
            return f"({inner})"
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if not re.fullmatch(r"[A-Za-z_]\w*", token):
            raise SystemExit(f"eco_diff: unknown token {token!r} in {text!r}")
        return token

    def products():
        terms = [primary()]
        while peek() in ("*", "&", "^") or (peek() is not None and peek() not in ("+", "|", ")")):
            operator = take() if peek() in ("*", "&", "^") else "*"
            terms.append(("^ " if operator == "^" else "& ") + primary())
        return "(" + " ".join(terms) + ")"

    def alternatives():
        terms = [products()]
        while peek() in ("+", "|"):
            take()
            terms.append(products())
        return " | ".join(terms)

    expression = alternatives()
    if position[0] != len(tokens):
        raise SystemExit(f"eco_diff: unparsed function {text!r}")
    return compile(expression, text, "eval")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CELL = re.compile(r"^\s*(\w+)\s+(" + IDENT + r")\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).strip()


def split_bits(expression, widths):
    """Bits of a connection, most significant first"""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_concat(expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
        return [f"CONST{(value >> bit) & 1}" for bit in reversed(range(width))]
    name = plain(expression)
    if widths.get(name, 1) > 1:
        high, low = widths[name + "#range"]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part for part in (p.strip() for p in parts) if part]


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        module = text[text.index("module "):]
        self.inputs, self.outputs, widths = [], [], {}
        for kind, high, low, name in re.findall(
                r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", module, re.M):
            name = plain(name)
            width = abs(int(high) - int(low)) + 1 if high else 1
            widths[name] = width
            if high:
                widths[name + "#range"] = (int(high), int(low))
            bits = split_bits(name, widths)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in CELL.findall(module):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            info = cells.get(master)
            pins = {}
            for pin, expression in PIN.findall(body.strip()):
                pins[pin] = split_bits(expression, widths)
            self.insts[name] = (master, pins)
            for pin, bits in pins.items():
                output = pin in MACRO_OUTPUTS if info is None else info["pins"].get(pin, ("input",))[0] == "output"
                for index, bit in enumerate(bits):
                    key = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                    if output:
                        self.driver[bit] = (name, key)
                    else:
                        self.loads[bit].append((name, key))
        for bit in self.inputs:
            self.driver[bit] = ("PORT", bit)


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ----------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------

def signatures(netlist, cells, seed_of):
    """Value of every net under PATTERNS random states of its sources"""
    value = {"CONST0": 0, "CONST1": MASK}
    functions = {}
    for bit in netlist.inputs:
        value[bit] = seed_of(("port", bit))
    pending = {}
    for name, (master, pins) in netlist.insts.items():
        info = cells.get(master)
        if info is None:
            for pin, bits in pins.items():
                if pin in MACRO_OUTPUTS:
                    for index, bit in enumerate(bits):
                        value[bit] = seed_of(("macro", name, pin, len(bits) - 1 - index))
            continue
        if info["ff"]:
            for pin, bits in pins.items():
                if info["pins"].get(pin, ("input",))[0] == "output":
                    value[bits[0]] = seed_of(("register", register_key(name)))
            continue
        if info["gate"]:
            for pin, bits in pins.items():
                if info["pins"].get(pin, ("input",))[0] == "output":
                    value[bits[0]] = seed_of(("clock", name))
            continue
        pending[name] = (master, pins, info)
    order = topological(netlist, pending, value)
    for name in order:
        master, pins, info = pending[name]
        scope = {"MASK": MASK}
        for pin, bits in pins.items():
            if info["pins"].get(pin, ("input",))[0] != "output":
                scope[pin] = value[bits[0]]
        for pin, bits in pins.items():
            direction, function = info["pins"].get(pin, ("input", None))
            if direction == "output":
                if function is None:
                    raise SystemExit(f"eco_diff: {master}/{pin} has no function")
                if (master, pin) not in functions:
                    functions[master, pin] = compile_function(function)
                value[bits[0]] = eval(functions[master, pin], scope) & MASK
    return value


def topological(netlist, pending, value):
    inputs_of, users = {}, defaultdict(list)
    for name, (master, pins, info) in pending.items():
        needed = set()
        for pin, bits in pins.items():
            if info["pins"].get(pin, ("input",))[0] != "output":
                for bit in bits:
                    if bit not in value:
                        needed.add(bit)
        inputs_of[name] = needed
        for bit in needed:
            users[bit].append(name)
    ready = sorted(name for name, needed in inputs_of.items() if not needed)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        master, pins, info = pending[name]
        for pin, bits in pins.items():
            if info["pins"].get(pin, ("input",))[0] == "output":
                for user in users.get(bits[0], ()):
                    inputs_of[user].discard(bits[0])
                    if not inputs_of[user]:
                        ready.append(user)
    if len(order) != len(pending):
        stuck = sorted(set(pending) - set(order))[:5]
        raise SystemExit(f"eco_diff: combinational loop or undriven input at {stuck}")
    return order


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def source_name(key):
    return "s_" + re.sub(r"\W", "_", "_".join(str(part) for part in key))


def write_blif(path, netlist, cells, sources, outputs, extra_inputs):
    """Combinational model: sources are inputs, the named nets outputs"""
    ids = {}

    def net(bit):
        if bit in sources:
            return sources[bit]
        if bit not in ids:
            ids[bit] = f"n{len(ids)}"
        return ids[bit]

    lines = [".model comb", ".inputs " + " ".join(sorted(set(sources.values()) | set(extra_inputs))),
             ".outputs " + " ".join(output[0] for output in outputs)]
    body = []
    for name, (master, pins) in netlist.insts.items():
        info = cells.get(master)
        if info is None or info["ff"] or info["gate"]:
            continue
        inputs = sorted(pin for pin in pins if info["pins"].get(pin, ("input",))[0] != "output")
        for pin, bits in pins.items():
            direction, function = info["pins"].get(pin, ("input", None))
            if direction != "output" or bits[0] in sources:
                continue
            code = compile_function(function)
            rows = []
            for row in range(1 << len(inputs)):
                scope = {"MASK": 1}
                scope.update({input_pin: (row >> index) & 1 for index, input_pin in enumerate(inputs)})
                if eval(code, scope) & 1:
                    rows.append("".join(str((row >> index) & 1) for index in range(len(inputs))) +
                                (" 1" if inputs else "1"))
            body.append(".names " + " ".join([net(pins[input_pin][0]) for input_pin in inputs] + [net(bits[0])]))
            body.extend(rows)
    body.append(".names " + net("CONST1"))
    body.append("1")
    body.append(".names " + net("CONST0"))
    for name, bit, inverted in outputs:
        body.append(f".names {net(bit)} {name}")
        body.append("0 1" if inverted else "1 1")
    Path(path).write_text("\n".join(lines + body + [".end", ""]))


def netlist_sources(netlist, cells):
    """Source nets of a netlist by their key"""
    found = {}
    for bit in netlist.inputs:
        found[bit] = ("port", bit)
    for name, (master, pins) in netlist.insts.items():
        info = cells.get(master)
        for pin, bits in pins.items():
            if info is None:
                if pin in MACRO_OUTPUTS:
                    for index, bit in enumerate(bits):
                        found[bit] = ("macro", name, pin, len(bits) - 1 - index)
            elif (info["ff"] or info["gate"]) and info["pins"].get(pin, ("input",))[0] == "output":
                found[bits[0]] = ("register", register_key(name)) if info["ff"] else ("clock", name)
    return found


def prove(work, frozen, changed, cells, claims):
    """ABC's equivalence check of every claimed pair; a counterexample or None"""
    frozen_sources = netlist_sources(frozen, cells)
    changed_sources = netlist_sources(changed, cells)
    frozen_names = {bit: source_name(key) for bit, key in frozen_sources.items()}
    changed_names = {bit: source_name(key) for bit, key in changed_sources.items()}
    key_of = {source_name(key): key for key in list(frozen_sources.values()) + list(changed_sources.values())}
    every = set(frozen_names.values()) | set(changed_names.values())
    write_blif(work / "frozen.blif", frozen, cells, frozen_names,
               [(f"claim{index}", pair[1], pair[2]) for index, pair in enumerate(claims)], every)
    write_blif(work / "changed.blif", changed, cells, changed_names,
               [(f"claim{index}", pair[0], 0) for index, pair in enumerate(claims)], every)
    try:
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 1200 {work / 'frozen.blif'} {work / 'changed.blif'}"],
                                capture_output=True, text=True)
    except FileNotFoundError:
        raise SystemExit("eco_diff: yosys-abc not found, so no pair can be proved")
    (work / "cec.log").write_text(result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        return None
    pattern = re.search(r"^INPUT: (.*?)\.  OUTPUT:", result.stdout, re.M)
    failed = re.search(r"failed for at least \d+ outputs:\s*claim(\d+)", result.stdout)
    if "NOT EQUIVALENT" not in result.stdout or pattern is None or failed is None:
        raise SystemExit(f"eco_diff: ABC decided nothing, see {work / 'cec.log'}")
    example = {}
    for assignment in pattern.group(1).split(", "):
        name, value = assignment.split(" = ")
        if name not in key_of or not re.fullmatch(r"1'h[01]", value):
            raise SystemExit(f"eco_diff: unread counterexample input {assignment!r}")
        example[key_of[name]] = int(value[-1])
    return example, claims[int(failed.group(1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="frozen synthesized netlist")
    parser.add_argument("changed", help="synthesized netlist of the change")
    parser.add_argument("database_cells", help="instance and master list of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--rounds", type=int, default=40)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    frozen = Netlist(args.frozen, cells)
    changed = Netlist(args.changed, cells)
    work = Path(args.out).parent / "proof"
    work.mkdir(parents=True, exist_ok=True)

    database = {}
    for line in Path(args.database_cells).read_text().splitlines():
        fields = line.split()
        database[fields[0].replace("\\", "")] = fields[1]

    # Each counterexample of the proof is one more simulated pattern, in
    # the lowest bits, until every claimed pair is proved equal
    examples = []
    for round_number in range(1, min(args.rounds, PATTERNS // VARIANTS) + 1):
        plan, claims = derive(args, cells, frozen, changed, database, examples)
        print(f"eco_diff: round {round_number}, {len(examples)} counterexamples: "
              f"{len(plan['new_registers'])} new registers, {len(plan['new_cells'])} copied cells, "
              f"{len(plan['rewires'])} rewired sinks, {len(claims)} pairs to prove", flush=True)
        outcome = prove(work, frozen, changed, cells, claims)
        if outcome is None:
            break
        example, output = outcome
        print(f"eco_diff: pair {output} differs under a counterexample", flush=True)
        examples.append(example)
    else:
        raise SystemExit(f"eco_diff: pairs still unproved after {args.rounds} rounds")

    plan["proved_pairs"] = len(claims)
    plan["counterexamples"] = len(examples)
    Path(args.out).write_text(json.dumps(plan, indent=1, sort_keys=True) + "\n")
    print(f"eco_diff: {plan['frozen_cells']} cells frozen, {plan['changed_cells']} changed "
          f"({plan['cell_difference']:+d}); {len(plan['new_registers'])} new registers, "
          f"{len(plan['new_cells'])} copied cells, {len(plan['rewires'])} rewired sinks, "
          f"{len(claims)} pairs proved equal")
    return 0


def derive(args, cells, frozen, changed, database, examples):
    seeds = {}
    generator = random.Random(1)

    def seed_of(key):
        if key not in seeds:
            value = generator.getrandbits(PATTERNS)
            for index, example in enumerate(examples):
                if key not in example:
                    continue
                low = index * VARIANTS
                keep = MASK
                for _ in range(3):
                    keep &= generator.getrandbits(PATTERNS)
                keep = ~keep & (((1 << VARIANTS) - 1) << low) | (1 << low)
                wanted = -example[key] & MASK
                value = (value & ~keep) | (wanted & keep)
            seeds[key] = value
        return seeds[key]

    # Sources are seeded in one fixed order, so that the draw repeats
    for key in sorted([("port", bit) for bit in frozen.inputs]):
        seed_of(key)
    frozen_value = signatures(frozen, cells, seed_of)
    changed_value = signatures(changed, cells, seed_of)

    def function_of(master, pin):
        info = cells.get(master)
        return None if info is None else info["pins"].get(pin, (None, None))[1]

    # Nets of the frozen netlist that the database still drives, by value
    usable = {}
    for bit, (name, pin) in sorted(frozen.driver.items()):
        if bit not in frozen_value:
            continue
        signature = frozen_value[bit]
        if not matchable(signature):
            continue
        if name == "PORT":
            reference = {"port": bit}
        else:
            master = frozen.insts[name][0]
            in_database = database.get(name)
            if in_database is None:
                continue
            if cells.get(master, {}).get("ff"):
                if not in_database.startswith(("SDFH", "DFFHQN")):
                    continue
            elif in_database != master and function_of(in_database, pin) != function_of(master, pin):
                continue
            reference = {"inst": name, "pin": pin}
        usable.setdefault(signature, (reference, bit))
    # Sinks: register, clock gate and macro inputs, and output ports
    def sinks(netlist):
        found = {}
        for name, (master, pins) in netlist.insts.items():
            info = cells.get(master)
            if info is not None and not info["ff"] and not info["gate"]:
                continue
            for pin, bits in pins.items():
                if info is not None and info["pins"].get(pin, ("input",))[0] == "output":
                    continue
                if info is None and pin in MACRO_OUTPUTS:
                    continue
                if pin in ("CLK", "clk"):
                    continue
                key_name = register_key(name) if info is not None and info["ff"] else name
                for index, bit in enumerate(bits):
                    key = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                    found[key_name, key] = (name, bit)
        for bit in netlist.outputs:
            found["PORT", bit] = ("PORT", bit)
        return found

    frozen_sinks = sinks(frozen)
    changed_sinks = sinks(changed)
    frozen_registers = {register_key(name) for name, (master, _) in frozen.insts.items()
                        if cells.get(master, {}).get("ff")}
    changed_registers = {register_key(name): name for name, (master, _) in changed.insts.items()
                         if cells.get(master, {}).get("ff")}
    new_registers = sorted(key for key in changed_registers if key not in frozen_registers)
    lost = sorted(frozen_registers - set(changed_registers))
    if lost:
        raise SystemExit(f"eco_diff: registers of the frozen netlist missing from the change: {lost[:5]}")

    def output_net(register):
        return f"{args.prefix}_q_" + re.sub(r"\W", "_", register_key(register))

    # Cones to copy, cut where a frozen net has the value
    new_cells, new_nets, copied, claims, inverted = [], {}, {}, set(), {}
    counter = [0]

    def net_for(bit):
        if bit in ("CONST0", "CONST1"):
            return {"tie": bit[-1]}
        driver = changed.driver.get(bit)
        if driver is None:
            raise SystemExit(f"eco_diff: {bit} has no driver in the change")
        name, pin = driver
        if name != "PORT" and cells.get(changed.insts[name][0], {}).get("ff") \
                and register_key(name) in new_registers:
            return {"new": output_net(name)}
        signature = changed_value.get(bit)
        if signature is not None and signature in usable:
            reference, frozen_bit = usable[signature]
            claims.add((bit, frozen_bit, 0))
            return reference
        if signature is not None and MASK ^ signature in usable:
            if bit not in inverted:
                reference, frozen_bit = usable[MASK ^ signature]
                claims.add((bit, frozen_bit, 1))
                counter[0] += 1
                cell_name = f"{args.prefix}_{counter[0]}"
                inverted[bit] = f"{cell_name}_Y"
                new_cells.append({"name": cell_name, "master": INVERTER, "source": f"not {frozen_bit}",
                                  "pins": {"A": reference, "Y": {"new": inverted[bit]}}})
            return {"new": inverted[bit]}
        if name == "PORT":
            return {"port": bit}
        master, pins = changed.insts[name]
        if name not in copied:
            counter[0] += 1
            cell_name = f"{args.prefix}_{counter[0]}"
            copied[name] = cell_name
            connections = {}
            new_cells.append({"name": cell_name, "master": master, "source": name, "pins": connections})
            for cell_pin, bits in pins.items():
                direction = cells[master]["pins"].get(cell_pin, ("input",))[0]
                if direction == "output":
                    net = f"{cell_name}_{cell_pin}"
                    new_nets[bits[0]] = net
                    connections[cell_pin] = {"new": net}
                else:
                    connections[cell_pin] = net_for(bits[0])
        return {"new": new_nets[bit]}

    rewires, registers = [], []
    for key in sorted(changed_sinks):
        name, bit = changed_sinks[key]
        owner, pin = key
        signature = changed_value.get(bit)
        if owner in new_registers:
            continue
        if key in frozen_sinks:
            frozen_bit = frozen_sinks[key][1]
            if frozen_value.get(frozen_bit) == signature:
                claims.add((bit, frozen_bit, 0))
                continue
            if owner == "PORT":
                rewires.append({"port": owner, "pin": pin, "net": net_for(bit)})
            else:
                rewires.append({"inst": frozen_sinks[key][0], "pin": pin, "net": net_for(bit)})
        else:
            raise SystemExit(f"eco_diff: sink {owner}/{pin} of the change is unknown to the frozen netlist")
    for key in new_registers:
        name = changed_registers[key]
        master, pins = changed.insts[name]
        clock_bit = pins["CLK"][0]
        clock_driver = changed.driver.get(clock_bit)
        registers.append({"name": name, "master": master, "data": net_for(pins["D"][0]),
                          "output": output_net(name),
                          "clock": {"port": clock_bit} if clock_driver[0] == "PORT"
                          else {"inst": clock_driver[0], "pin": clock_driver[1]}})

    frozen_count = sum(1 for master, _ in frozen.insts.values() if master in cells)
    changed_count = sum(1 for master, _ in changed.insts.values() if master in cells)
    plan = {
        "frozen_cells": frozen_count,
        "changed_cells": changed_count,
        "cell_difference": changed_count - frozen_count,
        "new_registers": registers,
        "new_cells": new_cells,
        "rewires": rewires,
    }
    return plan, sorted(claims)


if __name__ == "__main__":
    sys.exit(main())
