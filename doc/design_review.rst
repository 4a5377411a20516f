Export ordering unit: design review
===================================

The specification of the export ordering unit was reviewed before any RTL, by working concrete cases
through it: area and pins against the floorplan, timing budgets across the slice boundary, clocks and
power, and the design's own hazards. Each finding below has its failing case, and the specification
carries the fix. After those fixes a second review of the specification worked six more cases (S1 to S6).
All six are taken into the design. When the ingress and crossbar were restructured to meet the head latency
limit, a third review worked cases through the changed part of the specification (T1 to T5). A fourth
review worked cases through the list walk of release 1.1 (L1 to L13).

The column "covered by" names the testbench run (``+test=NAME``) or the check that covers each row. The
testbench has twelve runs: ``workload``, ``mbist``, ``mbist_fault``, ``order``, ``backpressure``,
``hotspot``, ``lifetime``, ``errors``, ``reset_core``, ``reset_side``, and ``random`` with ``+seed=1`` and
``+seed=2``. In every run the scoreboard checks the order rules and the data. All twelve pass on the RTL of
the restructured ingress in Verilator, through the sign-off command's bench check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - A launch entered a two-entry queue and was accepted before admission. Its wave exported while the
       queue head waited for slots or for its reused tag, the ingress check dropped the quads, and the tile
       hung.
     - Acceptance is admission. ``launch_ready`` is a register, high only when every slice can take one
       more 16-quad wave after every accepted launch. As built it counts two launches, the held one and
       the one being accepted.
     - ``backpressure``: launches presented every cycle against full slices, and no export of an accepted
       launch is dropped.
   * - R2
     - serious
     - Tag 9 retired and was launched again on the same port. The port kept the old record, checked the
       new wave against the old tile and count, and dropped its quads. Before retirement, a reused tag was
       also appended to the old wave's list.
     - A tag comes back on ``launch_done`` and is not reused before. Admission and retirement clear every
       port's kept record of the tag. A launch of an outstanding tag sets ``ERROR.tag_reuse`` and is not
       admitted.
     - ``order``: tags launched again in the cycle after their done, on the same port. ``errors``: a
       launch of an outstanding tag.
   * - R3
     - serious
     - Every admission wrote both wave table copies and stalled lookups. Four back-to-back launches pushed
       an eligible first quad to 13 cycles, and 4-quad waves at full rate needed 1.5 accesses a cycle per
       copy.
     - Lookups win. An admitted record waits in a write buffer that lookups compare against (three
       entries as built), and goes only into the copy of its ``launch_array``, about 4/Q accesses a cycle
       per copy. The rate below
       five quads a wave is stated.
     - ``order``: a launch every cycle while an eligible first quad arrives. ``workload`` (Q = 8) and
       ``hotspot`` (Q = 4).
   * - R4
     - serious
     - All four ports sent to slice 0. The eligible quad on port 0 sat behind an ungranted export in a
       two-entry skid buffer and was granted 7 cycles after acceptance, 15 to 16 cycles in all.
     - Each port has one holding register, and ``expN_ready`` is a flop that is set only when that register
       is certain to be free at the next edge, so no accepted export waits behind another of its port.
       Grants are decided a cycle ahead from registered state and the incoming exports. A proof bounds the
       wait of every export from acceptance to grant at 5 edges (k-induction), so an eligible export
       reaches ``rbN`` within 11 cycles. An earlier ingress with a skid register missed the limit (15
       cycles proved possible), and priority changes alone did not mend it.
     - ``make proof-skid`` and its neighbours; ``hotspot``: four ports on one slice, third-port single
       exports against two streaming ports, and the earlier proof's counterexample as a directed case
       (13 cycles on the skid register RTL, within the limit now).
   * - R5
     - serious
     - Quads q0 and q1 of wave W+1 parked, then W+1 became eligible and q2 and q3 streamed past them. q3
       carried the last flag, the tile advanced, and q0 and q1 were stranded.
     - A quad streams only when its wave is eligible and has no parked or older quad in flight. A wave
       retires when its drained count reaches its quad count. Quads of one wave leave in arrival order.
     - ``order``: the first quads of a wave park and the rest arrive after it becomes eligible.
       ``backpressure``: the same with ``rb_ready`` stalls.
   * - R6
     - serious
     - In in-order traffic the tile's advance came one cycle after the next wave's first quad reached the
       stream decision. That quad parked and the rest followed it, so in-order traffic became park and
       unpark traffic.
     - Eligibility is a per-wave flag set by the advance, and the stream decision sees an advance made in
       the same cycle.
     - ``workload``: 4.000 quads a cycle against at least 3.9, which parking (half a quad a cycle per
       slice) cannot reach.
   * - R7
     - serious
     - A 16-quad parked list drained while the input kept parking. Reads won every cycle, the descriptor
       write starved for the whole walk, the slice input stalled for 16 to 255 cycles, and ports blocked
       for the other slices too.
     - A two-entry descriptor write buffer, checked by the list walk. When a write and a read both wait,
       they alternate. Half a quad a cycle each way is the stated rate.
     - ``order``: long parked lists drain while parking goes on, at 0.536 in and 0.504 out per cycle,
       with the longest input stall measured.
   * - R8
     - serious
     - Reservation at launch holds 16 slots per 16-quad wave for the whole shader run. A slice then holds
       16 waves, ``WAVES_PER_SLICE`` stops mattering, and the rate is 256 divided by the lifetime (0.64 a
       cycle at 400 cycles).
     - No change. A valid/ready ingress cannot reorder a port, so admission without reservation deadlocks
       behind a quad that has no slot. Slots return one at a time as quads drain. The bound 256 / L and
       the point where ``WAVES_PER_SLICE`` binds are stated.
     - ``lifetime``: 0.542 quads a cycle per slice against the bound of 0.549.
   * - R9
     - serious
     - With ``rb_ready`` low for 256 cycles and 16 eligible waves, all 256 quads streamed into a flop queue
       of unbounded depth (about 7,900 flops).
     - The streaming queue has eight entries, and a quad that finds it full parks.
     - ``backpressure``: ``rb_ready`` low for 300 cycles under eligible traffic.
   * - R10
     - serious
     - ``rst_n`` alone during MBIST left the start request from the TAP standing, and March C- restarted
       after release while exports were accepted and overwrote the wave table. An APB write answered with
       ``pslverr`` during a core reset was carried out after release.
     - Every request between domains is a four-phase level handshake, each side resets its own level, and
       a receiver that finds a request high after its own reset answers it with an error or aborted
       acknowledge. A core reset during MBIST sets aborted. (The first fix used toggles, replaced after
       S2.)
     - ``reset_core`` and ``reset_side``: each reset alone in mid-traffic, mid-MBIST and mid-access.
       Nothing restarts, aborted is set, and an access in the first cycle after release works.
   * - R11
     - serious
     - At 54% and 1.6:1 the slice outline is 179 to 190 um wide, and the macro row with the descriptor SRAM
       in it is 181 to 187 um.
     - The descriptor SRAM sits north of a bank pair, so the row is about 175 um against an outline of
       about 189 um at 33,000 cells. This holds down to about 22,700 cells, with narrower channels or
       stacked pairs below that.
     - The floorplan check (outline width against the macro row and halos), and the placed slice and the
       placed unit. The slice's core is about 185 x 116 um.
   * - R12
     - serious
     - The drains crossed the strip through wires only, and slice ports went straight to flops. A buffer is
       needed at every port that switches, so 1,184 top ports failed.
     - Every port has a buffer at both levels.
     - The electrical check of the slice's sign-off run, which passed on the routed slice after the repair
       of the ``scan_en`` tree. The top's passes in release-1.0 (19 of 19).
   * - R13
     - minor
     - The slice boundary shares (0.4 ns in, 0.6 ns out) used the whole period and left nothing for
       uncertainty, setup or OCV.
     - 0.30 ns inside and 0.55 ns outside. For ``rb_*``, 0.30 ns in the slice, 0.15 ns for the strip and
       0.40 ns outside. 0.15 ns is left.
     - Flat timing across the hierarchy.
   * - R14
     - minor
     - The drains used M7 in the strip, where M7 is allowed only over the slices.
     - The drains use M5.
     - The routing-layer check of the floorplan check, which tests the signal, clock and pin layers of each
       level and that no signal wire is on the power layers. It does not test which layer the drains use
       in the strip.
   * - R15
     - minor
     - The 8-bit broadcast MBIST address aliases in the 64-word banks. Address 64 reads the 1 written at
       address 0, so all 16 banks fail falsely.
     - Each collar ignores addresses at or above its macro's depth, and done waits for the 256-word
       macros.
     - ``mbist`` passes, and ``mbist_fault`` (a stuck-at-0 read bit in one bank) sets that macro's fail
       bit alone. Both run on the RTL, and both pass on the routed netlists of release 1.0 (release-1.0,
       ``make mbist-netlist``).
   * - R16
     - minor
     - An APB write reached the core about 3 ns after its request, while the acknowledge took 20 to 30 ns.
       A ``presetn`` in that window left a completed write where the specification said it was dropped.
     - No change to the logic, since the write cannot be recalled once the core has it. The
       specification says that an access in flight at ``presetn`` may or may not complete.
     - ``reset_side``: ``presetn`` in mid-access, then an access in the first cycle after release.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 37 20

   * - id
     - severity
     - failing case
     - outcome
     - covered by
   * - S1
     - serious
     - The drain's age bound let a parked quad overtake older quads of its own wave. With ``rb_ready`` low,
       a wave filled the streaming queue, its next quad parked, and the age bound then drained the parked
       quad ahead of the ones still in the queue.
     - Taken. A wave's parked list competes for the drain, by age or round robin, only when the streaming
       queue holds none of that wave's quads. Quads of one wave always leave in arrival order.
     - ``backpressure``: wave order under ``rb_ready`` stalls and with ``rb_ready`` low for 300 cycles.
       ``random``.
   * - S2
     - serious
     - Resetting the sender of a toggle request created a false request. ``trst_n`` could start MBIST in
       traffic, and ``presetn`` after an odd number of accesses made the core carry out an access that
       was never issued.
     - Taken. Every request between domains is a four-phase level handshake (request level, acknowledge
       level, both back low), never a toggle. Each side resets its own level low. A sender raises a new
       request only after it has seen the acknowledge low, and qualified data is held stable while its
       level is high. This covers the APB bridge and the MBIST start.
     - ``reset_side``: ``trst_n`` in traffic and in mid-MBIST starts nothing, and after ``presetn`` in
       mid-access the first access completes normally.
   * - S3
     - serious
     - A wave whose notice was loaded in the cycle in which its tile's predecessor retired never became
       eligible, and its tile hung.
     - Taken. The slice orders a tile's waves by launch order (a successor link per wave, a tail per tile
       entry) and keeps the last seq to flag ``ERROR.seq``. Eligibility is a per-wave flag set by the
       advance, and the stream decision sees an advance of the same cycle.
     - ``order``: the next launch swept across the cycles around its predecessor's retirement.
       ``random``.
   * - S4
     - serious
     - MBIST could take the memories while waves were outstanding and overwrite their parked quads and
       records.
     - Taken. A start stops launches, lets exports and drains go on until no wave is outstanding and
       nothing is in flight, and only then closes the ingress and gives the memories to MBIST. Traffic
       resumes when the host clears start.
     - ``mbist``: start requested with waves outstanding, every quad drains in order before the test, and
       traffic works after start is cleared.
   * - S5
     - serious
     - The wave table's valid bits were kept in the SRAM, which is not reset, so they survived a core reset
       and retirement. An export after a reset, or of a retired tag, matched a dead record.
     - Taken. One valid bit per tag and per copy in resettable flops (2 x 256), set on admission in the
       copy of ``launch_array`` and cleared by retirement and by core reset, together with every port's
       kept record of the tag. The SRAM holds {tile, wave slot} only.
     - ``reset_core``: an export of a wave admitted before a core reset is dropped after it. ``mbist``:
       an export of a stray tag is dropped while the wave table holds March data.
   * - S6
     - minor
     - A synchronized ``trst_n`` release made the TAP ignore its first two ``tck`` edges, so a host that
       started right after release lost its first two ``tms`` bits.
     - Taken. The TAP state machine, the instruction register and the MBIST start bit are cleared directly
       by ``trst_n``, with no release synchronizer. The specification asks for ``tms`` high around the
       release.
     - ``reset_side``: after ``trst_n`` with ``tms`` high, the first ``tms`` 0 enters Run-Test/Idle and
       IDCODE reads from the first edges.

