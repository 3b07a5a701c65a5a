# fec_slice: the kit's DRC deck on clips around the router checker's corner-spacing markers
#
# The router's rule checker (drt::check_drc) reads the technology LEF's corner
# spacing on M2 and M3 (CORNERSPACING CONVEXCORNER ... SPACING 0.02) as the
# larger of the two axis gaps; the kit's deck measures the same rule (M2.S.6,
# M3.S.6) as the corner-to-corner distance, with its own exemptions. This
# script tells the two apart for a list of markers: run 031 found 19 of the
# first 20 corner markers that the repair ECO's routing made against held
# wiring to be real M2.S.6 or M3.S.6 violations, and the five corner markers
# between untouched nets that were tried on the final GDS to be deck-clean.
# The repair ECO does not use it to pass a marker: sign-off's routing check
# reads the router's rules, and failed ECO 2 of run 031 on five corner
# markers that this script had passed.
#
# Usage: python3 flow/eco_deck.py --gds GDS --deck DECK --markers IN.json --out OUT.json
# IN.json lists the markers as {"layer": "M3", "bbox": [x1, y1, x2, y2]} in um.
# OUT.json gives, for each marker in order, the deck's rules with a marker on
# the same layer within MATCH_UM of its box; an empty list means the deck
# finds nothing there. A deck that fails or writes no report stops the script.

import argparse
import json
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# Margin of layout kept around each marker, in um. The deck's widest metal
# rule on M2 and M3 reaches 31 nm; clip edges cut wires and make width and
# area markers of their own, which lie this far from the marker.
CLIP_UM = 1.5
# Clips are laid side by side this far apart, in um, so that none reaches another.
PITCH_UM = 10.0
# A deck marker belongs to a router marker when every point of it lies within
# this distance of the router marker's box, in um.
MATCH_UM = 0.03


def clip_markers(gds, markers, out):
    """Write one layout with a flattened clip around each marker, the clips side by side.

    Clip i is moved so that its marker's lower left corner lies at
    (i * PITCH_UM, 0). Returns the moves in um.
    """
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco_deck: {gds} has {len(tops)} top cells, not one")
    top = tops[0]
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell("CLIPS")
    layers = [(index, result.layer(layout.get_info(index))) for index in layout.layer_indexes()]
    moves = []
    for number, marker in enumerate(markers):
        x1, y1, x2, y2 = marker["bbox"]
        if x2 - x1 + 2 * CLIP_UM >= PITCH_UM:
            sys.exit(f"eco_deck: marker {number} is too wide to clip: {marker}")
        box = db.DBox(x1 - CLIP_UM, y1 - CLIP_UM, x2 + CLIP_UM, y2 + CLIP_UM).to_itype(layout.dbu)
        clip = layout.cell(layout.clip(top.cell_index(), box))
        clip.flatten(True)
        dx, dy = number * PITCH_UM - x1, -y1
        move = db.Trans(round(dx / layout.dbu), round(dy / layout.dbu))
        for source, target in layers:
            result_top.shapes(target).insert(clip.shapes(source), move)
        moves.append((dx, dy))
    result.write(out)
    return moves


def run_deck(deck, gds, report):
    """Run the deck on a layout, and fail unless it wrote its report.

    The deck reads a relative report path from the layout's folder, so both
    paths are given absolute.
    """
    gds, report = os.path.abspath(gds), os.path.abspath(report)
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                            capture_output=True, text=True)
    with open(f"{report}.log", "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"eco_deck: the deck failed on {gds}, log in {report}.log")


def deck_markers(report):
    """List the deck's markers as (rule, points in um)."""
    database = rdb.ReportDatabase("")
    database.load(report)
    found = []
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                numbers = [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?", value.to_s())]
                if len(numbers) < 2 or len(numbers) % 2:
                    sys.exit(f"eco_deck: cannot read the marker {value.to_s()} of {category.name()}")
                found.append((category.name(), list(zip(numbers[0::2], numbers[1::2]))))
    return found


def judge(markers, moves, found):
    """Name, for each router marker, the deck's rules on its layer with a marker at it."""
    verdicts = []
    for marker, (dx, dy) in zip(markers, moves):
        x1, y1, x2, y2 = marker["bbox"]
        x1, y1, x2, y2 = x1 + dx - MATCH_UM, y1 + dy - MATCH_UM, x2 + dx + MATCH_UM, y2 + dy + MATCH_UM
        rules = sorted({rule for rule, points in found
                        if rule.startswith(marker["layer"] + ".")
                        and all(x1 <= x <= x2 and y1 <= y <= y2 for x, y in points)})
        verdicts.append(rules)
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Judge router markers with the kit's DRC deck on clips.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.markers) as listing:
        markers = json.load(listing)
    if not markers:
        sys.exit("eco_deck: no marker to judge")
    stem = os.path.splitext(args.out)[0]
    moves = clip_markers(args.gds, markers, f"{stem}_clips.gds")
    run_deck(args.deck, f"{stem}_clips.gds", f"{stem}_clips.lyrdb")
    verdicts = judge(markers, moves, deck_markers(f"{stem}_clips.lyrdb"))
    with open(args.out, "w") as listing:
        json.dump(verdicts, listing)
    flagged = sum(1 for rules in verdicts if rules)
    print(f"eco_deck: {len(markers)} markers judged, the deck flags {flagged}")


if __name__ == "__main__":
    main()
