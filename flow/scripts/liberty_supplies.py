#!/usr/bin/env python3
"""Turn the supply pins of a write_timing_model Liberty into pg_pin groups."""

import argparse
import os
import re
import sys

GENERATOR = "flow/scripts/liberty_supplies.py"
PUNCTUATION = "(){}:;,"
WORD = re.compile(r'[^\s(){}:;,"\\]+')


class Fault(Exception):
    pass


class Token:
    def __init__(self, text, start, end, line, quoted=False):
        self.text = text
        self.start = start
        self.end = end
        self.line = line
        self.quoted = quoted


class Node:
    def __init__(self, kind, name, start, line):
        self.kind = kind
        self.name = name
        self.start = start
        self.line = line
        self.end = None
        self.args = []
        self.value = None
        self.open_brace = None
        self.children = []

    def groups(self, name):
        return [child for child in self.children if child.kind == "group" and child.name == name]

    def attributes(self, name):
        return [child for child in self.children if child.kind != "group" and child.name == name]


# tokens
def tokenize(text):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\n":
            line += 1
            position += 1
        elif char.isspace():
            position += 1
        elif char == "\\" and text.startswith("\n", position + 1):
            line += 1
            position += 2
        elif text.startswith("/*", position):
            close = text.find("*/", position + 2)
            if close < 0:
                raise Fault("line %d: comment never closed" % line)
            line += text.count("\n", position, close)
            position = close + 2
        elif char == '"':
            close = text.find('"', position + 1)
            if close < 0 or "\n" in text[position:close]:
                raise Fault("line %d: string never closed" % line)
            tokens.append(Token(text[position + 1:close], position, close + 1, line, quoted=True))
            position = close + 1
        elif char in PUNCTUATION:
            tokens.append(Token(char, position, position + 1, line))
            position += 1
        else:
            match = WORD.match(text, position)
            if not match:
                raise Fault("line %d: unexpected character %r" % (line, char))
            tokens.append(Token(match.group(), position, match.end(), line))
            position = match.end()
    return tokens


# groups and attributes
class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise Fault("file ends inside a statement")
        if expected is not None and (token.quoted or token.text != expected):
            raise Fault("line %d: expected '%s', found '%s'" % (token.line, expected, token.text))
        self.index += 1
        return token

    def word(self):
        token = self.take()
        if not token.quoted and token.text in PUNCTUATION:
            raise Fault("line %d: expected a name or value, found '%s'" % (token.line, token.text))
        return token

    def statements(self, inside_group):
        nodes = []
        while True:
            token = self.peek()
            if token is None:
                if inside_group:
                    raise Fault("file ends inside a group")
                return nodes
            if inside_group and not token.quoted and token.text == "}":
                return nodes
            nodes.append(self.statement())

    def statement(self):
        name = self.word()
        if name.quoted:
            raise Fault("line %d: a statement cannot start with a string" % name.line)
        token = self.take()
        if token.text == ":" and not token.quoted:
            return self.simple_attribute(name)
        if token.text == "(" and not token.quoted:
            return self.group_or_complex(name)
        raise Fault("line %d: expected ':' or '(' after %s, found '%s'" % (name.line, name.text, token.text))

    def simple_attribute(self, name):
        # The writer leaves the semicolon off some attributes (area), so a value also ends at
        # the end of its line.
        node = Node("simple", name.text, name.start, name.line)
        values = [self.word()]
        while True:
            token = self.peek()
            if token is None or token.line != values[-1].line:
                break
            if token.text == ";" and not token.quoted:
                self.take()
                node.end = token.end
                break
            values.append(self.word())
        if node.end is None:
            node.end = values[-1].end
        node.value = " ".join(value.text for value in values)
        return node

    def group_or_complex(self, name):
        node = Node("complex", name.text, name.start, name.line)
        token = self.take()
        while token.quoted or token.text != ")":
            if token.text == "," and not token.quoted:
                token = self.take()
                continue
            if not token.quoted and token.text in PUNCTUATION:
                raise Fault("line %d: unexpected '%s' in the arguments of %s"
                            % (token.line, token.text, name.text))
            node.args.append(token.text)
            token = self.take()
        node.end = token.end
        following = self.peek()
        if following is not None and not following.quoted and following.text == "{":
            node.kind = "group"
            node.open_brace = self.take().start
            node.children = self.statements(inside_group=True)
            node.end = self.take("}").end
        elif following is not None and not following.quoted and following.text == ";":
            node.end = self.take().end
        return node


def parse(text):
    nodes = Parser(tokenize(text)).statements(inside_group=False)
    if len(nodes) != 1 or nodes[0].kind != "group" or nodes[0].name != "library":
        raise Fault("expected exactly one library group")
    return nodes[0]


# model structure
def named(group):
    if len(group.args) != 1:
        raise Fault("line %d: %s group without a single name" % (group.line, group.name))
    return group


def only_cell(library):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise Fault("expected one cell, found %d" % len(cells))
    return named(cells[0])


def signal_pins(cell):
    pins = []
    for child in cell.children:
        if child.kind != "group":
            continue
        if child.name == "pin":
            pins.append(named(child))
        elif child.name == "bus":
            pins.append(named(child))
            pins.extend(named(member) for member in child.groups("pin"))
        elif child.name == "bundle":
            raise Fault("line %d: bundle groups are not handled" % child.line)
    return pins