Review of the restructured ingress and crossbar
-----------------------------------------------

The reviewer had the requirements and the changed sections of the specification only (launch and
admission, ingress and wave table, crossbar, slice, pipeline and latency), and reported only faults shown
with a case. Where the RTL already behaved correctly and the text was at fault, the text was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 37 20

   * - id
     - severity
     - failing case
     - outcome
     - covered by
   * - T1
     - serious as written
     - Slice 0 with exactly three free wave slots takes launches A to D back to back. Read literally, the
       ready counted the held and the accepted launch only, so D was accepted with no slot left. The same
       held for the copy's three-entry write buffer under a lookup in every cycle.
     - The RTL counts three launches: the held one, the accepted one and the one that the new ready lets
       in. The specification now says so.
     - ``backpressure``: four launches at exactly three free slots, at exactly 48 unreserved quad slots,
       and into a full write buffer; exactly three are taken and all drain. A copy of the RTL that counts
       one launch too few fails it.
   * - T2
     - serious as claimed
     - Head latency broken by other traffic at the slice: a streaming backlog ahead of the eligible quad,
       or parking quads of other ports while an eligible list walks.
     - Both cases have other quads in the slice's drain, which the interface's head latency condition
       excludes (*Export ordering unit: interface*, Rates and latency). With parking quads of two other
       ports and nothing else in the drain, the eligible quad transfers within 9 cycles. With a list
       walking as well it took up to 15 cycles, outside the condition.
     - ``hotspot``: eight offsets of the eligible quad against two parking ports (7 to 9 cycles), the
       walking variant recorded only.
   * - T3
     - serious as written
     - With ``rb_ready`` as the only load enable of the drain output register, a render backend that raises
       ready only after valid deadlocks the drain.
     - The register also loads when empty, as the RTL does, so ``rb_valid`` never waits for ``rb_ready``. The
       specification and the interface now say so.
     - ``backpressure``: every render backend raises ready only after it sees valid, for a directed quad on
       each slice and 80 random waves. A copy of the RTL that loads only on ready fails it.
   * - T4
     - minor
     - A surplus export of a retired wave, still in the lane when its slot is admitted again, enters the
       slice as a quad of the new wave, because the lane carries the slot and not the tag.
     - Taken. In the cycle after ``launch_done`` every lane entry and the centre output register that hold
       the retired slot are dropped (``ERROR.drop``). The interface allows either error bit for a surplus
       export.
     - ``errors``: 30 rounds of a fifth export of a 4-quad wave with the slot reused at once, 12 of them
       with the wave's exports close behind one parking port; the new wave drains exactly its own quads.
       The RTL before the fix fails 3 of those 12 rounds, with the surplus quad leaving ``rbN`` as a quad
       of the new wave.
   * - T5
     - not a fault
     - After MBIST, a valid bit still set meets an all-zero record.
     - A start request waits until no wave is outstanding (S4), so every valid bit has been cleared by
       retirement before MBIST takes the memories.
     - ``mbist``: start requested with waves outstanding.

