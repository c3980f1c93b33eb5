#!/usr/bin/env python3
"""Drop-in check: the block's outline, pins and M7 reservation against release 1.0's.

Usage:
  dropin.py describe LEF > FILE
      Writes the class, foreign cell, origin and size, every pin shape (name, direction, use, layer and rectangle) and the M7
      obstructions of the abstract, one item a line, sorted. The M7 obstructions leave the reserved
      stripes open, so they carry the M7 reservation.
  dropin.py compare REFERENCE_LEF_TXT REFERENCE_PINS_CSV LEF PINS_CSV
      Compares the described abstract LEF and the pin order table PINS_CSV with release 1.0's copies.
      Prints DROPIN PASS, or DROPIN FAIL with the lines that differ, and exits 1 on any difference,
      and on a missing, empty or unreadable file.
"""

import difflib
import re
import sys


def fail(message):
    print(f"DROPIN FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def describe(lef_text, path):
    """Outline, pin shapes and M7 obstructions of the one macro in an abstract LEF."""
    items = []
    macros = re.findall(r"^MACRO (\S+)$", lef_text, re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    block = lef_text.split(f"MACRO {macro}\n", 1)[1]
    block = block.split(f"\nEND {macro}", 1)[0]
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        found = re.findall(rf"^  {key} (.+?) ;$", block, re.M)
        if key == "ORIGIN" and not found:
            found = ["0 0"]  # LEF's default origin
        if len(found) != 1:
            fail(f"{path}: macro {macro} has {len(found)} {key} statements")
        items.append(f"macro {macro} {key.lower()} {' '.join(found[0].split())}")

    pins = 0
    shapes = 0
    for pin_match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", block, re.M | re.S):
        name, body = pin_match.group(1), pin_match.group(2)
        pins += 1
        direction = re.findall(r"^    DIRECTION (\S+) ;$", body, re.M)
        use = re.findall(r"^    USE (\S+) ;$", body, re.M)
        if len(direction) != 1 or len(use) > 1:
            fail(f"{path}: pin {name} has no single DIRECTION or more than one USE")
        kind = f"{direction[0].lower()} {use[0].lower() if use else 'signal'}"
        layer = None
        pin_shapes = 0
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"{path}: pin {name} has a rectangle before any layer")
                numbers = [float(value) for value in words[1:5]]
                items.append(f"pin {name} {kind} {layer} " + " ".join(f"{value:.4f}" for value in numbers))
                pin_shapes += 1
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"{path}: pin {name} has a {words[0]} shape, which this check does not read")
        if pin_shapes == 0:
            fail(f"{path}: pin {name} has no shape")
        shapes += pin_shapes
    if pins == 0:
        fail(f"{path}: no pin was read")

    obstructions = re.findall(r"^  OBS\n(.*?)^  END$", block, re.M | re.S)
    if len(obstructions) != 1:
        fail(f"{path}: {len(obstructions)} obstruction sections, not one")
    layer = None
    m7 = 0
    for line in obstructions[0].splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == "M7":
            numbers = [float(value) for value in words[1:5]]
            items.append("obstruction M7 " + " ".join(f"{value:.4f}" for value in numbers))
            m7 += 1
    if m7 == 0:
        fail(f"{path}: no M7 obstruction, so no M7 reservation was read")
    return sorted(items), pins, shapes, m7


def compare(reference_lines, current_lines, what):
    differences = [line for line in difflib.unified_diff(reference_lines, current_lines,
                                                          "release 1.0", "this layout", lineterm="", n=0)
                   if not line.startswith("@@")]
    if differences:
        print(f"DROPIN FAIL: {what} differs from release 1.0's ({len(differences) - 2} lines):")
        for line in differences[:40]:
            print(f"  {line}")
        return False
    return True


def main(argv):
    if len(argv) == 3 and argv[1] == "describe":
        items, pins, shapes, m7 = describe(read(argv[2]), argv[2])
        print("\n".join(items))
        return 0
    if len(argv) == 6 and argv[1] == "compare":
        reference_lef, reference_pins, lef, pins_csv = argv[2:]
        reference = [line for line in read(reference_lef).splitlines() if not line.startswith("#")]
        items, pins, shapes, m7 = describe(read(lef), lef)
        table_reference = read(reference_pins).splitlines()
        table = read(pins_csv).splitlines()
        header = "pin,direction,use,side,order,layer,x_um,y_um,llx_um,lly_um,urx_um,ury_um"
        if table[0] != header:
            fail(f"{pins_csv} does not start with the pin order header")
        passed = compare(reference, items, f"the abstract's outline, pins and M7 obstructions ({lef})")
        passed = compare(table_reference, table, f"the pin order table ({pins_csv})") and passed
        if not passed:
            return 1
        print(f"DROPIN PASS: outline, {pins} pins with {shapes} shapes, {m7} M7 obstructions around the "
              f"reserved stripes and {len(table) - 1} rows of the pin order equal release 1.0's")
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
