"""Unit test of the deck judgement of router corner-spacing markers (scripts/eco_deck.py).

Draws line ends of M3 on neighbouring tracks, 18 nm wide and 18 nm apart
across as the router lays them, at several gaps along the track, runs the
kit's deck on clips around them and checks which it flags. Needs KLayout's
Python module and the ASAP7 deck under $FLOW_HOME:
$PYTHON_EXE tests/unit/test_eco_deck.py
"""

import json
import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
import eco_deck  # noqa: E402

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "drc", "asap7.lydrc")
M3 = (30, 0)
WIDTH_UM = 0.018
# Gap across the tracks and along them, in nm, and whether the deck's M3.S.6
# (20 nm corner to corner) breaks: 18 x 14 is 22.8 nm apart, 18 x 8 is 19.7.
CASES = [((18, 14), False), ((18, 8), True), ((10, 10), True), ((18, 20), False)]


def draw(path):
    """Draw each case as two M3 wires whose ends face each other across a corner, 5 um apart."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("TOP")
    layer = layout.layer(*M3)
    markers = []
    for number, ((across, along), _) in enumerate(CASES):
        x0 = 5.0 * number
        top.shapes(layer).insert(db.DBox(x0, -1.0, x0 + WIDTH_UM, 0.0))
        x1 = x0 + WIDTH_UM + across / 1000
        y1 = along / 1000
        top.shapes(layer).insert(db.DBox(x1, y1, x1 + WIDTH_UM, 1.0))
        markers.append({"layer": "M3", "bbox": [x0 + WIDTH_UM, 0.0, x1, y1]})
    layout.write(path)
    return markers


class DeckJudge(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp(prefix="eco_deck_")
        cls.gds = os.path.join(cls.folder, "corners.gds")
        cls.markers = draw(cls.gds)
        os.makedirs(os.path.join(cls.folder, "relative"))
        with open(os.path.join(cls.folder, "markers.json"), "w") as listing:
            json.dump(cls.markers, listing)
        cls.result = subprocess.run(
            [sys.executable, os.path.join(HERE, "..", "..", "scripts", "eco_deck.py"), "--gds", cls.gds, "--deck", DECK,
             "--markers", os.path.join(cls.folder, "markers.json"), "--out", os.path.join(cls.folder, "verdicts.json")],
            capture_output=True, text=True)

    def test_runs(self):
        self.assertEqual(self.result.returncode, 0, self.result.stdout + self.result.stderr)

    def test_verdicts(self):
        with open(os.path.join(self.folder, "verdicts.json")) as listing:
            verdicts = json.load(listing)
        self.assertEqual(len(verdicts), len(CASES))
        for ((gap, broken), rules) in zip(CASES, verdicts):
            if broken:
                self.assertIn("M3.S.6", rules, f"gap {gap}")
            else:
                self.assertEqual(rules, [], f"gap {gap}")

    def test_other_layer_not_counted(self):
        # A marker on M2 at the same place takes none of the M3 rules.
        found = [("M3.S.6", [(0.02, 0.0), (0.03, 0.01)])]
        self.assertEqual(eco_deck.judge([{"layer": "M2", "bbox": [0.018, 0.0, 0.036, 0.008]}], [(0.0, 0.0)], found),
                         [[]])

    def test_far_marker_not_counted(self):
        found = [("M3.W.1", [(1.5, 0.0), (1.5, 0.2)])]
        self.assertEqual(eco_deck.judge([{"layer": "M3", "bbox": [0.018, 0.0, 0.036, 0.008]}], [(0.0, 0.0)], found),
                         [[]])

    def test_relative_paths(self):
        # The flow gives paths relative to the project's root.
        result = subprocess.run(
            [sys.executable, os.path.join(HERE, "..", "..", "scripts", "eco_deck.py"), "--gds", "corners.gds",
             "--deck", DECK, "--markers", "markers.json", "--out", "relative/verdicts.json"],
            capture_output=True, text=True, cwd=self.folder)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        with open(os.path.join(self.folder, "relative", "verdicts.json")) as listing:
            self.assertEqual(len(json.load(listing)), len(CASES))

    def test_missing_deck_fails(self):
        result = subprocess.run(
            [sys.executable, os.path.join(HERE, "..", "..", "scripts", "eco_deck.py"), "--gds", self.gds,
             "--deck", os.path.join(self.folder, "no_such_deck.lydrc"),
             "--markers", os.path.join(self.folder, "markers.json"), "--out", os.path.join(self.folder, "none.json")],
            capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertFalse(os.path.exists(os.path.join(self.folder, "none.json")))


if __name__ == "__main__":
    unittest.main(verbosity=2)
