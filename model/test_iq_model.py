import unittest

from iq_model import (ALU, DIV, ENTRIES, LOAD, MUL, PORT_LOAD, PORT_SLOTS, PORT_STORE, STORE, IqTop,
                      REPLAY_LATENCY, RESET_LATENCY, RenameFault, Uop)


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

    def discards(self, tag):
        return [self.top.execution.discarded[(cycle, s)] for cycle, s, _ in self.issued(tag)]


def alu(dst, src0=0, ready=True, cls=ALU):
    return Uop(cls, dst, src0=src0, src0_ready=ready, src1_used=False)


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
        self.assertEqual([c for c, _, _ in bench.issued(10)], [d + 6])

    def test_consumer_in_the_write_cycle(self):
        # Sent a cycle after its producer, the consumer meets the producer's pick in its write cycle.
        bench = Bench()
        d = bench.start
        bench.run(20, dispatch={d: [Uop(MUL, 10)], d + 1: [Uop(MUL, 11, src0=10, src0_ready=False)]})
        producer, consumer = bench.issued(10)[0], bench.issued(11)[0]
        self.assertEqual(producer[0], d + 6)
        self.assertEqual(consumer[0] - producer[0], RESET_LATENCY[MUL])

    def test_pick_before_the_write_cycle(self):
        # Sent two cycles after its producer, the consumer sits in the slice's dispatch register at the
        # producer's pick and is woken by its completion instead.
        bench = Bench()
        d = bench.start
        bench.run(24, dispatch={d: [Uop(MUL, 10)], d + 2: [Uop(MUL, 11, src0=10, src0_ready=False)]})
        producer, consumer = bench.issued(10)[0], bench.issued(11)[0]
        self.assertEqual(producer[0], d + 6)
        self.assertEqual(bench.done(10), [(d + 9, 7)])
        self.assertEqual(consumer[0], d + 13)
        self.assertEqual(len(bench.done(11)), 1)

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
            completion = d + 7
            send = completion + offset
            bench.run(24, dispatch={d: [alu(10)], send: [alu(11, src0=10, ready=offset >= 1)]})
            self.assertEqual(bench.done(10)[0][0], completion)
            self.assertEqual(len(bench.done(11)), 1, f"consumer sent at offset {offset}")

    def test_miss_fill_replay(self):
        bench = Bench()
        d = bench.start
        load = Uop(LOAD, 20)
        user = alu(21, src0=20, ready=False)
        pick_issue = d + 6
        report = pick_issue + 4
        fill = report + 5
        bench.run(40, dispatch={d: [load, user]},
                  reports={report: {0: (False, 2)}, fill + 5 + 4: {0: (True, 0)}},
                  fills={fill: 2})
        load_issues = bench.issued(20)
        user_issues = bench.issued(21)
        self.assertEqual(load_issues[0][0], pick_issue)
        slot_bit = 1 << load_issues[0][2]["slot"]
        self.assertEqual(user_issues[0][0], pick_issue + 4)
        self.assertTrue(user_issues[0][2]["vec"] & slot_bit)

        # fill on ld_ in F re-arms at the end of F+2, the load is picked in F+3 and issued in F+5
        self.assertEqual(len(load_issues), 2)
        self.assertEqual(load_issues[1][0], fill + 5)
        self.assertEqual(len(user_issues), 2)
        self.assertEqual(user_issues[1][0] - load_issues[1][0], REPLAY_LATENCY)
        self.assertEqual(user_issues[1][2]["vec"], 0)

        self.assertEqual(len(bench.done(20)), 1)
        self.assertEqual(len(bench.done(21)), 1)
        verdict_edge = load_issues[1][0] + 6
        self.assertGreater(bench.done(20)[0][0], verdict_edge)

    def test_fill_in_report_cycle(self):
        # A fill in the report's cycle is folded into the verdict, later ones pass two registers.
        for delay in range(4):
            bench = Bench()
            d = bench.start
            report = d + 10
            bench.run(40, dispatch={d: [Uop(LOAD, 20), alu(21, src0=20, ready=False)]},
                      reports={report: {0: (False, 5)}}, fills={report + delay: 5})
            self.assertEqual([c for c, _, _ in bench.issued(20)], [report - 4, report + delay + 5],
                             f"fill {delay} cycles after the report")
            self.assertEqual(len(bench.done(20)), 1)
            self.assertEqual(len(bench.done(21)), 1)


