import os
import sys
import unittest

from tests.checks.fixtures import ROOT, check_line, run, scratch

PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
SCRIPT = str(ROOT / "checks" / "tm2_spacing.py")


def write_gds(path, boxes_um):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("fec_top")
    layer = layout.layer(134, 0)
    for left, bottom, right, top in boxes_um:
        cell.shapes(layer).insert(kdb.DBox(left, bottom, right, top))
    layout.write(str(path))


class TopMetal2SpacingTest(unittest.TestCase):

    def check(self, name, boxes_um):
        folder = scratch(f"tm2_{name}")
        gds = folder / "strap.gds"
        write_gds(gds, boxes_um)
        return run([PYTHON, SCRIPT, str(gds)])

    def test_wide_straps_too_close_fail(self):
        code, output = self.check("close", [(0, 0, 60, 10), (0, 14, 60, 24)])
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL violations=1", check_line(output, "tm2_spacing"), output)

    def test_wide_beside_narrow_fails(self):
        code, output = self.check("mixed", [(0, 0, 80, 10), (0, 12, 80, 14)])
        self.assertNotEqual(code, 0, output)

    def test_wide_straps_apart_pass(self):
        code, output = self.check("apart", [(0, 0, 60, 10), (0, 15, 60, 25)])
        self.assertEqual(code, 0, output)
        self.assertIn("PASS violations=0", check_line(output, "tm2_spacing"), output)

    def test_short_run_passes(self):
        code, output = self.check("short", [(0, 0, 60, 10), (20, 12, 70, 22)])
        self.assertEqual(code, 0, output)

    def test_narrow_lines_pass(self):
        code, output = self.check("narrow", [(0, 0, 100, 5), (0, 7, 100, 12)])
        self.assertEqual(code, 0, output)

    def test_unreadable_file_fails(self):
        folder = scratch("tm2_unreadable")
        (folder / "broken.gds").write_bytes(b"not a gds")
        code, output = run([PYTHON, SCRIPT, str(folder / "broken.gds")])
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL", check_line(output, "tm2_spacing"), output)


if __name__ == "__main__":
    unittest.main()
