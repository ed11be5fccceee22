import filecmp
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases")


class CommittedVectors(unittest.TestCase):
    def test_vectors_match_the_model(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--output", folder],
                           check=True, stdout=subprocess.DEVNULL)
            stale = []
            for base, _, files in os.walk(folder):
                for name in files:
                    fresh = os.path.join(base, name)
                    committed = os.path.join(CASES, os.path.relpath(fresh, folder))
                    if not os.path.exists(committed) or not filecmp.cmp(fresh, committed, shallow=False):
                        stale.append(os.path.relpath(fresh, folder))
            self.assertEqual(stale, [], "run make cases")


if __name__ == "__main__":
    unittest.main()
