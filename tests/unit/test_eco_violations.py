"""Unit test of the incremental route's reading and sorting of router violations.

Runs in plain Python: python3 tests/unit/test_eco_violations.py
"""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from eco_violations import (on_blocks, plan_reroutes, read_violation_details, read_violations, sort_violations,  # noqa: E402
                            unescape)

# The check's lines for the short of run 017 (a held net over a new scan flop),
# a short between a rerouted net and a held one, an end-of-line keep-out of a
# rerouted net alone, and a violation between two untouched nets
REPORT = r"""violation type: Short
    srcs: net:status_word\[12\] inst:u_ring_node.failed_flag$_SDFFE_PP0P_
    bbox = (97.9180, 173.4840) - (98.6270, 173.5020) on Layer M2
violation type: Short
    srcs: net:u_core.n_1042 net:row_sum\[3\]
    bbox = (10.0000, 20.0000) - (10.0180, 20.2000) on Layer M3
violation type: EOL
    srcs: net:u_core.n_1042
    bbox = (11.0000, 21.0000) - (11.0180, 21.2000) on Layer M3
violation type: Short
    srcs: net:old_a net:old_b
    bbox = (1.0000, 2.0000) - (1.0180, 2.2000) on Layer M4
"""

SIGNALS = {"status_word[12]", "status_word[14]", "u_core.n_1042", "row_sum[3]", "old_a", "old_b"}
FLOP = "u_ring_node.failed_flag$_SDFFE_PP0P_"


class ReadViolations(unittest.TestCase):
    def test_nets_and_cells(self):
        violations = read_violations(REPORT.splitlines())
        self.assertEqual(len(violations), 4)
        nets, insts = violations[0]
        self.assertIn("status_word[12]", nets)
        self.assertIn(r"status_word\[12\]", nets)
        self.assertEqual(insts, {FLOP})
        self.assertEqual(violations[2], ({"u_core.n_1042"}, set()))

    def test_unescape(self):
        self.assertEqual(unescape(r"a\[3\]\.b"), "a[3].b")

    def test_srcs_without_type(self):
        with self.assertRaises(ValueError):
            read_violations(["srcs: net:a net:b"])


class SortViolations(unittest.TestCase):
    def setUp(self):
        self.violations = read_violations(REPORT.splitlines())

    def test_held_net_over_new_cell(self):
        # No rerouted net is named: the changed cell alone makes it the ECO's.
        made, between, nets = sort_violations(self.violations, {"u_ring_node.n_5"}, {FLOP}, SIGNALS)
        self.assertEqual(len(made), 1)
        self.assertEqual(len(between), 1)
        self.assertEqual(nets, {"status_word[12]"})

    def test_escaped_rerouted_name(self):
        # The held net row_sum[3] is released when the rerouted one shorts it,
        # and the rerouted net is found under its escaped spelling too.
        made, between, nets = sort_violations(self.violations, {"row_sum[3]"}, set(), SIGNALS)
        self.assertEqual(len(made), 1)
        self.assertEqual(nets, {"u_core.n_1042", "row_sum[3]"})

    def test_single_net_apart(self):
        made, between, nets = sort_violations(self.violations, {"u_core.n_1042"}, set(), SIGNALS)
        self.assertEqual(len(made), 2)
        self.assertEqual(len(between), 1)
        self.assertEqual(nets, {"u_core.n_1042", "row_sum[3]"})

    def test_untouched_left(self):
        made, between, nets = sort_violations(self.violations, set(), set(), SIGNALS)
        self.assertEqual((made, between, nets), ([], [], set()))

    def test_power_net_counts_as_owner(self):
        violations = read_violations(["violation type: Short", "srcs: net:VDD net:u_core.n_1042"])
        made, between, nets = sort_violations(violations, {"u_core.n_1042"}, set(), SIGNALS)
        self.assertEqual(len(between), 1)
        self.assertEqual(nets, {"u_core.n_1042"})


CORNERS = r"""violation type: Corner Spacing
    srcs: net:new_net net:held\[3\]
    bbox = (81.5220, 140.9090) - (81.5400, 140.9120) on Layer M3
violation type: Corner Spacing
    srcs: net:old_a net:old_b
    bbox = (1.0000, 2.0000) - (1.0180, 2.0000) on Layer M2
violation type: Metal Spacing
    srcs: net:new_net net:held\[4\]
    bbox = (10.0000, 20.0000) - (10.0180, 20.2000) on Layer M3
violation type: Corner Spacing
    srcs: net:new_net net:VSS
    bbox = (5.0000, 6.0000) - (5.0180, 6.0030) on Layer M2
"""
CORNER_SIGNALS = {"new_net", "held[3]", "held[4]", "old_a", "old_b"}


class ReadDetails(unittest.TestCase):
    def test_box_and_layer(self):
        details = read_violation_details(CORNERS.splitlines())
        self.assertEqual(details[0]["type"], "Corner Spacing")
        self.assertEqual(details[0]["layer"], "M3")
        self.assertEqual(details[0]["bbox"], [81.522, 140.909, 81.54, 140.912])
        self.assertIn("held[3]", details[0]["nets"])

    def test_unread_box(self):
        with self.assertRaises(ValueError):
            read_violation_details(["violation type: Short", "srcs: net:a net:b", "bbox = somewhere"])


