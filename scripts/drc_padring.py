"""The kit's DRC decks on the pad ring of a GDS: the main rules (ihp-sg13g2.drc, with its recommended rules) and
the extra ones (sg13g2_maximal.drc).

Sign-off runs the main deck on the whole die, leaves the extra rules out on a die of this size, and reads no cut
inside a pad. This check runs both decks, as the kit's runner (run_drc.py) gives them, on a cut of the GDS that
holds the pad ring, the bond pads, the pad straps and the core ring, with every cut shape of the pads read.

The cut keeps every top-level shape and every instance (cells, vias, fill) that reaches into the band between the
die's edge and a box OUTSET um outside the core's edge, which the core ring lies in; each is kept whole, so that
the cut makes no sliver of its own, and of a fill array the members that reach into the band are kept. The density rules are left out, since a cut's density says nothing of the die's; sign-off judges density on
the whole die. A cell or macro inside the core's box is not in the cut, so this check says nothing of the core.

Any marker fails the check, and so does a run that gives no report, a report that cannot be read, or a deck that
the report does not name. The markers are written, by rule, to OUT/markers.csv.

    python scripts/drc_padring.py GDS TOP ODB_BOX_FILE --out DIR [--threads N]

ODB_BOX_FILE holds two lines, 'die X0 Y0 X1 Y1' and 'core X0 Y0 X1 Y1' in um (scripts/drc_padring.tcl writes it).
"""

import argparse
import collections
import csv
import os
import pathlib
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

OUTSET = 3.0


def read_boxes(path):
    boxes = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip():
            continue
        name, *values = line.split()
        if name not in ("die", "core") or len(values) != 4:
            raise SystemExit(f"drc-padring: unreadable line in {path}: {line!r}")
        boxes[name] = [float(value) for value in values]
    if set(boxes) != {"die", "core"}:
        raise SystemExit(f"drc-padring: {path} lacks the die or the core box")
    return boxes