class NoDestination(unittest.TestCase):

    def test_store_with_a_producer_tag_wakes_nothing(self):
        # The store is picked and completes long before the producer of tag 10 is picked.
        bench = Bench()
        d = bench.start
        lanes = [Uop(DIV, 5), alu(10, src0=5, ready=False), alu(11, src0=10, ready=False),
                 Uop(STORE, 10, dst_valid=False, payload=77)]
        bench.run(40, dispatch={d: lanes})

        store = [(cycle, r) for cycle, s, r in bench.issues if r["payload"] == 77]
        self.assertEqual(len(store), 1)
        self.assertFalse(store[0][1]["dst_valid"])
        producer = bench.issued(10)
        consumer = bench.issued(11)
        self.assertEqual(len(producer), 2, "store and producer both carry dst 10")
        self.assertLess(store[0][0], producer[1][0])
        self.assertEqual(len(consumer), 1)
        self.assertEqual(consumer[0][0] - producer[1][0], 1)

        self.assertEqual(bench.done(10), [(producer[1][0] + 1, producer[1][1])])
        self.assertEqual(len(bench.done(11)), 1)
        store_credits = [cycle for cycle, counts in bench.credits if counts[PORT_STORE]]
        self.assertEqual(store_credits, [store[0][0] + RESET_LATENCY[STORE]])


class RenameReadiness(unittest.TestCase):
    # Producer 10 sent in d is on disp_done_ in R = d+7.

    def run_consumer(self, offset, ready, src=10):
        bench = Bench()
        d = bench.start
        bench.run(30, dispatch={d: [alu(10)], d + 7 + offset: [alu(11, src0=src, ready=ready)]})
        return bench

    def test_ready_from_the_next_cycle(self):
        for offset in (1, 2, 5):
            bench = self.run_consumer(offset, True)
            self.assertEqual(bench.done(10)[0][0], bench.start + 7)
            self.assertEqual(len(bench.done(11)), 1, f"consumer sent ready at R+{offset}")

    def test_not_ready_after_completion(self):
        for offset in (1, 2, 5):
            with self.assertRaisesRegex(RenameFault, "not ready after"):
                self.run_consumer(offset, False)

    def test_ready_too_early(self):
        for offset in (-3, 0):
            with self.assertRaisesRegex(RenameFault, "ready before"):
                self.run_consumer(offset, True)

    def test_source_without_producer(self):
        with self.assertRaisesRegex(RenameFault, "no producer"):
            self.run_consumer(0, False, src=12)

    def test_tag_reused_in_flight(self):
        bench = Bench()
        d = bench.start
        with self.assertRaisesRegex(RenameFault, "new producer"):
            bench.run(20, dispatch={d: [alu(10)], d + 7: [alu(10)]})
        bench = Bench()
        bench.run(20, dispatch={d: [alu(10)], d + 8: [alu(10)], d + 9: [alu(11, src0=10, ready=False)]})
        self.assertEqual(len(bench.done(10)), 2)
        self.assertEqual(len(bench.done(11)), 1)


