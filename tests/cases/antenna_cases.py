"""Writes the small layouts on which the strict antenna check is tried.

Generated cases, not committed as GDS: run with an output folder, and each case
is written there as CASE.gds with one top cell named CASE. Every case has one
transistor gate (GatPoly over Activ, 0.13 x 1.0 um, so 0.13 um2) whose poly is
contacted on field oxide and joined to a Metal1 wire. The Metal1 area over the
gate area is the antenna ratio on Metal1; the technology LEF's limit is 200.

  long         a 0.16 x 250 um wire, ratio about 310, no diode: must fail
  short        a 0.16 x 50 um wire, ratio about 63, no diode: must pass
  long_diode   the long wire with a contacted n+ diffusion of 1 um2 joined on
               Metal1: must pass, since the diode joins on the wire's own metal
  long_diode_m2  the long wire with the same diode joined only through Via1 and
               Metal2: must fail, since the strict deck counts a diode only from
               the metal that joins it

Layer numbers are those of the kit's antenna deck: Activ 1/0, GatPoly 5/0,
Cont 6/0, Metal1 8/0, Metal2 10/0, Via1 19/0.
"""
import sys
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate_with_wire(cell, layout, length):
    # Transistor: Activ 1.0 tall, crossed by a 0.13 wide poly finger that runs up
    # onto field oxide, where a contact joins it to Metal1.
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, GATPOLY, 0.435, -0.2, 0.565, 1.6)
    box(cell, layout, GATPOLY, 0.35, 1.6, 0.65, 1.9)
    box(cell, layout, CONT, 0.41, 1.66, 0.57, 1.82)
    box(cell, layout, METAL1, 0.41, 1.66, 0.41 + length, 1.82)


def diode(cell, layout, x, joined_on_metal1):
    # n+ diffusion of 1 um2 with a contact and a Metal1 landing.
    box(cell, layout, ACTIV, x, 3.0, x + 1.0, 4.0)
    box(cell, layout, CONT, x + 0.42, 3.42, x + 0.58, 3.58)
    box(cell, layout, METAL1, x + 0.35, 3.35, x + 0.65, 3.65)
    if joined_on_metal1:
        box(cell, layout, METAL1, x + 0.42, 1.66, x + 0.58, 3.65)
    else:
        # Via1 on the diode's landing and on the wire, joined by Metal2 above.
        box(cell, layout, VIA1, x + 0.42, 3.42, x + 0.61, 3.61)
        box(cell, layout, VIA1, x + 0.42, 1.645, x + 0.61, 1.835)
        box(cell, layout, METAL2, x + 0.37, 1.6, x + 0.66, 3.66)


CASES = {
    "long": (250.0, None),
    "short": (50.0, None),
    "long_diode": (250.0, True),
    "long_diode_m2": (250.0, False),
}


def main(out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for name, (length, joined) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        gate_with_wire(cell, layout, length)
        if joined is not None:
            diode(cell, layout, 5.0, joined)
        layout.write(str(out / f"{name}.gds"))
        print(f"{out / name}.gds")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_cases.py OUT_DIR")
    main(sys.argv[1])
