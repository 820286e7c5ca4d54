#!/usr/bin/env python3
"""Abstract against a reference abstract"""

import argparse
import collections
import os
import sys

# Statements left out of the comparison
PIN_SKIPPED = ("ANTENNA", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "PROPERTY",
               "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK")
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
UNNAMED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")

results = {"passed": 0, "failed": 0}


def item(passed, text):
    results["passed" if passed else "failed"] += 1
    print(f"compare_abstract: {'pass' if passed else 'FAIL'} {text}")


def difference(text):
    print(f"compare_abstract: FAIL {text}")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "none"
        self.use = "SIGNAL"
        self.shapes = []
        self.skipped = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstruction_layers = []
        self.statements = []


class Reader:
    """LEF statements as token lists, with the line each began on"""

    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as file:
            for number, line in enumerate(file, 1):
                for token in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.tokens.append((token, number))
        self.position = 0

    def error(self, text):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise ValueError(f"{self.path} line {line}: {text}")

    def next(self):
        if self.position >= len(self.tokens):
            self.error("the file ends inside a statement or block")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def following(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def skip_block(self, closing):
        while True:
            token = self.next()
            if token == "END" and self.following() == closing:
                self.position += 1
                return

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            self.error(f"'{text}' is not a number")

    def read(self):
        macros = []
        while self.position < len(self.tokens):
            token = self.next()
            if token == "MACRO":
                macros.append(self.macro(self.next()))
            elif token == "END" and self.following() == "LIBRARY":
                break
            elif token in NAMED_BLOCKS:
                self.skip_block(self.next())
            elif token in UNNAMED_BLOCKS:
                self.skip_block(token)
            else:
                self.statement(token)
        return macros

    def macro(self, name):
        macro = Macro(name)
        while True:
            token = self.next()
            if token == "END":
                if self.next() != name:
                    self.error(f"MACRO {name} closes with another name")
                return macro
            if token == "SIZE":
                words = self.statement(token)
                if len(words) != 4 or words[2] != "BY":
                    self.error(f"unparsed SIZE: {' '.join(words)}")
                macro.size = (self.number(words[1]), self.number(words[3]))
            elif token == "PIN":
                pin = self.pin(self.next())
                if pin.name in macro.pins:
                    self.error(f"PIN {pin.name} appears twice")
                macro.pins[pin.name] = pin
            elif token == "OBS":
                macro.obstruction_layers = self.obstruction()
            elif token in MACRO_STATEMENTS:
                macro.statements.append(" ".join(self.statement(token)))
            else:
                self.error(f"unparsed statement {token} in MACRO {name}")

    def pin(self, name):
        pin = Pin(name)
        while True:
            token = self.next()
            if token == "END":
                if self.next() != name:
                    self.error(f"PIN {name} closes with another name")
                return pin
            if token == "DIRECTION":
                pin.direction = " ".join(self.statement(token)[1:])
            elif token == "USE":
                pin.use = " ".join(self.statement(token)[1:])
            elif token == "PORT":
                pin.shapes.extend(self.port(name))
            elif token.startswith(PIN_SKIPPED):
                pin.skipped.append(" ".join(self.statement(token)))
            else:
                self.error(f"unparsed statement {token} in PIN {name}")

    def port(self, name):
        shapes = []
        layer = None
        while True:
            token = self.next()
            if token == "END":
                return shapes
            words = self.statement(token)
            if token == "LAYER":
                layer = words[1]
                continue
            if token == "CLASS":
                continue
            if token not in ("RECT", "POLYGON", "VIA"):
                self.error(f"unparsed statement {token} in a PORT of PIN {name}")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if token == "VIA":
                shapes.append((values[-1], token, tuple(self.number(value) for value in values[:-1])))
                continue
            if layer is None:
                self.error(f"{token} before any LAYER in PIN {name}")
            coordinates = [self.number(value) for value in values]
            if token == "RECT":
                if len(coordinates) != 4:
                    self.error(f"unparsed RECT in PIN {name}")
                left, right = sorted(coordinates[0::2])
                bottom, top = sorted(coordinates[1::2])
                coordinates = [left, bottom, right, top]
            shapes.append((layer, token, tuple(coordinates)))

    def obstruction(self):
        layers = []
        while True:
            token = self.next()
            if token == "END":
                return layers
            words = self.statement(token)
            if token == "LAYER":
                layers.append(words[1])


def read_macro(path):
    macros = Reader(path).read()
    if not macros:
        raise ValueError(f"{path} holds no MACRO")
    if len(macros) > 1:
        raise ValueError(f"{path} holds {len(macros)} macros, one is expected")
    macro = macros[0]
    if not macro.pins:
        raise ValueError(f"{path}: MACRO {macro.name} has no PIN")
    if macro.size is None:
        raise ValueError(f"{path}: MACRO {macro.name} has no SIZE")
    return macro


def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} {' '.join(f'{value:g}' for value in coordinates)}"


