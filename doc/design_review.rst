Leuser-IQ design review
=======================

The plan was reviewed against the requirements and the plan alone, by readers
who had no part in the plan. They worked concrete cases through it step by
step, recomputed its budgets, and reported only faults that they could show
with a failing case. Faults R1 to R8 were fixed in the plan before design work
began, and the specification describes the fixed design.

Rows R9 to R16 review the change that closed the slice's placed timing: the
dispatch lanes registered at the slice's input, the producer-index wakeup with
its age check, the load slot rule, ``ver_`` and ``fill_`` on a 600 ps hop, the
registered strap and the pins on the slice's east edge. The change was reviewed
against the requirements, the plan and the interface specification by a reader
who had no part in it, in the same way. Rows that found no fault record the
case that was worked and why it holds.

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
   * - R9
     - A load picked in P misses. In P+8 the slice picks a single-cycle ALU
       op whose vector holds the load's slot, and a consumer of that op is in
       its write cycle in the same slice. The pick is dropped by the miss, so
       the lane's source is not woken, but the lane's request is formed from
       the winner's latency alone and is set. The consumer is picked in P+9 with its source not woken,
       leaves on ``iss_`` and ``bc_out_`` in P+10 with the missed slot's bit
       after that slot may have been given to another load, and completes in
       P+10 without its producer's result. Its consumers are woken on wrong
       data and it is never issued again.
     - serious
     - Fixed in the slice (commit 2a9e64b): the lane's request uses the
       readiness of the pick that survived the verdict, as the entries'
       requests do.
     - Slice bench run ``inflight``, which failed before the fix at cycle 15
       (a lane in its write cycle in the verdict cycle) and passes after it.
   * - R10
     - No fault found. Completion on ``disp_done_`` in R, consumers sent from
       R-3 to R+1 with the dispatch registers in. Sent in R or R-1, the
       consumer is in steering in R+1 or R, which holds the completions of
       this cycle and the last. Sent in R-2, it is in its write cycle in R+1
       and compares the registered ``done_in_``. Sent in R-3 or earlier, it is
       in its entry by R+1. Sent in R+1, it may be sent ready. Every
       completion still reaches every consumer.
     - none
     - None needed. R5 holds with the extra stage.
     - Top bench run ``done_race``.
   * - R11
     - No fault found. A consumer in lane 1 whose source names the
       destination tag of lane 3 of the same group. Lane 3 is younger, so it
       can only be a new producer of a tag whose last producer has completed,
       and rename gives it the tag no earlier than the cycle after it saw that
       completion. A consumer sent in that cycle or later may be sent ready,
       and one sent not ready names no producer in flight, a fault of rename.
       The slice compares only older lanes, so lane 3 is never stored as the
       producer.
     - none
     - None needed.
     - Slice bench run ``alloc``.
   * - R12
     - No fault found. Consumer C holds the index of entry e, whose producer
       completes in cycle t and frees e. C is woken by the completion in t+3.
       Entry e can be written from t+1 on, and its new occupant is younger
       than C, so the age check keeps its grant from waking C. An occupant
       older than C would have to be written no later than C, while e still
       held the producer. A woken source never takes a local wake, so a late
       grant cannot reload a ready source either.
     - none
     - None needed. The age check and the rule that rename reuses a tag only
       after its completion cover tag reuse.
     - Slice bench runs ``random`` (three seeds) and ``replay``.
   * - R13
     - No fault found, a cost. A producer picked in D+2, while its consumer
       (sent in D) is being taken into the dispatch registers, is seen
       neither by the lane nor by the entries. The consumer stores the index
       of a producer that has already been picked and waits for its
       completion: for a single-cycle producer it is picked in D+7 instead of
       D+4, and behind a load that hits in D+15 instead of D+6. If the
       producer is cancelled and picked again, its grant wakes the consumer
       through the stored index.
     - none (cost)
     - None. The interface specification states the case (section Slice
       timing), and no throughput target depends on it. The gap figures are
       measured with the consumer in its entry or its write cycle.
     - Slice bench runs ``local_gap`` and ``replay`` (a consumer driven in its
       producer's pick cycle, woken by the completion, also behind a load
       and its replay).
   * - R14
     - No fault found. Load slot rule at a pick every cycle: in each cycle the
       port has eight slots held and one free, a load requests, and the
       verdict of the load picked eight cycles before is applied, so the load
       may request again. With one slot free, no verdict and a load
       requesting, that load is granted, because only loads go to a load
       slice, and it takes the last slot. Every held slot gets its verdict
       eight cycles after its pick, so the port never deadlocks and no load
       waits while a slot will be free. Nine slots still suffice, because the
       verdict still acts in the cycle it arrives and a slot's life stays at
       nine cycles.
     - none
     - None needed. R4 holds.
     - Top bench runs ``sustained`` and ``virus`` (picks in slices 4 and 5),
       slice bench runs ``virus``, ``replay`` and ``random``.
   * - R15
     - No fault found, little margin. The verdict registers sit near the
       ``ld_`` pins, in the middle of the die. With the slice at
       79.65 x 159.3 um the ``ver_`` pins of slices 3 and 7 are about 300 um
       down the spine and 15 um across, and about 265 um from the middle of
       all eight slices' ``ver_`` pins. On the stand-in floorplan (run t02) a
       verdict wire of about 260 um arrived at 492 ps at SS with derate,
       which scales to about 510 to 590 ps against the 600 ps hop.
     - none (margin)
     - None yet. Hold the verdict and fill registers near the middle of the
       ``ver_`` pins when the top is placed on the slice's own abstract, and
       read the hop there.
     - Top placement on the slice's abstract and flat timing, not yet run.
   * - R16
     - No fault found. A consumer sent one cycle after its single-cycle
       producer into the same slice is in its write cycle when the producer is
       picked at the earliest (D+4), takes the producer's index and its grant,
       and is picked in D+5. A consumer in the same group takes the older
       lane's new entry as its producer. The local gap stays at 1, so R8
       holds.
     - none
     - None needed.
     - Slice bench run ``local_gap`` (1 on this change) and top bench run
       ``chains``.
   * - R17
     - Load A hits and a divide M that depends on it is picked in P+4 to P+7,
       so M reaches ``iss_`` with A's slot bit set after A's hit report. The
       slot is allocated again in P+9 to load B, which misses while M still
       executes. An execution side that holds M's vector against every report
       discards M, while its entry completes and wakes its consumers, so M's
       result is never written.
     - serious
     - The interface now fixes the execution side's rule: an op's vector is
       judged once, on arrival at ``iss_``, against each slot's last report,
       kept until the slot's next load is on ``iss_``. No design change.
     - Top bench run ``stale_slot``; reference model test.
   * - R18
     - In a pointer chase, load B is picked on A's predicted hit and
       cancelled by A's miss. If no verdict came for B's slot the slot would
       stay held, and after nine such cancels the port could pick no load. If
       B's own report were a miss, B's cancelled entry could take a miss
       identifier whose fill never comes.
     - serious
     - Already handled. The top forms a verdict for every issued load four
       cycles after its issue, with or without a report, and a miss marks only
       a picked load that still owns the slot. The interface states both.
     - Top bench run ``cancelled_loads`` (24 back-to-back cancels over both
       load ports, 12 on each, with no report and with a miss report);
       reference model test.
   * - R19
     - A completion is on ``disp_done_`` in R, and rename's ready table marks
       the tag in R+2. A consumer sent not ready in R+1 is compared in
       steering with the completions of R+2 and R+1 only, and its producer's
       pick is long past, so its source is never woken.
     - serious
     - The interface now requires rename to send such a source ready from
       R+1 on, and the top bench asserts the rule at ``disp_``. The scheduler
       wakes sources sent not ready up to R. No design change.
     - Top bench run ``ready_window`` (consumers sent in R-3 to R+3) and the
       bench's assertion on every source sent; reference model test.
   * - R20
     - A store carries a destination tag field that rename leaves at, say,
       0. A divide producing tag 0 waits, and an add reads tag 0. The store's
       pick wakes the add before the divide has run, and its completion marks
       tag 0 ready in rename.
     - serious
     - A destination valid bit on ``disp_``, in the entry, on ``iss_`` and
       with the completion. Without it the op is no producer: its entry is
       never a lane's producer, its pick is not broadcast, and its completion
       reaches no compare and is not on ``disp_done_``, though it still frees
       the entry and returns the credit.
     - Top bench run ``no_destination`` and ops without a destination in the
       random streams; slice bench run ``no_destination``.
   * - R21
     - ``scan_in`` is captured on phase 0, which rises on one of every four
       core edges, but no port shows which. In one alignment the tester
       changes ``scan_in`` as phase 0 rises, and the chain takes the old or the
       new bit.
     - serious
     - A ``scan_phase`` output that toggles at every rising edge of phase 0,
       constrained in both modes, and a shift protocol in the interface. The
       shift simulation aligns itself only from that port.
     - Shift simulation of the final top netlist.
   * - R22
     - After a burst the counter runs on with every core edge. A capture
       pulse in func mode steps it, so phases 0 and 3 are high when
       ``scan_mode`` returns to 1, and slices 0, 4, 3 and 7 see an edge at
       once. The bit at the crossing from phase 2 to phase 3 is duplicated and
       a response bit is lost.
     - serious
     - Each phase is a register of its own that rests low outside a burst. A
       burst runs whole periods, phase 0 to phase 3, while ``scan_mode`` and
       ``scan_en`` are high, and ``scan_mode`` changes only at rest.
     - RTL check ``check-shift-modes`` (edges of every slice clock across
       shift, capture and shift), which fails on the earlier counter; the
       shift simulation with a burst stopped and restarted.
   * - R23
     - ``scan_mode`` rises and falls 50 ps later while ``clk_fabric`` is low,
       before the fabric edge that samples a LATENCY write. The fabric mux's
       release register is cleared at once but set again only at the next
       falling edge of ``clk_fabric``, so the next rising edge reaches the bus
       master and not the fabric-side flops. The write answered OKAY is lost,
       and an ERROR response keeps HREADYOUT low for a third cycle. A
       ``clk_fabric`` stopped low in shift mode and started again loses its
       first rising edge in the same way.
     - serious
     - The release register is a set-reset register, set while
       ``clk_fabric`` is low and ``scan_mode`` is 0, and cleared at once by
       ``scan_mode``. The interface excludes a rising edge of ``clk_fabric``
       within 400 ps of a change of ``scan_mode``.
     - Top bench run ``shift`` (eight LATENCY writes and eight ERROR responses
       across such a change); ``check-shift-modes`` fabric cases, which fail
       on the earlier mux.
   * - R24
     - A burst starts at the first core edge that samples ``scan_en`` high,
       and ``scan_en`` reached the scan-enable pins through a tree of about
       2 ns at SS. Launched at a core edge, it missed phase 0 at slices 0 and
       4 by 791.9 ps on t28, so their flops loaded D at the first E0 of every
       burst. The shift constraints held every scan-enable pin at 1 by case
       analysis, so the sign-off never timed the path.
     - serious
     - A scan enable register drives every scan-enable pin. A period starts
       from rest only once it has been 1 at two edges, and it holds within a
       period, so it changes only where no phase rises at that edge or the
       next. The shift constraints time it to every pin over two core cycles,
       and the case analysis on the pins is gone.
     - Sign-off slack in shift mode; ``check-shift-modes``, which asserts the
       two cycles at every slice's ``scan_en`` pin and fails on t28's RTL.
   * - R25
     - With the fix of R24, the register held 1 within a period from the phase
       state alone. From an unknown or mid-period power-up state the
       scan-enable pins stayed unknown or 1, so the core reset's synchronizer
       and register, which are scan flops, took their scan inputs and the
       phases never reached rest.
     - serious
     - Within a period the register takes ``scan_mode``, so it is 0 from the
       first edge in functional mode. The interface asks for eight core edges
       of reset after power-up.
     - Four-state check and shift-mode check on the final netlists.

