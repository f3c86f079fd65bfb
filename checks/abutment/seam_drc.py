#!/usr/bin/env python3
"""Kit DRC on the seam of two abutted copies"""

import argparse
import collections
import os
import re
import subprocess
import sys
from xml.etree import ElementTree

import klayout.db as kdb

METAL_LAYERS = {19, 20} | {10 * n for n in range(3, 10)}
DRAWN, PIN, DIE_AREA = 0, 251, (235, 0)


def fail(text):
    print(f"abutment: FAIL drc: {text}")
    sys.exit(1)


def fill_black_boxes(layout, platform, names):
    """Draw each black box's LEF pins into its empty cell, as sign-off sees it."""
    tech = kdb.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = []
    options.lefdef_config.read_lef_with_def = False
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in the layout")
        if not cell.is_empty():
            fail(f"black box {name} is not empty")
        lef = kdb.Layout()
        lef.read(os.path.join(platform, "lef", name + ".lef"), options)
        source = lef.cell(name)
        count = 0
        for index in lef.layer_indexes():
            info = lef.get_info(index)
            if info.datatype == PIN and info.layer in METAL_LAYERS:
                target = layout.layer(info.layer, PIN)
                cell.shapes(target).insert(kdb.Region(source.shapes(index)).transformed(kdb.ICplxTrans(lef.dbu / layout.dbu)))
                count += source.shapes(index).size()
        print(f"abutment: black box {name} drawn with {count} pin shapes")


def write_strips(layout, parts, name, path):
    """Clip each (cell, zone, shift) part into one flat top cell, and write it with pins as metal."""
    # The deck runs flat, so every marker is placed in the strip's own
    # coordinates. The seam strip and the strips apart are cut at the same
    # lines, so markers on the cuts cancel.
    clips = [(layout.clip(cell.cell_index(), zone), shift) for cell, zone, shift in parts]
    holder = layout.create_cell(name)
    for clip, shift in clips:
        holder.insert(kdb.CellInstArray(clip, kdb.Trans(0, shift)))
    result = kdb.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(name)
    top.copy_tree(holder)
    top.flatten(-1, True)
    for index in list(result.layer_indexes()):
        info = result.get_info(index)
        if info.datatype == PIN and info.layer in METAL_LAYERS:
            result.copy_layer(index, result.layer(info.layer, DRAWN))
    for index in list(result.layer_indexes()):
        info = result.get_info(index)
        if info.datatype != DRAWN or (info.layer, info.datatype) == DIE_AREA:
            result.delete_layer(index)
    result.write(path)
    layout.delete_cell(holder.cell_index())


def start_deck(klayout, deck, gds, report, log):
    command = [klayout, "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT)


def finish_deck(process, gds, report, log):
    status = process.wait()
    text = open(log).read()
    if status != 0 or "DECK FINISHED" not in text or not os.path.exists(report):
        fail(f"the deck did not finish on {gds} (exit {status}); see {log}")


def markers(report, dbu):
    """(rule, box in database units) of every marker of a report database."""
    root = ElementTree.parse(report).getroot()
    found = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'\" ")
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                                        " ".join(v.text or "" for v in item.iter("value")))]
        if len(numbers) < 4:
            fail(f"a marker of {rule} in {report} has no place")
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rule, (round(min(xs) / dbu), round(min(ys) / dbu), round(max(xs) / dbu), round(max(ys) / dbu))))
    return found