class PlanReroutes(unittest.TestCase):
    def setUp(self):
        self.details = read_violation_details(CORNERS.splitlines())

    def test_corner_moves_the_round_net_only(self):
        nets, blocks = plan_reroutes(self.details[:1], {"new_net"}, CORNER_SIGNALS)
        self.assertEqual(nets, {"new_net"})
        self.assertEqual(blocks, [("M3", [81.522, 140.909, 81.54, 140.912])])

    def test_corner_between_older_nets_moves_both(self):
        # Neither net was routed in this round: both are routed again, nothing is blocked.
        nets, blocks = plan_reroutes(self.details[1:2], {"new_net"}, CORNER_SIGNALS)
        self.assertEqual(nets, {"old_a", "old_b"})
        self.assertEqual(blocks, [])

    def test_spacing_moves_both(self):
        nets, blocks = plan_reroutes(self.details[2:3], {"new_net"}, CORNER_SIGNALS)
        self.assertEqual(nets, {"new_net", "held[4]"})
        self.assertEqual(blocks, [])

    def test_corner_against_supply(self):
        nets, blocks = plan_reroutes(self.details[3:4], {"new_net"}, CORNER_SIGNALS)
        self.assertEqual(nets, {"new_net"})
        self.assertEqual(blocks, [("M2", [5.0, 6.0, 5.018, 6.003])])

    def test_both_routed_this_round(self):
        # Both nets were routed in this round: the one that sorts last moves, the other is held, the box is blocked.
        nets, blocks = plan_reroutes(self.details[:1], {"new_net", "held[3]"}, CORNER_SIGNALS)
        self.assertEqual(nets, {"new_net"})
        self.assertEqual(blocks, [("M3", [81.522, 140.909, 81.54, 140.912])])

    def test_pair_of_round_nets_from_the_check(self):
        # The pair that came back in three rounds of ECO 2's route, with the escaped names of the report.
        lines = [r"violation type: Corner Spacing",
                 r"	srcs: net:net8598 net:net8597",
                 r"	bbox = (123.6780, 169.1150) - (123.6960, 169.1230) on Layer M3"]
        details = read_violation_details(lines)
        nets, blocks = plan_reroutes(details, {"net8597", "net8598"}, {"net8597", "net8598"})
        self.assertEqual(nets, {"net8598"})
        self.assertEqual(blocks, [("M3", [123.678, 169.115, 123.696, 169.123])])

    def test_pair_of_round_nets_back_after_block(self):
        # The blocked corner comes back: both nets move, nothing is blocked again.
        nets, blocks = plan_reroutes(self.details[:1], {"new_net", "held[3]"}, CORNER_SIGNALS,
                                     [("M3", [81.522, 140.909, 81.54, 140.912])])
        self.assertEqual(nets, {"new_net", "held[3]"})
        self.assertEqual(blocks, [])

    def test_corner_back_after_block_moves_both(self):
        # A blocked corner that comes back: the held net moves too, and nothing is blocked again.
        nets, blocks = plan_reroutes(self.details[:1], {"new_net"}, CORNER_SIGNALS,
                                     [("M3", [81.522, 140.909, 81.54, 140.912])])
        self.assertEqual(nets, {"new_net", "held[3]"})
        self.assertEqual(blocks, [])

    def test_other_blocked_corner_keeps_rule(self):
        nets, blocks = plan_reroutes(self.details[:1], {"new_net"}, CORNER_SIGNALS,
                                     [("M2", [81.522, 140.909, 81.54, 140.912])])
        self.assertEqual(nets, {"new_net"})
        self.assertEqual(len(blocks), 1)


class OnBlocks(unittest.TestCase):
    REPORT = r"""violation type: Short
    srcs: obstruction:  net:_13547_
    bbox = (122.6790, 62.7840) - (122.6840, 62.7850) on Layer M2
violation type: Short
    srcs: obstruction:  net:_13547_
    bbox = (50.0000, 50.0000) - (50.0100, 50.0100) on Layer M2
violation type: Short
    srcs: net:_13547_ net:_13548_
    bbox = (122.6790, 62.7840) - (122.6840, 62.7850) on Layer M2
"""

    def test_only_blockages_on_blocked_corners(self):
        details = read_violation_details(self.REPORT.splitlines())
        self.assertTrue(details[0]["obstruction"])
        self.assertFalse(details[2]["obstruction"])
        blocks = [("M2", [122.68, 62.78, 122.683, 62.784]), ("M3", [50.0, 50.0, 50.01, 50.01])]
        # The first lies on a blocked corner; the second is a blockage of the design's own on another layer's
        # corner, and the third names two nets: both stay violations.
        self.assertEqual(on_blocks(details, blocks, 0.002), [details[0]])

    def test_spacing_beside_a_blocked_corner(self):
        # Run 031's ECO 2: an end-of-line marker 35 nm below a blocked box counts with the spacing reach only.
        details = read_violation_details([
            "violation type: Lef58EolKeepOut", "srcs: obstruction:  net:net8597",
            "bbox = (110.4710, 164.2490) - (110.4750, 164.2500) on Layer M2"])
        blocks = [["M2", [110.476, 164.286, 110.479, 164.304]]]
        self.assertEqual(on_blocks(details, blocks, 0.002), [])
        self.assertEqual(on_blocks(details, blocks, 0.05), details)


if __name__ == "__main__":
    unittest.main(verbosity=2)