def same_shape(first, second, tolerance):
    return first[0] == second[0] and first[1] == second[1] and len(first[2]) == len(second[2]) and \
        all(abs(a - b) <= tolerance for a, b in zip(first[2], second[2]))


def unmatched_shapes(reference, abstract, tolerance):
    """Shapes of each side that find no partner on the other, within the tolerance"""
    left = list(abstract)
    only_reference = []
    for shape in reference:
        match = next((index for index, other in enumerate(left) if same_shape(shape, other, tolerance)), None)
        if match is None:
            only_reference.append(shape)
        else:
            left.pop(match)
    return only_reference, left


def layer_counts(macro):
    counts = collections.Counter(shape[0] for pin in macro.pins.values() for shape in pin.shapes)
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))


def antenna(pin):
    return [text for text in pin.skipped if text.startswith("ANTENNA")]


def compare(reference, abstract, names, tolerance):
    reference_name, abstract_name = names

    # Macro name, class, origin and size
    same = reference.name == abstract.name and sorted(reference.statements) == sorted(abstract.statements)
    item(same, f"macro: {abstract_name} {abstract.name} ({', '.join(abstract.statements)}), "
               f"{reference_name} {reference.name} ({', '.join(reference.statements)})")
    size_same = all(abs(a - b) <= tolerance for a, b in zip(reference.size, abstract.size))
    item(size_same, f"size: {abstract_name} {abstract.size[0]:.3f} by {abstract.size[1]:.3f} um, "
                    f"{reference_name} {reference.size[0]:.3f} by {reference.size[1]:.3f} um")

    # Pin names
    only_reference = sorted(set(reference.pins) - set(abstract.pins))
    only_abstract = sorted(set(abstract.pins) - set(reference.pins))
    common = sorted(set(reference.pins) & set(abstract.pins))
    item(not only_reference and not only_abstract,
         f"pin count: {abstract_name} {len(abstract.pins)}, {reference_name} {len(reference.pins)}, "
         f"{len(common)} names in both")
    for name in only_reference:
        difference(f"pin {name} only in {reference_name}")
    for name in only_abstract:
        difference(f"pin {name} only in {abstract_name}")

    # Direction and use of each pin
    for field in ("direction", "use"):
        differing = [name for name in common
                     if getattr(reference.pins[name], field) != getattr(abstract.pins[name], field)]
        counts = collections.Counter(getattr(abstract.pins[name], field) for name in common)
        summary = ", ".join(f"{count} {value}" for value, count in sorted(counts.items()))
        item(not differing, f"pin {field}s: {len(common) - len(differing)} of {len(common)} pins the same "
                            f"({abstract_name} {summary})")
        for name in differing:
            difference(f"pin {name} {field}: {abstract_name} {getattr(abstract.pins[name], field)}, "
                       f"{reference_name} {getattr(reference.pins[name], field)}")

    # Port shapes of each pin
    differences = []
    for name in common:
        missing, extra = unmatched_shapes(reference.pins[name].shapes, abstract.pins[name].shapes, tolerance)
        differences += [(name, shape, reference_name) for shape in missing]
        differences += [(name, shape, abstract_name) for shape in extra]
    differing = {name for name, _, _ in differences}
    shape_count = sum(len(abstract.pins[name].shapes) for name in common)
    item(not differences, f"pin shapes: {len(common) - len(differing)} of {len(common)} pins with the same shapes "
                          f"within {tolerance:g} um, {shape_count} shapes in {abstract_name}")
    for name, shape, side in differences:
        difference(f"pin {name}: {shape_text(shape)} only in {side}")

    # Pin layers
    item(layer_counts(reference) == layer_counts(abstract),
         f"pin layers: {abstract_name} ({layer_counts(abstract)}), {reference_name} ({layer_counts(reference)})")

    # Items left out
    other_antenna = sum(1 for name in common if antenna(abstract.pins[name]) != antenna(reference.pins[name]))
    print(f"compare_abstract: not compared: the obstructions ({abstract_name} on "
          f"{' '.join(abstract.obstruction_layers) or 'no layer'}, {reference_name} on "
          f"{' '.join(reference.obstruction_layers) or 'no layer'}), the pins' antenna figures "
          f"(different on {other_antenna} of {len(common)} pins) and all else inside the outline, "
          f"because the two layouts are routed apart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF abstract the other must match")
    parser.add_argument("--abstract", required=True, help="LEF abstract under check")
    parser.add_argument("--names", nargs=2, default=("reference", "abstract"), help="labels of the two")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    arguments = parser.parse_args()

    macros = []
    for path, name in zip((arguments.reference, arguments.abstract), arguments.names):
        print(f"compare_abstract: reading {name} from {path}")
        try:
            macros.append(read_macro(path))
        except (OSError, ValueError, IndexError, UnicodeDecodeError) as error:
            item(False, f"cannot read {name}: {error}")
    if len(macros) == 2:
        compare(macros[0], macros[1], arguments.names, arguments.tolerance)

    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