class LoadSlots(unittest.TestCase):

    def test_hit_reaches_the_record_at_its_edge(self):
        # Load latency 7 puts the two consumers' picks at P+7 and P+8, the edge of the load's hit.
        bench = Bench()
        bench.top.set_latency(LOAD, 7)
        d = bench.start
        bench.run(30, dispatch={d: [Uop(LOAD, 20), alu(21, src0=20, ready=False), alu(22, src0=20, ready=False)]})
        load = bench.issued(20)[0]
        bit = 1 << load[2]["slot"]
        early, late = bench.issued(21)[0], bench.issued(22)[0]
        self.assertEqual([early[0], late[0]], [load[0] + 7, load[0] + 8])
        self.assertTrue(early[2]["vec"] & bit)
        self.assertFalse(late[2]["vec"] & bit)
        self.assertEqual(bench.discards(21) + bench.discards(22), [False, False])

    def test_pick_at_the_miss_wakes_nobody(self):
        # Load latency 8 puts the pick of 21 at the edge of load 20's miss. That pick carries the slot,
        # so it neither wakes 22 nor poisons it, and only 21 is left with a poisoned source.
        bench = Bench()
        bench.top.set_latency(LOAD, 8)
        d = bench.start
        lanes = [Uop(LOAD, 20), alu(21, src0=20, ready=False), alu(22, src0=21, ready=False)]
        report = d + 10
        bench.run(13, dispatch={d: lanes}, reports={report: {0: (False, 1)}})
        self.assertEqual(bench.top.occupancy(0), (2, 1))

        bench.run(40, fills={report + 3: 1})
        self.assertEqual(bench.issued(21)[0][:2], (d + 14, 0))
        self.assertEqual(len(bench.issued(21)), 2)
        self.assertEqual(len(bench.issued(22)), 1)
        for tag in (20, 21, 22):
            self.assertEqual(len(bench.done(tag)), 1)

    def test_stale_slot_bit_after_hit(self):
        # Ten loads in slice 4 fill its nine slots, so the tenth takes the first one's slot 0 again.
        # The divide picks up slot 0 before the first load's hit is applied and is still executing
        # when the tenth load misses.
        bench = Bench()
        bench.top.set_latency(LOAD, 6)
        d = bench.start
        first = [Uop(LOAD, 20 + i) for i in range(5)] + [Uop(DIV, 40, src0=20, src0_ready=False)]
        balance = [Uop(LOAD, 60 + i) for i in range(5)]     # slice 5, so the next group ties to slice 4
        rest = [Uop(LOAD, 25 + i) for i in range(4)] + [Uop(LOAD, 30)]
        report = d + 19
        bench.run(60, dispatch={d: first, d + 1: balance, d + 2: rest},
                  reports={report: {0: (False, 3)}}, fills={report + 4: 3})

        load = bench.issued(20)
        reuse = bench.issued(30)
        divide = bench.issued(40)
        self.assertEqual([(c, s, r["slot"]) for c, s, r in load], [(d + 6, 4, 0)])
        self.assertEqual([(c, s, r["slot"]) for c, s, r in reuse[:1]], [(d + 15, 4, 0)])
        self.assertEqual(report, reuse[0][0] + 4)
        self.assertEqual(len(reuse), 2)
        self.assertEqual(divide[0][0], load[0][0] + 6)
        self.assertEqual(divide[0][2]["vec"], 1)

        self.assertEqual(len(divide), 1)
        self.assertEqual(bench.discards(40), [False])
        self.assertEqual(bench.done(40), [(divide[0][0] + RESET_LATENCY[DIV], 7)])
        self.assertGreater(bench.done(40)[0][0] - 2, report + 2, "divide left its entry before the miss")
        self.assertEqual(len(bench.done(30)), 1)

    def test_ten_loads_cancelled_back_to_back(self):
        # Loads 100 and 105 in slice 4 miss. Each cancels the five loads of slice 5 that it woke,
        # and those ten are picked back to back, so the tenth needs the first one's slot again.
        for report_kind in ("hit", "miss", None):
            with self.subTest(consumer_report=report_kind):
                self.check_ten_cancelled(report_kind)

    def check_ten_cancelled(self, report_kind):
        bench = Bench()
        d = bench.start
        producers = [Uop(LOAD, 100 + i) for i in range(6)]
        consumers = [Uop(LOAD, 200 + i, src0=100 if i < 5 else 105, src0_ready=False) for i in range(10)]
        dispatch = {d: producers, d + 1: consumers[:5], d + 2: consumers[5:]}
        reports = {d + 10: {0: (False, 0)}, d + 15: {0: (False, 1)}}
        fills = {d + 10: 0, d + 24: 1}

        # A miss of a cancelled load holds no identifier, and its fill in the same cycle frees the name.
        for i in range(10):
            report = d + 14 + i
            if report_kind is not None:
                reports.setdefault(report, {})[1] = (report_kind == "hit", 7)
            if report_kind == "miss":
                fills[report] = 7
        bench.run(60, dispatch=dispatch, reports=reports, fills=fills)

        self.assertEqual([c for c, _, _ in bench.issued(100)[:1] + bench.issued(105)[:1]], [d + 6, d + 11])
        for i in range(10):
            producer = bench.issued(100 if i < 5 else 105)
            consumer = bench.issued(200 + i)
            self.assertEqual(consumer[0][:2], (d + 10 + i, 5), f"consumer {i} first issue")
            self.assertEqual(len(consumer), 2, f"consumer {i}")
            self.assertEqual(consumer[1][0] - producer[1][0], REPLAY_LATENCY + i % 5)
            self.assertEqual(bench.discards(200 + i), [True, False])
            self.assertEqual(len(bench.done(200 + i)), 1)

        port = [(cycle, r["slot"]) for cycle, s, r in bench.issues if s == 5]
        first = bench.issued(200)[0]
        tenth = bench.issued(209)[0]
        self.assertEqual((tenth[0] - first[0], tenth[2]["slot"]), (PORT_SLOTS, first[2]["slot"]))
        for index, (cycle, slot) in enumerate(port):
            later = [c for c, s in port[index + 1:] if s == slot]
            if later:
                self.assertGreaterEqual(later[0] - cycle, PORT_SLOTS, f"slot {slot} reused early")

