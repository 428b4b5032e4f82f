#!/usr/bin/env python3
# ----------------------------------------------------------------------
# insert_buffers.py
# Pass-through buffers of the netlist in a fixed order
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}:,])")
DECLARATION = re.compile(r"^(?:\(\*.*?\*\)\s*)*(input|output|inout|wire)\s+(?:signed\s+)?"
                         r"(?:\[(-?\d+):(-?\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*$", re.DOTALL)
ASSIGN = re.compile(r"^[ \t]*assign\s([^;]*);[ \t]*\n", re.MULTILINE)
NUMBERED = re.compile(r"(?<![\w$.\\\[])_(\d+)_(?![\w$])")


class NetlistError(Exception):
    pass


# An escaped name keeps the space that ends it
def escaped(name):
    return name + " " if name.startswith("\\") else name


def tokens(text):
    position = 0
    found = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read '{text[position:position + 40].strip()}'")
        found.append(escaped(match.group(1)))
        position = match.end()
    return found


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def span(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


# Bits of one side of an assignment, most significant first
def bits(text, widths):
    items = tokens(text)
    if items and items[0] == "{":
        if items[-1] != "}":
            raise NetlistError(f"open concatenation in '{text.strip()}'")
        items = items[1:-1]
    terms = []
    current = []
    for item in items:
        if item == ",":
            terms.append(current)
            current = []
        else:
            current.append(item)
    terms.append(current)

    result = []
    for term in terms:
        if not term:
            raise NetlistError(f"empty term in '{text.strip()}'")
        name = term[0]
        if "'" in name or name[0].isdigit() or name in "{}[]:,":
            raise NetlistError(f"constant or unexpected term '{' '.join(term)}'")
        if name not in widths:
            raise NetlistError(f"undeclared net {name.strip()}")
        if len(term) == 1:
            bounds = widths[name]
            result += [bit_name(name, None)] if bounds is None else [bit_name(name, i) for i in span(*bounds)]
        elif len(term) == 4 and term[1] == "[" and term[3] == "]":
            result.append(bit_name(name, int(term[2])))
        elif len(term) == 6 and term[1] == "[" and term[3] == ":" and term[5] == "]":
            result += [bit_name(name, i) for i in span(int(term[2]), int(term[4]))]
        else:
            raise NetlistError(f"unexpected term '{' '.join(term)}'")
    return result


def sort_key(bit):
    match = re.match(r"^(.*?)\s?\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit.strip(), -1)


def insert(text, cell, input_pin, output_pin):
    if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
        raise NetlistError("the netlist must hold exactly one module")

    widths = {}
    for statement in text.split(";"):
        match = DECLARATION.match(statement.strip())
        if match:
            _, high, low, name = match.groups()
            name = escaped(name)
            widths[name] = None if high is None else (int(high), int(low))

    pairs = []
    for match in ASSIGN.finditer(text):
        if match.group(1).count("=") != 1:
            raise NetlistError(f"cannot read assign '{match.group(1).strip()[:80]}'")
        left, right = match.group(1).split("=")
        left_bits, right_bits = bits(left, widths), bits(right, widths)
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"widths differ in assign '{match.group(1).strip()[:80]}'")
        pairs += zip(left_bits, right_bits)
    if re.search(r"^\s*assign\s", ASSIGN.sub("", text), re.MULTILINE):
        raise NetlistError("an assign statement was not read")

    driven = [left for left, _ in pairs]
    if len(set(driven)) != len(driven):
        raise NetlistError("a net is driven by two assign statements")

    # Names continue after the highest number Yosys gave, and follow the
    # sorted driven nets, so that no memory order of Yosys reaches them
    number = max((int(value) for value in NUMBERED.findall(text)), default=0)
    instances = []
    for left, right in sorted(pairs, key=lambda pair: (sort_key(pair[0]), pair[0])):
        number += 1
        instances.append(f"  {cell} _{number}_ (\n    .{input_pin}({right}),\n    .{output_pin}({left})\n  );\n")

    body = ASSIGN.sub("", text)
    end = body.rfind("endmodule")
    if end < 0:
        raise NetlistError("no endmodule")
    return body[:end] + "".join(instances) + body[end:], len(instances), len(ASSIGN.findall(text))


def main():
    parser = argparse.ArgumentParser(description="Replace the assign statements of a netlist by buffers.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--buffer", nargs=3, required=True, metavar=("CELL", "INPUT", "OUTPUT"))
    parser.add_argument("--out", type=Path, help="output netlist, the input itself by default")
    arguments = parser.parse_args()

    try:
        text = arguments.netlist.read_text()
        result, count, statements = insert(text, *arguments.buffer)
    except (OSError, NetlistError) as error:
        print(f"insert_buffers: FAIL {error}", file=sys.stderr)
        return 1
    (arguments.out or arguments.netlist).write_text(result)
    print(f"insert_buffers: {count} buffers for {statements} assign statements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
