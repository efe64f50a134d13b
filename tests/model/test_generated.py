import contextlib
import io
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import generate

CASES = ROOT / "tests" / "cases"
FILES = ("params.hex", "seeds.hex", "signatures.hex", "stimulus.hex", "expect.hex")


def words(path):
    lines = path.read_text().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


class GeneratedTest(unittest.TestCase):
    def test_regenerates_exactly(self):
        with tempfile.TemporaryDirectory() as scratch:
            with contextlib.redirect_stdout(io.StringIO()):
                generate.main(["--out", scratch])
            fresh = sorted(path.relative_to(scratch) for path in Path(scratch).rglob("*") if path.is_file())
            stored = sorted(path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
            self.assertEqual(fresh, stored)
            for name in fresh:
                self.assertEqual((Path(scratch) / name).read_bytes(), (CASES / name).read_bytes(), name)

    def test_formats(self):
        for case in ("basic", "faults", "workload"):
            heads = {}
            values = {}
            for name in FILES:
                heads[name], values[name] = words(CASES / case / name)
                self.assertEqual(heads[name], generate.HEADER.rstrip("\n"))

            params = values["params.hex"]
            lanes, length, patterns = params[0:3]
            fault_count = params[8 + lanes]
            self.assertEqual(len(params), 9 + lanes + 4 * fault_count)
            self.assertEqual(len(values["seeds.hex"]), patterns)
            self.assertEqual(len(values["signatures.hex"]), patterns)
            self.assertEqual(len(values["stimulus.hex"]), (patterns + 1) * length)

            expect = values["expect.hex"]
            self.assertEqual(len(expect), 1 + expect[0] + lanes + 1)
            self.assertEqual(expect[1:1 + expect[0]], sorted(expect[1:1 + expect[0]]))

    def test_faults_case(self):
        params = words(CASES / "faults" / "params.hex")[1]
        expect = words(CASES / "faults" / "expect.hex")[1]
        lanes, threshold = params[0], params[3]
        reports = expect[1:1 + expect[0]]
        counts = expect[1 + expect[0]:1 + expect[0] + lanes]

        lane_reports = [word for word in reports if word >> 16 == 0]
        self.assertEqual(len(lane_reports), 1)
        self.assertTrue(any(word >> 16 == 1 for word in reports))
        self.assertEqual(expect[-1], 0x0C02)

        # the other faulty lane ends exactly on the threshold, which must not report
        lane = params[8:8 + lanes].index(lane_reports[0] >> 8 & 0xFF)
        self.assertGreater(counts[lane], threshold)
        self.assertEqual([count for index, count in enumerate(counts) if index != lane and count], [threshold])


if __name__ == "__main__":
    unittest.main()