The reviewer also worked these cases without finding a fault: four ports to four slices at one grant a
cycle, both ports of a pair starting new waves in one cycle, the ingress proof's counterexample, the lane
queue counted without its pop, an export in the cycle after its launch, a tag admitted again before its old
record is written, a late lookup returning at a retirement or admission, tag reuse while the last quad waits
on ``rb_*``, a notice in its predecessor's retire cycle, one idle port of a pair, and reset release.


Review of the list walk (release 1.1)
-------------------------------------

The review of the list walk had the requirements and the changed sections of the specification only
(Slice: Descriptor port, Drain, List walk, Descriptor turns of a walk, and Rates and latency). It worked
thirteen cases cycle by cycle and reported two faults of the text and several points that a natural
reading turns into a lost or duplicated quad. Each case was then run on the RTL at the slice's ports,
with the case's slot numbers where the slot allocator gives them, and with a ledger that checks every
choice, link read and new head against the parked quads in every cycle. The RTL was correct in every
case, so the fixes are to the text, with assertions for the invariants that the cases show. Each new
assertion fails on a copy of the RTL that takes the failing reading of its case. That slice-level ledger
bench was a working tool and is not kept. The last column names the cases of the project's bench, written
afterwards from the specification, that cover each row. One of them, a list left alone after a 1-quad list
of another tile, finds an idle cycle at the turn on the present RTL, which none of the review's cases
reached: the remaining list is chosen alone with its next slot marked not known although the link holds
it, so it holds for a cycle. It is a listed miss in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 37 20

   * - id
     - severity
     - failing case
     - outcome
     - covered by
   * - L1
     - not a fault
     - A lone two-quad list in slots 16 and 17.
     - The list holds in e + 1 with the read of 16, walks 16 and 17 in e + 2 and e + 3, and shows them in
       e + 4 and e + 5. The link of 17 is never read.
     - ``+test=order``, lone lists of two and three quads
   * - L2
     - serious as written
     - List 8, 9 whose wave parks a quad every other cycle from e, with its next link still in the write
       buffer at the walk. A registered only flag would strand a quad that parks in the cycle of the
       choice, and a link matched by wave would walk a quad twice.
     - The RTL takes only and last from the wave's counts, clears only for a quad that parked in the
       cycle of the choice, and marks a choice known only through a read of its head's own slot. The
       quads leave in order at half a quad a cycle while the wave parks half a quad a cycle, and a
       16-quad list fed every 2 to 6 cycles keeps each quad within 9 cycles of its entry. The
       specification now says where the flags come from and that the port turn follows the previous
       cycle, and an assertion holds the flags to the counts.
     - ``+test=order``, a list walked while its wave still feeds it; the walk's assertions in every run
   * - L3
     - not a fault
     - A lone list 30 to 33 chosen again after the age bound against a stream in every cycle.
     - The waiting choice reads 30's link in e + 1, and the list walks in e + 3, e + 6, e + 9 and
       e + 12, one drain slot in three.
     - ``+test=order``, a lone list against a busy stream
   * - L4
     - serious as written
     - Wave slot 3 retires with list 10, 11, and a new wave in wave slot 3 parks in 10 and 12 while the
       link from 10 to 11 is still on the port. A choice matched by slot or by wave would walk the free
       slot 11 and leave 12 behind.
     - A link left on the port marks no choice known. The new list holds and reads 10's link, then walks
       10 and 12. The specification states which read makes a choice known and how long the kept link
       lives, and two assertions check it.
     - ``+test=order``, lists behind a lone list of their tile; the walk's assertions in every run
   * - L5
     - serious as written
     - Core reset right after the read ahead of 22 in a lone walk of 20 to 24, then a first list in slots
       0 and 1. No walk register had a stated reset value, and the link of 22 could mark the new list
       known.
     - Every walk register is reset, and after the reset the link comes from its cleared register. The
       first list holds and reads 0's link. The specification has a table of the walk registers with
       their reset values, and assertions check the choice and the link after a reset.
     - ``+test=reset_core``, a core reset in the middle of a lone list's walk
   * - L6
     - minor
     - A lone one-quad list in slot 100. The text held it, which gives e + 4, and also promised
       release 1.0's e + 3.
     - The RTL never holds a list of one quad. It is walked in e + 1 and shown in e + 3, and four
       one-quad waves of a tile leave in e + 3, e + 5, e + 7 and e + 9. The specification and the
       interface now give e + 3 for one quad.
     - ``+test=order``, a list left alone after a 1-quad list, which fails on the present RTL (listed in signoff/pending)
   * - L7
     - not a fault
     - Lists 70 to 74 and 80, 81, one becoming lone in the middle of the walk. The two become eligible
       one cycle apart, the closest that tile order allows.
     - Seven walks in seven consecutive cycles. The definition of a list chosen alone now covers a list
       chosen again after its own walk.
     - ``+test=order``, parked lists of unequal length
   * - L8
     - serious as written
     - List 50 to 54 walks with its next slot known, and list 60 to 62 is first seen by the pick in the
       cycle of the read ahead of 52. A choice marked known from the link shown in the walk's cycle would
       take 61 as the next slot of 52.
     - The second list is chosen with its next slot not known, and 52's link is read again. The quads 51,
       60, 52, 61, 53, 62 and 54 are walked in consecutive cycles. A stream quad takes the cycle of the
       walk of 50, because the second list's wave ahead drains in it. Fixed with L4.
     - ``+test=order``, parked lists of unequal length; the walk's assertions in every run
   * - L9
     - not a fault
     - A quad of a held wave parks in e beside a lone list 90 to 92, and its write meets the hold.
     - The write takes e + 1, the hold e + 2, and the list walks in e + 3 to e + 5, one cycle for one
       write. With parks in e - 1 and e the list walks 90 at once and holds after the second write, two
       cycles for two writes. An assertion checks that no write turn follows a hold.
     - ``+test=order``, the lone list while its slice parks
   * - L10
     - serious as written
     - A lone list 40 to 42 with a fourth quad of its wave parking in e + 2 or e + 3. The same registered
       only flag as in L2 would strand the fourth quad.
     - Parking in e + 2 costs the write turn in e + 3. Parking in e + 3, in the cycle of the choice of 42
       as the only quad, clears only at the walk, and the list waits out the write and holds to read 42's
       link, so the quads leave in e + 4, e + 5, e + 8 and e + 9. The specification now states this
       second cycle. Fixed with L2.
     - ``+test=order``, a list walked while its wave still feeds it
   * - L11
     - not a fault
     - ``rb_ready`` low in e + 4 and e + 5 in a lone walk of 20 to 24.
     - The walk stops with the skid full and resumes with its next slot kept. ``rb_*`` carries the five
       quads in e + 6 to e + 10 with no gap.
     - no directed case; ``+test=backpressure`` drops ``rb_ready`` at random under parked traffic
   * - L12
     - minor as written
     - The drain gives way to the slot allocator in a known walk of 110 to 115 while every free slot is in
       their bank. The text did not list the give-way among the hold-backs.
     - No read goes out in the give-way cycle, and 111 is walked in the next cycle with 112 known. The
       specification adds the give-way and says that a read ahead goes only with a walk.
     - no directed case; the walk's assertions in every run
   * - L13
     - minor
     - The lone-list table, headed three quads or more, showed a read of h2's unwritten link and a walk
       of h3 for three quads, and the text asked for a read in every cycle but the last quad's.
     - Three quads are read in e + 1 and e + 2 only, four in e + 1 to e + 3, so n quads need n - 1 reads.
       The table is now for four quads or more, with three and two quads given apart.
     - ``+test=order``, lone lists of two and three quads and the lone lists of 12 and 16 quads

The review also raised two points without a failing case, and both are now in the specification. A known
walk adds a path within one cycle from the descriptor memory's read data back to its own address, through
the write buffer compare to its enable, and into the heads. The placement of the walk (walk-place) estimates +184.9 ps
at the heads and +200.2 ps at the enable. The kept link is held in a slice register from the second cycle
after its read, so it does not rely on the memory keeping its output through a write or an idle cycle.
