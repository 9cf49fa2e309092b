#!/usr/bin/env python3
# ============================================================================
# signoff_cells.py : Verilog cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import os
import re
import sys


# ============================================================================
# Liberty reading
# ============================================================================

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def group_body(text, start):
    """Text between the brace at or after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, open_at):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[open_at + 1:match.start()]
    raise ValueError("unbalanced braces")


def subgroups(body, kind):
    """Top-level groups of one kind in a group body, as (arguments, body)."""
    found = []
    depth = 0
    position = 0
    pattern = re.compile(r"[{}]|\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if match is None:
            return found
        token = match.group()
        if token == "{":
            depth += 1
            position = match.end()
        elif token == "}":
            depth -= 1
            position = match.end()
        elif depth == 0:
            inner = group_body(body, match.end() - 1)
            found.append((match.group(1), inner))
            position = match.end() + len(inner) + 1
        else:
            depth += 1
            position = match.end()


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_attributes(body):
    """Body of a group with its subgroups cut out."""
    kept = []
    depth = 0
    for piece in re.split(r"([{}])", body):
        if piece == "{":
            depth += 1
        elif piece == "}":
            depth -= 1
        elif depth == 0:
            kept.append(piece)
    return "".join(kept)


# ============================================================================
# Function expressions
# ============================================================================

class Expression:
    """Liberty Boolean function to a Verilog expression."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.either()
        if self.peek() is not None:
            raise ValueError("unexpected " + self.peek())
        return result

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.both()]
        while self.peek() == "^":
            self.take()
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def both(self):
        terms = [self.unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.unary()
        result = self.primary()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def primary(self):
        token = self.take()
        if token == "(":
            result = self.either()
            if self.take() != ")":
                raise ValueError("missing )")
            return result
        if token == "0":
            return "1'b0"
        if token == "1":
            return "1'b1"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("unexpected " + str(token))
        return token


def verilog(function):
    return Expression(function).parse()


# ============================================================================
# Models
# ============================================================================

def cell_model(name, body):
    """Verilog module of one cell, or None where Liberty alone cannot say."""
    if subgroups(body, "statetable") or subgroups(body, "latch") or subgroups(body, "ff_bank"):
        return None
    inputs = []
    outputs = []
    lines = []
    for pin_name, pin_body in subgroups(body, "pin"):
        own = top_attributes(pin_body)
        direction = attribute(own, "direction")
        if direction == "input":
            inputs.append(pin_name.strip())
        elif direction == "output":
            function = attribute(own, "function")
            if function is None:
                return None
            outputs.append(pin_name.strip())
            lines.append("  assign %s = %s;" % (pin_name.strip(), verilog(function)))
        elif direction != "internal":
            return None
    for names, ff_body in subgroups(body, "ff"):
        own = top_attributes(ff_body)
        if attribute(own, "clear") or attribute(own, "preset"):
            return None
        state, inverse = [part.strip() for part in names.split(",")]
        clock = verilog(attribute(own, "clocked_on"))
        head = ["  reg %s;" % state]
        if any(re.search(r"\b%s\b" % inverse, line) for line in lines):
            head.append("  wire %s = ~%s;" % (inverse, state))
        head.append("  always @(posedge %s) %s <= %s;" % (clock, state, verilog(attribute(own, "next_state"))))
        lines = head + lines
    ports = ", ".join(outputs + inputs)
    head = ["module %s (%s);" % (name, ports)]
    head += ["  input  %s;" % pin for pin in inputs]
    head += ["  output %s;" % pin for pin in outputs]
    return "\n".join(head + lines + ["endmodule", ""])


def used_cells(sources):
    """Kit cells that a netlist or RTL files instantiate."""
    found = set()
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        found.update(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s", text, flags=re.M))
    return found


def kit_liberty():
    """The kit's SS libraries of the LVT, RVT and SLVT cells."""
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        paths.append(os.path.join(lib_dir, "asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib" % vt))
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            paths.append(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_SS_nldm_%s.lib.gz" % (group, vt, date)))
    return paths


def write_models(sources, liberty, own_models, out):
    """Models of every kit cell in the sources; returns the cells left without one."""
    modelled = set()
    for path in own_models:
        with open(path) as handle:
            modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))

    wanted = used_cells(sources) - modelled
    models = {}
    for path in liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in models:
                models[name] = cell_model(name, group_body(text, match.end() - 1))

    missing = sorted(name for name in wanted if models.get(name) is None)
    with open(out, "w") as handle:
        for name in sorted(models):
            if models[name] is not None:
                handle.write(models[name])
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", nargs="*", default=[], help="own models of cells that Liberty cannot describe")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    missing = write_models([arguments.netlist], kit_liberty(), arguments.model, arguments.out)
    if missing:
        print("FAIL no model for %s" % ", ".join(missing))
        return 1
    print("models written to %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
