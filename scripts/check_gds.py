# Read-back of a hand-off GDS in KLayout: gds, top, def_file and empty (cells that may have no layout)
import re
import sys

import pya

failures = 0


def verdict(ok, text):
    global failures
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


# die and masters of the routed layout
masters = set()
die = None
with open(def_file) as layout:
    in_components = False
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(number) / units for number in re.findall(r"-?\d+", line)[:4]]
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- \S+ (\S+)", line)
            if match:
                masters.add(match.group(1))

gds_layout = pya.Layout()
try:
    gds_layout.read(gds)
except RuntimeError as error:
    print(f"FAIL  {gds} does not read: {error}")
    sys.exit(1)

tops = [cell.name for cell in gds_layout.top_cells()]
verdict(tops == [top], f"top cell {top} and no other ({', '.join(tops)})")
cell = gds_layout.cell(top)
if cell is None:
    sys.exit(1)

names = {gds_layout.cell(index).name for index in cell.each_child_cell()}
verdict(len(names) > 0 and cell.child_instances() > 0,
        f"{top} places {cell.child_instances()} instances of {len(names)} cells")
absent = sorted(masters - names - {top})
verdict(not absent, f"every master of the layout is a cell ({len(absent)} absent: {' '.join(absent[:10])})")

allowed = re.compile(empty) if empty else None
blank = sorted(gds_layout.cell(index).name for index in cell.called_cells()
               if gds_layout.cell(index).bbox().empty() and not (allowed and allowed.fullmatch(gds_layout.cell(index).name)))
verdict(not blank, f"no cell without layout beyond the macros that have none ({len(blank)}: {' '.join(blank[:10])})")

# compared in database units, since the die's microns need not be exact in binary
outline = pya.Box(*(round(edge / gds_layout.dbu) for edge in die)) if die else pya.Box()
box = cell.bbox()
verdict(not outline.empty() and outline.contains(box.p1) and outline.contains(box.p2),
        f"layout {box.to_dtype(gds_layout.dbu)} within the die {outline.to_dtype(gds_layout.dbu)}")

if failures:
    print(f"FAIL  {failures} checks of {gds}")
    sys.exit(1)
print(f"PASS  {gds}")
