"""Small layouts for the TopMetal2 wide-line space check's own test.

Run as klayout -zz -rd out=DIR -r scripts/gci_tm2_wide_space_cases.py. Each case is a GDS of TopMetal2 lines, written
into DIR, and the list of cases with the verdict that the check must give is written to cases.txt beside them:

  wide_pair_2um     fail   two 10 um lines 2.0 um apart over 100 um
  narrow_beside     fail   a 4 um line 2.0 um from a 10 um line over 100 um
  wide_pair_5um     pass   two 10 um lines 5.0 um apart over 100 um, as the core ring's two rings stand
  short_run         pass   two 10 um lines 2.0 um apart over 40 um, a run no longer than 50 um
  narrow_pair       pass   two 4 um lines 2.0 um apart over 100 um, neither wider than 5.0 um
"""

import os

import pya as db

TOP = "gci_tm2_case"
TOPMETAL2 = (134, 0)

CASES = [
    ("wide_pair_2um", "fail", [(0, 0, 100, 10), (0, 12, 100, 22)]),
    ("narrow_beside", "fail", [(0, 0, 100, 10), (0, 12, 100, 16)]),
    ("wide_pair_5um", "pass", [(0, 0, 100, 10), (0, 15, 100, 25)]),
    ("short_run", "pass", [(0, 0, 40, 10), (0, 12, 40, 22)]),
    ("narrow_pair", "pass", [(0, 0, 100, 4), (0, 6, 100, 10)]),
]


def write_case(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    layer = layout.layer(*TOPMETAL2)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(path)


def main(folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cases.txt"), "w") as listing:
        for name, verdict, boxes in CASES:
            write_case(os.path.join(folder, f"{name}.gds"), boxes)
            listing.write(f"{name} {verdict}\n")
    print(f"tm2-wide-space cases: {len(CASES)} layouts in {folder}, top cell {TOP}")


main(out)  # noqa: F821, given by klayout -rd out=DIR