class Steering(unittest.TestCase):

    def test_free_from_the_cycle_after_the_credit(self):
        # Load 20 keeps slice 4 one entry behind slice 5 until the cycle after its credit.
        probe = Bench()
        d = probe.start
        probe.run(30, dispatch={d: [Uop(LOAD, 20)]})
        credit = [cycle for cycle, counts in probe.credits if counts[PORT_LOAD]]
        self.assertEqual(credit, [d + 15])
        for send, target in ((d + 14, 5), (d + 15, 4)):
            bench = Bench()
            bench.run(40, dispatch={d: [Uop(LOAD, 20)], send: [Uop(LOAD, 21)]})
            self.assertEqual(bench.issued(21)[0][1], target, f"load sent in cycle {send}")


class ShortLoadLatency(unittest.TestCase):
    # At a load latency of 1, loads 21 and 22 follow load 20 in its slice one cycle apart, so they
    # reach iss_ before load 20's report and are judged when the reports come.

    def start_chain(self):
        bench = Bench()
        bench.top.set_latency(LOAD, 1)
        d = bench.start
        lanes = [Uop(LOAD, 20), Uop(LOAD, 21, src0=20, src0_ready=False), Uop(LOAD, 22, src0=21, src0_ready=False)]
        bench.run(9, dispatch={d: lanes})
        issue = d + 6
        self.assertEqual([bench.issued(tag)[0][:2] for tag in (20, 21, 22)], [(issue, 4), (issue + 1, 4), (issue + 2, 4)])
        return bench, issue

    def test_judged_at_the_reports(self):
        bench, issue = self.start_chain()
        self.assertEqual(bench.discards(21) + bench.discards(22), [None, None])

        bench.run(issue + 4 - bench.top.cycle)
        self.assertEqual(bench.discards(21) + bench.discards(22), [None, None])
        bench.run(1)
        self.assertEqual(bench.discards(21) + bench.discards(22), [False, None])
        bench.run(1)
        self.assertEqual(bench.discards(22), [False])

        bench.run(20)
        for tag in (20, 21, 22):
            self.assertEqual(len(bench.issued(tag)), 1)
            self.assertEqual(len(bench.done(tag)), 1)

    def test_discarded_at_a_miss_report(self):
        bench, issue = self.start_chain()
        report = issue + 4
        bench.run(report - bench.top.cycle)
        bench.run(1, reports={report: {0: (False, 3)}})
        self.assertEqual(bench.discards(21) + bench.discards(22), [True, True])

        bench.run(40, fills={report + 2: 3})
        load = bench.issued(20)
        self.assertEqual(len(load), 2)
        self.assertEqual(load[1][0], report + 2 + 5)
        for tag, gap in ((21, REPLAY_LATENCY), (22, REPLAY_LATENCY + 1)):
            self.assertEqual(len(bench.issued(tag)), 2)
            self.assertEqual(bench.issued(tag)[1][0] - load[1][0], gap)
            self.assertEqual(bench.discards(tag), [True, False])
        for tag in (20, 21, 22):
            self.assertEqual(len(bench.done(tag)), 1)


if __name__ == "__main__":
    unittest.main()
