"""flow/check_views.py and tests/scan/netlist.py: a scan flop whose clock a TIELO holds low is left off the chains."""
import contextlib
import io
import os
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
import check_views  # noqa: E402
import netlist  # noqa: E402

# one chained flop and one spare flop with its clock tied low
NETLIST = """module tge (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire data;
  wire state;
  wire spare_00_tielo;
  SDFHx1_ASAP7_75t_L flop (.CLK(core_clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(state));
  BUFx2_ASAP7_75t_L buffer (.A(state), .Y(scan_out[0]));
  TIELOx1_ASAP7_75t_L spare_00_tie0 (.L(spare_00_tielo));
  SDFHx1_ASAP7_75t_L spare_00_flop0 (.CLK(spare_00_tielo), .D(spare_00_tielo), .SE(scan_en), .SI(spare_00_tielo));
endmodule
"""
DESCRIPTION = """design tge
scan_enable scan_en
hold shift scan_en 1
hold capture scan_en 0
chain 0 scan_in[0] scan_out[0] core_clk rise 1 1
cell 0 0 flop SDFHx1_ASAP7_75t_L 0
clock_tied spare_00_flop0 SDFHx1_ASAP7_75t_L spare_00_tie0
"""
BITS = {"core_clk": "input", "scan_en": "input", "scan_in[0]": "input", "scan_out[0]": "output"}
BUFFERS = {"BUFx2_ASAP7_75t_L": ("A", "Y", False)}


class TiedClock(unittest.TestCase):

    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.temp.cleanup()

    def write(self, name, text):
        path = os.path.join(self.temp.name, name)
        with open(path, "w") as file:
            file.write(text)
        return path

    def coverage(self, netlist_text, description):
        """The scan/coverage line of check_views for a netlist and a scan description."""
        path = self.write("tge.v", netlist_text)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            check_views.check_scan(self.write("tge.scan", description), check_views.Netlist(path, BITS), BUFFERS)
        return [line for line in output.getvalue().splitlines() if " scan/coverage: " in line][0]

    def test_tied_flop_found(self):
        modules, _ = netlist.read(self.write("tge.v", NETLIST))
        self.assertEqual(netlist.tied_clock_flops(modules["tge"]), {"spare_00_flop0": "spare_00_tie0"})

    def test_tied_flop_listed_apart(self):
        line = self.coverage(NETLIST, DESCRIPTION)
        self.assertTrue(line.startswith("PASS"), line)
        self.assertIn("every one of the 1 scan flops of tge.v in one chain, and 1 with their clock tied low", line)

    def test_clocked_spare_fails(self):
        clocked = NETLIST.replace("spare_00_flop0 (.CLK(spare_00_tielo)", "spare_00_flop0 (.CLK(core_clk)")
        modules, _ = netlist.read(self.write("tge.v", clocked))
        self.assertEqual(netlist.tied_clock_flops(modules["tge"]), {})
        line = self.coverage(clocked, DESCRIPTION)
        self.assertTrue(line.startswith("FAIL"), line)
        self.assertIn("spare_00_flop0 listed as SDFHx1_ASAP7_75t_L with its clock tied low by spare_00_tie0", line)

    def test_unlisted_tied_flop_fails(self):
        line = self.coverage(NETLIST, DESCRIPTION.replace("clock_tied spare_00_flop0 SDFHx1_ASAP7_75t_L spare_00_tie0",
                                                          "unchained spare_00_flop0 SDFHx1_ASAP7_75t_L"))
        self.assertTrue(line.startswith("FAIL"), line)
        self.assertIn("not in a chain: spare_00_flop0", line)

if __name__ == "__main__":
    unittest.main()
