import argparse
import contextlib
import io
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "gen"))

import dr1_power  # noqa: E402
import dr4_stop  # noqa: E402
import loop_gain  # noqa: E402


def scenario_args(lanes):
    return argparse.Namespace(lanes=lanes, eco=False, out=None)


def quietly(function, *args, **options):
    with contextlib.redirect_stdout(io.StringIO()):
        return function(*args, **options)


# The bench runs at five lanes only, so these run the bench's scenarios on the
# model at eight, where the pass is 32 lags wide. The loop gain cases follow
# the power steps of dr1_power, and the held sweeps follow the stops of dr4_stop.
class LoopGainAtEightLanes(unittest.TestCase):
    def test_gain_of_each_case(self):
        _, figures = quietly(dr1_power.build, scenario_args(8))
        for case in loop_gain.CASES:
            result = figures[case["name"]]
            self.assertEqual(result["lag"], case["lag"])
            self.assertLessEqual(abs(result["gain"] - 0x80), 3)
            self.assertEqual(result["floor"], 16)


class PeakHoldAtEightLanes(unittest.TestCase):
    def test_every_read_after_the_first_sweep_holds_the_path(self):
        _, figures = quietly(dr4_stop.build, scenario_args(8), path_lag=32)
        self.assertGreater(figures["held"], 80)
        self.assertEqual(figures["path"], figures["held"])

    def test_lag_in_the_first_pass(self):
        _, figures = quietly(dr4_stop.build, scenario_args(8), path_lag=12)
        self.assertEqual(figures["path"], figures["held"])


if __name__ == "__main__":
    unittest.main()
