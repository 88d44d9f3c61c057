import json
import sys
import unittest

from tests.checks.fixtures import ROOT, check_line, run, scratch

SCRIPT = str(ROOT / "checks" / "ir_sum.py")


def report(vdd_mv, vss_mv, supply_mv=1200.0, status="pass"):
    worst = max(vdd_mv, vss_mv)
    return {
        "name": "level",
        "verdict": "PASS",
        "figures": {"ir_drop_mv": worst, "ir_drop_pct": 100.0 * worst / supply_mv},
        "checks": {
            "ir": {
                "status": status,
                "items": [
                    {"name": "VDD", "status": "pass", "text": f"VDD drops {vdd_mv} mV"},
                    {"name": "VSS", "status": "pass", "text": f"VSS rises {vss_mv} mV"},
                ],
                "figures": {"ir_drop_mv": {"value": worst, "recorded": False, "scale": None},
                            "ir_drop_pct": {"value": 100.0 * worst / supply_mv, "recorded": False, "scale": None}},
                "notes": [],
            }
        },
    }


class IrSumTest(unittest.TestCase):

    def check(self, name, top, part):
        folder = scratch(f"ir_{name}")
        paths = []
        for level, content in (("fec_top", top), ("fec_part", part)):
            path = folder / f"{level}.json"
            path.write_text(json.dumps(content) if isinstance(content, dict) else content)
            paths.append(str(path))
        return run([sys.executable, SCRIPT] + paths)

    def test_within_share_passes(self):
        code, output = self.check("good", report(10.0, 8.0), report(15.0, 12.0))
        self.assertEqual(code, 0, output)
        self.assertIn("PASS ir_sum_pct=2.083 (VDD", check_line(output, "ir_sum"), output)

    def test_sum_over_limit_fails(self):
        # Each level is inside its own share, but the sum on VSS is 31 mV of 1200 mV.
        code, output = self.check("over", report(10.0, 13.0), report(15.0, 18.0))
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL ir_sum_pct=2.583 (VSS", check_line(output, "ir_sum"), output)

    def test_ir_not_run_fails(self):
        code, output = self.check("error", report(1.0, 1.0, status="error"), report(1.0, 1.0))
        self.assertNotEqual(code, 0, output)
        self.assertIn("did not run", check_line(output, "ir_sum"), output)

    def test_unreadable_item_fails(self):
        broken = report(1.0, 1.0)
        broken["checks"]["ir"]["items"][0]["text"] = "no figure here"
        code, output = self.check("unparsed", report(1.0, 1.0), broken)
        self.assertNotEqual(code, 0, output)
        self.assertIn("gives no drop", check_line(output, "ir_sum"), output)

    def test_missing_report_fails(self):
        code, output = run([sys.executable, SCRIPT, "/nonexistent/top.json", "/nonexistent/part.json"])
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL missing", check_line(output, "ir_sum"), output)


if __name__ == "__main__":
    unittest.main()
