import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as g
import sbc_model as m


def idle_start(slots):
    """Ports 0 and 1 send two slots ahead of the others, and the sequencer is armed in between."""
    period = 68
    first = 96 * 10
    late = 2 * period + 20
    case = g.Case("unit", 4, 1)
    traffic = case.start(first, 0, period, [6 * period] * 2 + [late] * 6, armed=False, start_lead=late)
    case.at(first, -3 * period - 22)
    case.arm()
    traffic.count = slots
    case.offset_changes = [(0, [0] * m.TILES)]
    case.end_time = traffic.release_estimate(first + slots)
    fates, releases = case.emulate(g.NOMINAL)
    return case, fates, releases


class Emulation(unittest.TestCase):
    def test_headers_taken_while_idle(self):
        case, fates, releases = idle_start(4)
        arm = next(time for time, kind, item in fates if kind == "arm")
        first = case.traffic.first
        before = [(kind, item.slot) for time, kind, item in fates
                  if time < arm and isinstance(item, g.Packet) and item.port < 2]
        self.assertIn(("commit", first), before)
        self.assertIn(("commit", first + 1), before)
        self.assertFalse([kind for kind, slot in before if kind not in ("claim", "commit")])
        self.assertEqual(releases[0], (case.traffic.release_estimate(first), first))


if __name__ == "__main__":
    unittest.main()