def by_rule(found):
    counts = collections.Counter(rule for rule, _ in found)
    return ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Run the kit's DRC deck on the seam of two copies abutted north to south.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--reach", type=float, default=3.0, help="strip half height, um")
    parser.add_argument("--threads", type=int, default=1, help="threads of each of the two deck runs")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # read one copy and draw its black boxes
    for path in (args.gds, args.deck):
        if not os.path.exists(path):
            fail(f"no file {path}")
    print(f"abutment: reading {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    single = layout.cell(args.top)
    if single is None:
        fail(f"no cell {args.top} in {args.gds}")
    fill_black_boxes(layout, args.platform, args.black_box)
    die = kdb.Region(single.begin_shapes_rec(layout.layer(*DIE_AREA))).bbox()
    if die.empty():
        fail(f"{args.gds} has no die area on layer {DIE_AREA[0]}/{DIE_AREA[1]}")
    height, dbu = die.height(), layout.dbu
    print(f"abutment: die {die.width() * dbu:.3f} x {height * dbu:.3f} um")

    # place copy B on copy A in one top cell
    pair = layout.create_cell(args.top + "_pair")
    pair.insert(kdb.CellInstArray(single.cell_index(), kdb.Trans(0, 0)))
    pair.insert(kdb.CellInstArray(single.cell_index(), kdb.Trans(0, height)))
    merged_gds = os.path.join(args.work, "pair.gds")
    layout.write(merged_gds, kdb.SaveLayoutOptions())
    print(f"abutment: wrote {merged_gds}, copy B at y = {height * dbu:.3f} um")

    # cut the seam strip of the pair, and the same strips of one copy apart
    # Copy B's strip goes 100 um above its abutted place in the reference, so
    # that no rule reaches from one strip to the other.
    reach = round(args.reach / dbu)
    apart = round(100.0 / dbu)
    files = {"seam": os.path.abspath(os.path.join(args.work, "seam.gds")),
             "apart": os.path.abspath(os.path.join(args.work, "apart.gds"))}
    write_strips(layout, [(pair, kdb.Box(die.left, height - reach, die.right, height + reach), 0)],
                 args.top + "_seam", files["seam"])
    write_strips(layout, [(single, kdb.Box(die.left, height - reach, die.right, height), 0),
                          (single, kdb.Box(die.left, 0, die.right, reach), height + apart)],
                 args.top + "_apart", files["apart"])
    print(f"abutment: strips of {args.reach:g} um each side of the seam in {files['seam']}, "
          f"and of each edge apart in {files['apart']}")

    # run the kit's deck flat
    text = ElementTree.parse(args.deck).findtext("text")
    if not text:
        fail(f"{args.deck} holds no deck")
    text = re.sub(r"^(deep|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    text = re.sub(r"^threads\(.*$", f"threads({args.threads})", text, flags=re.M)
    deck = os.path.join(args.work, "deck.drc")
    with open(deck, "w") as stream:
        stream.write(text + '\nputs "DECK FINISHED"\n')
    runs = {}
    for name, gds in files.items():
        print(f"abutment: running the deck on {gds}")
        report = os.path.abspath(os.path.join(args.work, name + ".lyrdb"))
        if os.path.exists(report):
            os.remove(report)
        log = os.path.join(args.work, name + ".log")
        runs[name] = (start_deck(args.klayout, deck, gds, report, log), gds, report, log)
    found = {}
    for name, (process, gds, report, log) in runs.items():
        finish_deck(process, gds, report, log)
        found[name] = markers(report, dbu)
        print(f"abutment: the deck finished on {gds}")

    # split the reference into the two edges, B's back at its abutted place
    north_edge, south_edge = [], []
    for rule, box in found["apart"]:
        if box[1] >= height + apart // 2:
            south_edge.append((rule, (box[0], box[1] - apart, box[2], box[3] - apart)))
        else:
            north_edge.append((rule, box))
    print(f"abutment: one copy's north edge strip: {len(north_edge)} markers ({by_rule(north_edge)})")
    print(f"abutment: one copy's south edge strip: {len(south_edge)} markers ({by_rule(south_edge)})")
    print(f"abutment: abutted seam strip: {len(found['seam'])} markers ({by_rule(found['seam'])})")

    # markers that the seam adds or takes away
    alone = collections.Counter(north_edge + south_edge)
    joined = collections.Counter(found["seam"])
    added = sorted((joined - alone).elements())
    removed = sorted((alone - joined).elements())
    with open(os.path.join(args.work, "seam_markers.txt"), "w") as stream:
        for kind, items in (("added", added), ("removed", removed)):
            for rule, box in items:
                stream.write(f"{kind} {rule} {' '.join(f'{value * dbu:.4f}' for value in box)}\n")
    print(f"abutment: the seam removes {len(removed)} markers ({by_rule(removed)})")
    for rule, box in added[:10]:
        print(f"abutment: added {rule} at {box[0] * dbu:.4f} {box[1] * dbu:.4f} {box[2] * dbu:.4f} {box[3] * dbu:.4f} um")
    if added:
        print(f"abutment: FAIL drc: the seam adds {len(added)} markers ({by_rule(added)}); "
              f"see {os.path.join(args.work, 'seam_markers.txt')}")
        sys.exit(1)
    print("abutment: pass drc: the seam adds no marker of the kit's deck")


if __name__ == "__main__":
    main()
