"""signoff/tge_1g1.json: the design of the 1.1 GHz grade is design.json with core_clk at 0.909 ns."""
import copy
import json
import os
import unittest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
GRADE_PERIOD_NS = 0.909
GRADE_SDC = "flow/constraints/tge_1g1_func.sdc"


def differences(base, grade):
    """What the grade's design file changes beyond core_clk's period and the flow's SDC."""
    found = []
    clock = grade["clocks"][0]
    if clock["port"] != "core_clk" or clock["period_ns"] != GRADE_PERIOD_NS or clock["target_ns"] != GRADE_PERIOD_NS:
        found.append(f"core_clk in the grade is {clock}")
    if grade["flow"]["sdc"] != [GRADE_SDC]:
        found.append(f"the grade's flow SDC is {grade['flow']['sdc']}")
    expected = copy.deepcopy(base)
    expected["clocks"][0]["period_ns"] = GRADE_PERIOD_NS
    expected["clocks"][0]["target_ns"] = GRADE_PERIOD_NS
    expected["flow"]["sdc"] = [GRADE_SDC]
    for key in sorted(set(expected) | set(grade)):
        if expected.get(key) != grade.get(key):
            found.append(f"key {key} differs from design.json")
    return found


class GradeDesign(unittest.TestCase):

    def setUp(self):
        self.base = json.load(open(os.path.join(ROOT, "design.json")))
        self.grade = json.load(open(os.path.join(ROOT, "signoff", "tge_1g1.json")))

    def test_same_design(self):
        self.assertEqual(differences(self.base, self.grade), [])

    def test_bad_input_fails(self):
        missing_file = copy.deepcopy(self.grade)
        missing_file["files"] = missing_file["files"][1:]
        self.assertEqual(differences(self.base, missing_file), ["key files differs from design.json"])
        slow = copy.deepcopy(self.grade)
        slow["clocks"][0]["period_ns"] = 1.0
        self.assertTrue(differences(self.base, slow))


if __name__ == "__main__":
    unittest.main()
