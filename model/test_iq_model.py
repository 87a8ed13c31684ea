import unittest

from iq_model import (ALU, DIV, ENTRIES, LOAD, MUL, IqTop, REPLAY_LATENCY, RESET_LATENCY, Uop)


class Bench:
    """Drives the model cycle by cycle and logs what it sees at the ports."""

    def __init__(self):
        self.top = IqTop()
        self.issues = []      # (cycle, slice, record)
        self.dones = []       # (cycle, slice, tag)
        self.credits = []     # (cycle, counts)
        self.first = self.top.step()
        self.start = self.top.cycle

    def run(self, cycles, dispatch=None, reports=None, fills=None):
        dispatch = dispatch or {}
        reports = reports or {}
        fills = fills or {}
        for _ in range(cycles):
            now = self.top.cycle
            valid, hit, ident = [False, False], [True, True], [0, 0]
            for port, (is_hit, miss_id) in reports.get(now, {}).items():
                valid[port], hit[port], ident[port] = True, is_hit, miss_id
            out = self.top.step(dispatch.get(now, ()), valid, hit, ident, fills.get(now))
            for s, record in enumerate(out.iss):
                if record is not None:
                    self.issues.append((now, s, record))
            for s, tag in enumerate(out.done):
                if tag is not None:
                    self.dones.append((now, s, tag))
            if any(out.credit):
                self.credits.append((now, out.credit))

    def issued(self, tag):
        return [(cycle, s, r) for cycle, s, r in self.issues if r["dst"] == tag]

    def done(self, tag):
        return [(cycle, s) for cycle, s, t in self.dones if t == tag]


def alu(dst, src0=0, ready=True, cls=ALU):
    return Uop(cls, dst, src0=src0, src0_ready=ready)


class InterfaceExamples(unittest.TestCase):

    def test_initial_credits(self):
        bench = Bench()
        self.assertEqual(bench.first.credit, [4 * ENTRIES, 2 * ENTRIES, ENTRIES, ENTRIES])
        bench.run(3)
        self.assertEqual(bench.credits, [])

    def test_dispatch_to_issue(self):
        bench = Bench()
        d = bench.start
        bench.run(10, dispatch={d: [alu(10)]})
        self.assertEqual([c for c, _, _ in bench.issued(10)], [d + 5])

    def test_local_gap(self):
        bench = Bench()
        d = bench.start
        bench.run(12, dispatch={d: [alu(10), alu(11, src0=10, ready=False)]})
        producer = bench.issued(10)
        consumer = bench.issued(11)
        self.assertEqual(producer[0][1], consumer[0][1])
        self.assertEqual(consumer[0][0] - producer[0][0], 1)

    def test_remote_gap(self):
        bench = Bench()
        d = bench.start
        bench.run(14, dispatch={d: [alu(10)], d + 1: [alu(11, src0=10, ready=False)]})
        producer = bench.issued(10)
        consumer = bench.issued(11)
        self.assertNotEqual(producer[0][1], consumer[0][1])
        self.assertEqual(consumer[0][0] - producer[0][0], 4)

    def test_remote_gap_long_latency(self):
        bench = Bench()
        d = bench.start
        bench.run(30, dispatch={d: [Uop(DIV, 10)], d + 1: [alu(11, src0=10, ready=False)]})
        producer = bench.issued(10)
        consumer = bench.issued(11)
        self.assertEqual(consumer[0][0] - producer[0][0], RESET_LATENCY[DIV])

    def test_completion_timing(self):
        bench = Bench()
        d = bench.start
        bench.run(16, dispatch={d: [alu(10), Uop(MUL, 12)]})
        for tag, latency in ((10, 1), (12, 3)):
            issue = bench.issued(tag)[0][0]
            self.assertEqual(bench.done(tag), [(issue + latency, bench.issued(tag)[0][1])])

    def test_credit_with_completion(self):
        bench = Bench()
        d = bench.start
        bench.run(16, dispatch={d: [alu(10), Uop(MUL, 12)]})
        done_cycles = {cycle for cycle, _, _ in bench.dones}
        credit_cycles = {cycle: counts for cycle, counts in bench.credits}
        self.assertEqual(set(credit_cycles), done_cycles)
        self.assertEqual(sum(c[0] for c in credit_cycles.values()), 1)
        self.assertEqual(sum(c[3] for c in credit_cycles.values()), 1)

    def test_consumer_around_completion(self):
        # Consumers sent from three cycles before to one cycle after the completion is on disp_done_.
        for offset in range(-3, 2):
            bench = Bench()
            d = bench.start
            completion = d + 6
            send = completion + offset
            bench.run(24, dispatch={d: [alu(10)], send: [alu(11, src0=10, ready=offset >= 1)]})
            self.assertEqual(bench.done(10)[0][0], completion)
            self.assertEqual(len(bench.done(11)), 1, f"consumer sent at offset {offset}")

    def test_miss_fill_replay(self):
        bench = Bench()
        d = bench.start
        load = Uop(LOAD, 20)
        user = alu(21, src0=20, ready=False)
        pick_issue = d + 5
        report = pick_issue + 4
        fill = report + 5
        bench.run(40, dispatch={d: [load, user]},
                  reports={report: {0: (False, 2)}, pick_issue + 13 + 4: {0: (True, 0)}},
                  fills={fill: 2})
        load_issues = bench.issued(20)
        user_issues = bench.issued(21)
        self.assertEqual(load_issues[0][0], pick_issue)
        slot_bit = 1 << load_issues[0][2]["slot"]
        self.assertEqual(user_issues[0][0], pick_issue + 4)
        self.assertTrue(user_issues[0][2]["vec"] & slot_bit)

        # fill on ld_ in F re-arms at the end of F+1, the load is picked in F+2 and issued in F+4
        self.assertEqual(len(load_issues), 2)
        self.assertEqual(load_issues[1][0], fill + 4)
        self.assertEqual(len(user_issues), 2)
        self.assertEqual(user_issues[1][0] - load_issues[1][0], REPLAY_LATENCY)
        self.assertEqual(user_issues[1][2]["vec"], 0)

        self.assertEqual(len(bench.done(20)), 1)
        self.assertEqual(len(bench.done(21)), 1)
        verdict_edge = load_issues[1][0] + 6
        self.assertGreater(bench.done(20)[0][0], verdict_edge)

    def test_fill_in_report_cycle(self):
        for delay in range(3):
            bench = Bench()
            d = bench.start
            report = d + 9
            bench.run(40, dispatch={d: [Uop(LOAD, 20), alu(21, src0=20, ready=False)]},
                      reports={report: {0: (False, 5)}}, fills={report + delay: 5})
            self.assertEqual(len(bench.issued(20)), 2, f"fill {delay} cycles after the report")
            self.assertEqual(len(bench.done(20)), 1)
            self.assertEqual(len(bench.done(21)), 1)


if __name__ == "__main__":
    unittest.main()