def supply_pin(cell, name):
    found = [pin for pin in signal_pins(cell) if pin.name == "pin" and pin.args == [name]]
    if len(found) != 1:
        raise Fault("cell %s: expected one pin %s, found %d" % (cell.args[0], name, len(found)))
    pin = found[0]
    if pin.groups("timing"):
        raise Fault("line %d: supply pin %s has timing arcs" % (pin.line, name))
    return pin


def nominal_voltage(library):
    values = library.attributes("nom_voltage")
    if len(values) != 1:
        raise Fault("expected one nom_voltage, found %d" % len(values))
    try:
        return float(values[0].value)
    except ValueError:
        raise Fault("line %d: nom_voltage %s is not a number" % (values[0].line, values[0].value))


def indent_of(text, position):
    line_start = text.rfind("\n", 0, position) + 1
    return text[line_start:position] if not text[line_start:position].strip() else ""


def body_indent(text, group):
    if group.children:
        return indent_of(text, group.children[0].start)
    return indent_of(text, group.start) + "  "


# edits
def add_supplies(text, supply, power, ground, source):
    library = parse(text)
    if library.attributes("voltage_map") or re.search(r"\bpg_pin\b|\brelated_(power|ground)_pin\b", text):
        raise Fault("the model already has supply data")
    if abs(nominal_voltage(library) - float(supply)) > 0.0005:
        raise Fault("nom_voltage is %.2f V but the supply given is %s V" % (nominal_voltage(library), supply))

    cell = only_cell(library)
    power_pin = supply_pin(cell, power)
    ground_pin = supply_pin(cell, ground)
    pins = [pin for pin in signal_pins(cell) if pin not in (power_pin, ground_pin)]
    if not pins:
        raise Fault("cell %s has no signal pins" % cell.args[0])

    edits = []
    first_group = next(child for child in library.children if child.kind == "group")
    indent = indent_of(text, first_group.start)
    edits.append((first_group.start, first_group.start,
                  'voltage_map ("%s", %s);\n%svoltage_map ("%s", 0.00);\n\n%s'
                  % (power, supply, indent, ground, indent)))

    for pin, pg_type in ((power_pin, "primary_power"), (ground_pin, "primary_ground")):
        inner = body_indent(text, pin)
        outer = indent_of(text, pin.start)
        edits.append((pin.start, pin.end,
                      'pg_pin ("%s") {\n%svoltage_name : "%s";\n%spg_type : "%s";\n%s}'
                      % (pin.args[0], inner, pin.args[0], inner, pg_type, outer)))

    for pin in pins:
        inner = body_indent(text, pin)
        edits.append((pin.open_brace + 1, pin.open_brace + 1,
                      '\n%srelated_power_pin : "%s";\n%srelated_ground_pin : "%s";'
                      % (inner, power, inner, ground)))

    for start, end, insert in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + insert + text[end:]
    header = "/* Generated by %s from %s, the model written by write_timing_model. */\n" % (GENERATOR, source)
    return header + text, len(pins)


# result
def verify(text, supply, power, ground):
    library = parse(text)
    maps = {node.args[0]: node.args[1] for node in library.attributes("voltage_map") if len(node.args) == 2}
    if maps != {power: supply, ground: "0.00"}:
        raise Fault("written model has voltage maps %s" % maps)
    cell = only_cell(library)
    pg_pins = {}
    for node in cell.groups("pg_pin"):
        types = node.attributes("pg_type")
        pg_pins[node.args[0]] = types[0].value if types else None
    if pg_pins != {power: "primary_power", ground: "primary_ground"}:
        raise Fault("written model has pg pins %s" % pg_pins)
    for pin in signal_pins(cell):
        if pin.args[0] in (power, ground):
            raise Fault("written model still has %s as a signal pin" % pin.args[0])
        related = [(node.name, node.value) for node in pin.children
                   if node.name in ("related_power_pin", "related_ground_pin")]
        if sorted(related) != [("related_ground_pin", ground), ("related_power_pin", power)]:
            raise Fault("written model: pin %s has related supplies %s" % (pin.args[0], related))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model as written by write_timing_model")
    parser.add_argument("output")
    parser.add_argument("--supply", required=True,
                        help="VPWR voltage of the corner, as written in the voltage map")
    parser.add_argument("--power", default="VPWR")
    parser.add_argument("--ground", default="VGND")
    args = parser.parse_args()

    name = os.path.basename(sys.argv[0])
    try:
        if not re.fullmatch(r"[0-9]+\.[0-9]+", args.supply):
            raise Fault("--supply %s: expected a voltage such as 1.80" % args.supply)
        with open(args.model) as stream:
            text = stream.read()
        result, count = add_supplies(text, args.supply, args.power, args.ground, os.path.basename(args.model))
        verify(result, args.supply, args.power, args.ground)
        with open(args.output, "w") as stream:
            stream.write(result)
    except (Fault, OSError, UnicodeDecodeError) as error:
        sys.exit("%s: %s: %s" % (name, args.model, error))

    print("%s: %s %s and %s as pg pins at %s V, %d signal pins related to them"
          % (name, args.output, args.power, args.ground, args.supply, count))


if __name__ == "__main__":
    main()
