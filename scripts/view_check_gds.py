"""Read-back of the GDS view against the abstract's size."""

import re
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def judge(results, item, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")


def main():
    gds_file, lef_file = sys.argv[1:3]
    results = []

    with open(lef_file) as lef:
        size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", lef.read(), re.M)
    if not size:
        judge(results, "inputs", False, f"{lef_file} gives no SIZE")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        judge(results, "gds_read", False, f"{gds_file} does not read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    judge(results, "top_cell", tops == ["yasso_mrc"], f"top cells {tops}")
    if tops != ["yasso_mrc"]:
        return 1

    # The outline is the die, so every drawn shape lies within the abstract's size
    box = layout.top_cell().dbbox()
    inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
    judge(results, "extent", inside and box.width() > 0.99 * width and box.height() > 0.99 * height,
          f"{box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f}) within {width} x {height}")

    macros = sum(1 for _ in layout.top_cell().each_inst() if _.cell.name == SRAM)
    judge(results, "macros", macros == 16, f"{macros} instances of {SRAM}")

    print(f"view_check_gds: {sum(results)} items pass, {len(results) - sum(results)} fail")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
