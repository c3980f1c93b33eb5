#!/usr/bin/env python3
"""Deliberate test bug: move one pin of the built views by two M4 tracks.

The fault of the drop-in check. It moves the first pin on the west edge in the pin order table,
build/vdcm_decoder/views/vdcm_decoder_pins.csv, and in the abstract LEF beside it, by 0.096 um
along y, as a floorplan that moved the pin would. make check-dropin must then say DROPIN FAIL.
"""

import re
import sys

VIEWS = "build/vdcm_decoder/views"
SHIFT = 0.096

with open(f"{VIEWS}/vdcm_decoder_pins.csv") as handle:
    rows = handle.read().splitlines()
header = rows[0].split(",")
west = [row for row in rows[1:] if row.split(",")[3] == "west"]
if not west:
    sys.exit("move_pin: no west pin in the pin order table")
fields = west[0].split(",")
pin = fields[0]
for column in ("y_um", "lly_um", "ury_um"):
    index = header.index(column)
    fields[index] = f"{float(fields[index]) + SHIFT:.4f}"
rows[rows.index(west[0])] = ",".join(fields)
with open(f"{VIEWS}/vdcm_decoder_pins.csv", "w") as handle:
    handle.write("\n".join(rows) + "\n")

with open(f"{VIEWS}/vdcm_decoder.lef") as handle:
    lef = handle.read()
start = lef.index(f"  PIN {pin}\n")
end = lef.index(f"  END {pin}\n", start)


def shift(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT {x1:.4f} {y1 + SHIFT:.4f} {x2:.4f} {y2 + SHIFT:.4f} ;"


block = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, lef[start:end])
with open(f"{VIEWS}/vdcm_decoder.lef", "w") as handle:
    handle.write(lef[:start] + block + lef[end:])
print(f"move_pin: moved {pin} by {SHIFT} um along y in the pin order table and the abstract")
