#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that a netlist uses, from their Liberty functions."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)

# Groups whose contents say nothing about the function
SKIPPED = {"timing", "internal_power", "leakage_power", "pg_pin", "lu_table_template",
           "power_lut_template", "output_current_template", "normalized_driver_waveform",
           "operating_conditions", "voltage_map", "input_voltage", "output_voltage"}

# Statetable of the kit's clock gates: a latch that is open while CLK is low
ICG_TABLE = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    tokens = [t for t in TOKEN.findall(text.replace("\\\n", " ")) if not t.startswith("/*")]
    root = Group("root", [])
    stack = [root]
    skip = 0
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            if skip:
                skip -= 1
            else:
                stack.pop()
            i += 1
        elif tokens[i + 1] == ":":
            if not skip:
                stack[-1].attrs[token] = tokens[i + 2].strip('"')
            i += 4 if i + 3 < len(tokens) and tokens[i + 3] == ";" else 3
        elif tokens[i + 1] == "(":
            close = tokens.index(")", i + 2)
            args = [t.strip('"') for t in tokens[i + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                if skip or token in SKIPPED:
                    skip += 1
                else:
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                i = close + 2
            else:
                i = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            raise ValueError(f"unexpected Liberty token {token!r}")
    return root


def expression(text):
    """Liberty function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise ValueError(f"cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({either()})"
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"~({result})"
        return result

    def both():
        terms = [primary()]
        while peek() in ("*", "&", "!", "(") or (peek() and re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = either()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return result


def edge(text):
    """A clock expression as an event: CLK or !CLK."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", text)
    if not match:
        raise ValueError(f"clock {text!r} is not a plain pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.find("pin") if pin.attrs.get("direction") in ("input", "output")]
    if cell.find("bus") or cell.find("bundle"):
        raise ValueError(f"{name}: buses are not modelled")
    lines = [f"module {name} ({', '.join(pin.args[0] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin.attrs['direction']} {pin.args[0]};")

    for ff in cell.find("ff"):
        state, inverse = ff.args
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        events = [edge(ff.attrs["clocked_on"])]
        clear = expression(ff.attrs["clear"]) if "clear" in ff.attrs else None
        preset = expression(ff.attrs["preset"]) if "preset" in ff.attrs else None
        if clear:
            lines.append(f"  wire {state}_clear = {clear};")
            events.append(f"posedge {state}_clear")
        if preset:
            lines.append(f"  wire {state}_preset = {preset};")
            events.append(f"posedge {state}_preset")
        lines.append(f"  always @({' or '.join(events)})")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state}[ff.attrs.get("clear_preset_var1", "X")]
            lines.append(f"    if ({state}_clear && {state}_preset) {state} <= {both};")
            lines.append(f"    else if ({state}_clear) {state} <= 1'b0;")
            lines.append(f"    else if ({state}_preset) {state} <= 1'b1;")
            lines.append(f"    else {state} <= {expression(ff.attrs['next_state'])};")
        elif clear or preset:
            lines.append(f"    if ({state}_{'clear' if clear else 'preset'}) {state} <= 1'b{0 if clear else 1};")
            lines.append(f"    else {state} <= {expression(ff.attrs['next_state'])};")
        else:
            lines.append(f"    {state} <= {expression(ff.attrs['next_state'])};")

    for latch in cell.find("latch"):
        state, inverse = latch.args
        if "clear" in latch.attrs or "preset" in latch.attrs:
            raise ValueError(f"{name}: latch with clear or preset is not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @*")
        lines.append(f"    if ({expression(latch.attrs['enable'])}) {state} = {expression(latch.attrs['data_in'])};")

    tables = cell.find("statetable")
    if tables:
        # Only the clock gate's table is known, and it is checked word for word.
        table = re.sub(r"\s", "", tables[0].attrs.get("table", ""))
        roles = {role: pin.args[0] for pin in pins for role in ("clock", "enable", "test")
                 if pin.attrs.get(f"clock_gate_{role}_pin") == "true"}
        inputs = tables[0].args[0].split()
        if table != ICG_TABLE or inputs != [roles.get("clock"), roles.get("enable"), roles.get("test")]:
            raise ValueError(f"{name}: statetable is not the clock gate's")
        state = tables[0].args[1]
        lines.append(f"  reg {state};")
        lines.append(f"  always @*")
        lines.append(f"    if (!{roles['clock']}) {state} = {roles['enable']} | {roles['test']};")

    for pin in pins:
        if pin.attrs["direction"] != "output":
            continue
        function = pin.attrs.get("function", pin.attrs.get("state_function"))
        if function is None:
            raise ValueError(f"{name}: output {pin.args[0]} has no function")
        lines.append(f"  assign {pin.args[0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    wanted = set()
    for netlist in args.netlist:
        with open(netlist) as file:
            wanted |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", file.read(), re.M))

    cells = {}
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for library in parse(text).find("library"):
            for cell in library.find("cell"):
                if cell.args[0] in wanted:
                    cells[cell.args[0]] = cell

    with open(args.out, "w") as out:
        out.write(f"// Generated by tests/scan/liberty_models.py from {len(args.liberty)} Liberty files\n")
        for name in sorted(cells):
            out.write(model(cells[name]) + "\n\n")
    print(f"{len(cells)} cell models written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError, KeyError) as error:
        print(f"liberty_models: {error}", file=sys.stderr)
        sys.exit(1)