The models are the two Murphi models of the replay rules described in the
specification, section Model checking; they have not been rerun with the
dispatch register. The slice bench, brought up to the registered lanes, passes
every run on the fixed RTL, and its ``inflight`` run still fails on the RTL
before the R9 fix. The slice bench's ``local_gap`` and ``replay`` runs now
hold a directed case for R13 (a consumer driven in its producer's pick cycle,
woken by the completion). All twelve runs of the top bench pass on the fixed
RTL; its virus run gives 5.82 picks a cycle, down from 5.954 because of the
extra dispatch cycle.

Rows R23 to R25 review the repair of the fabric clock mux and of the scan
enable timing, read against the requirements, the interface specification
and the repaired RTL and constraints by a reader who had no part in them. R23
and R24 are the faults that the repair mends, and the read found R25 in it.
Every other case worked held.

Rows R17 to R22 come from a second read of the plan against the requirements,
which worked cases through the speculation rules, rename's ready rule, the
entry's fields and the shift clocks. Every case held for the plan. R18 was
already handled by the interface specification and the RTL, R17 and R19 were
left open by the specification and are now settled there and in the reference
model, and R20 to R22 changed the design.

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

For the change, the budgets were read again. The slice has 4,582 flops, about
573 a chain, and 45,131 cells at 24 entries, 6,869 under the 52,000-cell
ceiling but 74% over the target. The die grows to about 201.5 by 664.2 um. The
925 pins fit the 159.3 um east edge with 3,318 M4 tracks. The dispatch, relay
and issue hops keep 850 ps for paths of about 250 um from a register in the
middle of its loads, and the verdict hop is the tight one (R15).
