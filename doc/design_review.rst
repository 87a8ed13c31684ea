Leuser-IQ design review
=======================

The plan was reviewed against the requirements and the plan alone, by readers
who had no part in the plan. They worked concrete cases through it step by
step, recomputed its budgets, and reported only faults that they could show
with a failing case. Every fault below was fixed in the plan before design work
began, and the specification describes the fixed design. A later change to the
architecture gets the same review.

Cycle P is the pick of a load, whose verdict the slices apply at the end of
P+8. Cycle R is the cycle in which a completion is on ``disp_done_``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load with latency 4 and ready sources is picked in P and completes in
       P+4, before its verdict. It frees its entry and reports completion, so a
       miss finds no entry to hold the miss identifier. The load is never
       replayed, its dependents wait for ever, and micro-ops sent after the
       completion are marked ready on missed data.
     - serious
     - A picked load keeps its own slot bit in its entry's vector until its
       verdict, so it can complete only after a hit.
     - Top bench run ``replay`` and slice bench run ``replay`` (a load with
       ready sources misses, is filled, is replayed and completes once).
       Pipeline model: no op completes while its vector holds an unresolved
       slot.
   * - R2
     - Picks made in P+6 to P+8 are still in ``bc_out_``, the relay or
       ``bc_in_`` when the miss is applied. They wake consumers in P+9 to P+11
       with the missed slot's bit, which issue on cancelled data and later
       complete on an unrelated hit of the reused slot or wait for ever.
     - serious
     - The verdict acts at one edge on the entries, on the wakes of that cycle
       and on every register that carries a broadcast. A broadcast that meets
       a missed slot is dropped.
     - Top bench run ``replay`` and slice bench run ``inflight`` (a miss while
       a chain of dependents spans two slices, with picks in every cycle from
       P+4 to P+8). Pipeline model, with the relay stages.
   * - R3
     - ALU free counts of 3, 1, 1 and 1 with six ALU credits. Handing out six
       lanes in rank order gives the second slice two micro-ops for one free
       entry, so one is lost or overwrites a live entry.
     - serious
     - The lanes of a class fill the ranked slices up to their free counts,
       by a prefix sum, so the class's credits always fit.
     - Top bench run ``steer`` (uneven free counts and six lanes of one class
       in one cycle, with an assertion that no micro-op is written to a full
       slice).
   * - R4
     - A slot lives nine cycles from pick to verdict and each port had eight.
       A load slice picks at most eight loads in nine cycles, so the power
       virus cannot pick every cycle there, and four ALU ops with two loads a
       cycle sustain only 5.78 picks a cycle.
     - serious
     - Nine slots per load port and an 18-bit vector. The R2 fix keeps the
       slot's life at nine cycles.
     - Top bench run ``sustained`` (two loads in each group of six, measuring
       6.0 picks a cycle) and run ``virus`` (picks counted in slices 4 and 5).
   * - R5
     - A micro-op sent in R or R-1 misses the completion. Rename does not count
       it yet, the micro-op is still in the top's dispatch registers, and the
       completion has already passed the slices' compares, so the source is
       never woken.
     - serious
     - Steering compares not-ready sources with the relay's completions of
       this cycle and the last, allocation compares with ``done_in_``, and
       rename may count a completion from the next cycle on. Rename reuses a
       tag only after its completion.
     - Top bench run ``done_race`` (a consumer sent in each cycle from R-3 to
       R+1). Pipeline model: every dispatched op completes once its fills
       arrive.
   * - R6
     - A miss report and the fill for its identifier arrive in one cycle, or
       the fill arrives while the verdict is on its way. The fill reaches the
       slices before the missed load holds the identifier, so the load and its
       dependents wait for a fill that never comes.
     - serious
     - The top merges such a fill into the verdict (miss, already filled). The
       interface specification forbids a fill before the miss report that
       names its identifier.
     - Top bench run ``replay`` (the fill in the cycle of the miss report and
       one and two cycles after). Message model, in which an early fill is an
       error.
   * - R7
     - With a toggle handshake and the core reset alone, a write started as the
       reset asserts is answered with ERROR but performed after the reset
       ends. With the fabric reset alone, the cleared request reads as a new
       access to address 0.
     - serious
     - A four-phase handshake whose flops on each side are cleared by either
       reset, the other side's through a synchronizer. The fabric side starts
       no request while it sees the core in reset.
     - Top bench runs ``reset_core`` and ``reset_fabric`` (each reset alone in
       mid-traffic, an access in flight as it asserts, and an access in the
       first cycle after it ends).
   * - R8
     - A consumer sent one cycle after its producer, into the same slice, is
       being written in the cycle of the producer's pick. Without a compare at
       the write it is woken only by the completion, four cycles later, and
       the local gap is 5 instead of 1.
     - moderate
     - Lanes being written compare their sources with that cycle's picks and
       completions, as the entries do.
     - Top bench runs ``steer`` and ``chains`` (``local_dependent_gap_cycles``
       with the consumer sent in the same group and one group later), and
       slice bench run ``local_gap``.

The models are the two Murphi models of the replay rules described in the
specification, section Model checking. None of the bench runs or model runs
named here had been made when this table was written, and their results are
kept with the run records.

Budgets
-------

The budget read found the following closed: the slice's pins on its spine edge
(about 925 from the interface's port list, against 2,583 M4 tracks), the die of
about 180 by 530 um, the spine's vertical buses with M7 over the slices, the
longest top hop (about 470 um in 850 ps), the split of the IR-drop limit
between the top and the slice, and the scan chain lengths (about 5,100 flops a
slice at 32 entries, or about 640 a chain). The same count puts the
slice at about 40,000 cells with 32 entries and about 30,000 with 24, against
a target of 26,000, so the entry count and the slice outline are set after the
first synthesis.
