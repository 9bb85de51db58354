"""Proofs of the schedule generator on the committed tables, and on tables broken on purpose."""

import pathlib
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import schedule  # noqa: E402

LATENCIES = schedule.package_constants(ROOT / "rtl" / "fvs_pkg.sv")


def build(lanes):
    offsets, base, assign = schedule.load_table(lanes)
    schedule.set_lanes(lanes, offsets)
    return schedule.build_fixed(LATENCIES, base, assign)


class CommittedTables(unittest.TestCase):
    def test_every_lane_count_proves(self):
        for lanes in (1, 2, 3):
            with self.subTest(lanes=lanes):
                facts = schedule.prove(build(lanes))
                self.assertTrue(any("ROM run" in fact for fact in facts))

    def test_three_lane_offsets_come_from_the_table(self):
        build(3)
        self.assertEqual(schedule.LANE_OFFSET, (0, 12, 22))
        self.assertEqual(schedule.lane_gap(), 10)


class BrokenTables(unittest.TestCase):
    def test_slope_row_read_too_early_for_three_lanes(self):
        # word 3 of the slope row is then held past the step at which the next lane writes it
        result = build(3)
        placed = result.slope_read
        errors = []
        for read in range(result.sched.slope_base + 3, placed):
            result.slope_read = read
            with self.assertRaises(schedule.ScheduleError) as caught:
                schedule.prove(result)
            errors.append(str(caught.exception))
        self.assertTrue(any("slope-unit register area" in error for error in errors), errors)

    def test_row_written_a_frame_after_its_first_fill(self):
        # the next iteration fills the word in the cycle of the write
        result = build(2)
        result.prim_fill = dict(result.prim_fill, u=result.prim_write - schedule.FRAME)
        with self.assertRaisesRegex(schedule.ScheduleError, "filled at"):
            schedule.prove(result)

    def test_shorter_frame(self):
        offsets, base, assign = schedule.load_table(2)
        schedule.set_lanes(2, offsets)
        saved = schedule.FRAME
        try:
            schedule.FRAME = 30
            schedule.set_lanes(2, offsets)
            with self.assertRaises(schedule.ScheduleError):
                schedule.prove(schedule.build_fixed(LATENCIES, base, assign), frame=30)
        finally:
            schedule.FRAME = saved
            schedule.set_lanes(2, offsets)


if __name__ == "__main__":
    unittest.main()