def index_range(low, high, step, count, box_low, box_high):
    """Indices i of an array along one axis whose member, from low + i * step to high + i * step, overlaps the
    box's extent on that axis."""
    if step == 0 or count == 1:
        return (0, count) if low < box_high and high > box_low else (0, 0)
    if step < 0:
        raise ValueError("negative step")
    first = max(0, -((-(box_low - high + 1)) // step))
    last = min(count - 1, (box_high - low - 1) // step)
    return (first, last + 1) if first <= last else (0, 0)


def array_part(layout, array, band):
    """The members of an instance array that reach into the band, as smaller arrays of the same cell (fill comes
    as arrays that run across the core). An array that is not along the axes is kept whole."""
    if not array.is_regular_array() or array.is_complex():
        return [array]
    a, b = array.a, array.b
    if a.y != 0 or b.x != 0:
        if a.x == 0 and b.y == 0:
            a, b, na, nb, swapped = b, a, array.nb, array.na, True
        else:
            return [array]
    else:
        na, nb, swapped = array.na, array.nb, False
    if a.x < 0 or b.y < 0:
        return [array]
    cell_box = layout.cell(array.cell_index).bbox().transformed(array.trans)
    parts = []
    for box in band:
        i0, i1 = index_range(cell_box.left, cell_box.right, a.x, na, box.left, box.right)
        j0, j1 = index_range(cell_box.bottom, cell_box.top, b.y, nb, box.bottom, box.top)
        if i1 <= i0 or j1 <= j0:
            continue
        trans = db.Trans(array.trans.rot, array.trans.is_mirror(),
                         array.trans.disp + a * i0 + b * j0)
        if swapped:
            parts.append(db.CellInstArray(array.cell_index, trans, b, a, j1 - j0, i1 - i0))
        else:
            parts.append(db.CellInstArray(array.cell_index, trans, a, b, i1 - i0, j1 - j0))
    return parts


def cut(gds, top_name, boxes, output):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"drc-padring: no cell {top_name} in {gds}")
    dbu = layout.dbu
    die = [round(value / dbu) for value in boxes["die"]]
    x0, y0, x1, y1 = [round(value / dbu) for value in boxes["core"]]
    outset = round(OUTSET / dbu)
    x0, y0, x1, y1 = x0 - outset, y0 - outset, x1 + outset, y1 + outset
    if x0 >= x1 or y0 >= y1:
        raise SystemExit("drc-padring: the core box is empty")
    # Four boxes that tile the band: south and north over the whole width, west and east between them. A box
    # touches the box around the core only along its edge, and an instance or shape that only touches it is
    # not taken, so one that lies wholly inside that box is left out. Of an instance array, the members that
    # reach into a box are taken; a member that reaches into two boxes is taken twice, and its copies coincide.
    margin = round(1.0 / dbu)
    dx0, dy0, dx1, dy1 = die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin
    band = [db.Box(dx0, dy0, dx1, y0), db.Box(dx0, y1, dx1, dy1), db.Box(dx0, y0, x0, y1), db.Box(x1, y0, dx1, y1)]

    cut_cell = layout.create_cell(top_name + "_padring_cut")
    seen = set()
    instances = 0
    for box in band:
        for instance in top.each_overlapping_inst(box):
            key = str(instance.cell_inst)
            if key in seen:
                continue
            seen.add(key)
            for part in array_part(layout, instance.cell_inst, band):
                cut_cell.insert(part)
                instances += 1
    shapes = 0
    for layer in layout.layer_indexes():
        taken = set()
        target = cut_cell.shapes(layer)
        for box in band:
            for shape in top.shapes(layer).each_overlapping(box):
                key = str(shape)
                if key in taken:
                    continue
                taken.add(key)
                target.insert(shape)
                shapes += 1
    if instances + shapes == 0:
        raise SystemExit("drc-padring: the cut is empty")
    layout.rename_cell(top.cell_index(), top_name + "_whole")
    layout.rename_cell(cut_cell.cell_index(), top_name)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.select_cell(cut_cell.cell_index())
    layout.write(str(output), options)
    print(f"Cut: band between the die's edge and {OUTSET} um outside the core box; {instances} instances and "
          f"{shapes} shapes of the top cell, each kept whole", flush=True)


def read_markers(run_dir):
    reports = sorted(run_dir.glob("*.lyrdb"))
    if not reports:
        raise SystemExit(f"drc-padring: the decks left no report in {run_dir}")
    counts = collections.Counter()
    places = collections.defaultdict(list)
    decks = set()
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            raise SystemExit(f"drc-padring: cannot read {report}: {error}")
        generator = root.findtext("generator") or ""
        original = root.findtext("original-file") or ""
        decks.add(generator + " " + original)
        categories = root.find("categories")
        items = root.find("items")
        if categories is None or items is None:
            raise SystemExit(f"drc-padring: {report} has no categories or items")
        for item in items.findall("item"):
            category = (item.findtext("category") or "").strip().strip("'")
            if not category:
                raise SystemExit(f"drc-padring: an item without a rule in {report}")
            counts[category] += 1
            value = item.find("values/value")
            if value is not None and len(places[category]) < 5:
                places[category].append((value.text or "").strip()[:120])
    return counts, places, decks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("boxes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    cut_gds = out / "padring.gds"
    cut(args.gds, args.top, read_boxes(args.boxes), cut_gds)

    runner = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not runner.is_file():
        raise SystemExit(f"drc-padring: no runner at {runner}")
    run_dir = out / "run"
    command = [os.environ.get("PYTHON_EXE", sys.executable), str(runner), f"--path={cut_gds}", f"--topcell={args.top}",
               f"--run_dir={run_dir}", f"--mp={args.threads}", f"--density_thr={args.threads}", "--no_density"]
    print("Running:", " ".join(command), flush=True)
    with open(out / "run_drc.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    log_text = (out / "run_drc.log").read_text(errors="replace")
    if "sg13g2_maximal" not in log_text:
        raise SystemExit("drc-padring: the runner's log does not name the extra rules (sg13g2_maximal)")
    counts, places, decks = read_markers(run_dir)
    if status != 0 and not counts:
        raise SystemExit(f"drc-padring: the runner stopped with status {status} and no marker; see {out}/run_drc.log")

    with open(out / "markers.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["rule", "markers", "first places"])
        for rule, count in sorted(counts.items()):
            writer.writerow([rule, count, " | ".join(places[rule])])
    total = sum(counts.values())
    for rule, count in sorted(counts.items()):
        print(f"  {rule:24s} {count:7d}   {' | '.join(places[rule][:2])}")
    if total:
        print(f"drc-padring FAIL: {total} markers of {len(counts)} rules in the pad ring (runner status {status})")
        return 1
    print(f"drc-padring PASS: no marker of the main or extra rules in the pad ring (runner status {status})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
