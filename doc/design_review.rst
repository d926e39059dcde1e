Bowerbird-HA design review
==========================

The plan was reviewed before any design work. Concrete cases were worked
through it step by step: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults that could be shown with a failing case were
kept. R1 to R11 came from the first reading, and R12 to R16 from a second
reading of the plan once those were fixed. R17 was found in the RTL when the
fragment-queue depth went to 24, and R18 to R20 in the RTL and the pipeline
model while the workload's throughput was raised. R21 came from the top's
clock tree report during closure. Every finding is fixed, and
the last column names the bench run, protocol model or flow run that covers
it. The bench runs are those of the top bench, and the models are the message
and pipeline models described in "Bowerbird-HA specification", section
"Protocol models". Both flow runs named have been run: the top's global
route (top-grt-7, no overflow) and the utilization of the routed slice
(slice-route-5, 53.08%).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fragment kept its fragment-queue entry until its write had gone
       south, about 12 cycles after its last snoop response. At one fragment
       a cycle with 64 fragments awaiting snoops, Little's law then asks for
       76 to 81 entries where the four queues have 64, and the rate falls to
       about 0.8 fragment a cycle.
     - serious
     - An entry holds a fragment that hit, from the hit to its last response.
       Fragments in lookup wait in the input queue outside the limit.
       ``FRAGMENT_QUEUE_DEPTH`` is 24, chosen by the workload run and the
       first synthesis.
     - bench run ``workload``, ``fragments_per_kcycle`` against the goal of
       1000 with up to 64 fragments awaiting snoops
   * - R2
     - A coherent write to line X hits and waits for its responses. A later
       noncoherent write to X skips the slices and reaches memory first, and
       the coherent write's older bytes then overwrite it.
     - serious
     - Noncoherent fragments pass through their slice's input queue in order,
       behind older fragments and evictions of the line, and only skip the
       macro access.
     - bench run ``ordering``, coherent hit then noncoherent write to one
       line, memory keeps the newer bytes; message and pipeline models
   * - R3
     - An update of X is taken at the east port while a write of X is live,
       because the match against live writes happens in the slice about 5
       cycles later. The read tracker has already read X from memory, so the
       socket keeps stale data after the write completes.
     - serious
     - A live-line table at the top keeps a partial tag for every live slot
       and every outstanding eviction. An update is held with
       ``tracker_update_ready`` low until its registered compare finds no
       match, and it reaches its slice no later than any fragment taken after
       it.
     - bench run ``updates``, update offered while a write of its line waits
       for south credits; message model
   * - R4
     - Merges shared the write buffer's only write port with ingress, which
       uses it every cycle, so partial lines with dirty hits cut the rate to
       0.5 for 4-byte writes. After a merge, egress still sent the write's own
       mask and dropped the dirty bytes. The merge also needed the enables
       from the read port that egress owns.
     - serious
     - Dirty lines wait in a 4-line merge buffer. Egress merges them under
       not(enables) on the read side and sends an all-ones mask, and eviction
       writebacks leave from the same buffer. Ingress alone uses the write
       port.
     - bench run ``workload``, partial lines with dirty hits in the stream;
       bench run ``ordering``, directed merges under sparse enables checking
       memory bytes and mask; message model
   * - R5
     - An update for X allocates socket 2. A write hits, snoops socket 2
       before its fill has arrived, clears the entry and is written. The
       fill, read from memory before the write, then installs stale X in
       socket 2.
     - serious
     - Peer rule: a socket leaves a line invalid when a snoop has met its
       outstanding fill of the line, and discards that fill (in the form
       fixed by R12). Fills are part of the message model.
     - message model with fills; bench run ``snoop_fill``, where the peer
       model follows the rule and delays fills
   * - R6
     - After traffic has run, software starts BIST on an idle block. March
       C- leaves every entry invalid while socket 3 still holds line A, so a
       later write to A misses and sends no snoop.
     - serious
     - A BIST start ends with ``apb_pslverr`` once any update has been taken
       since the last core reset.
     - bench run ``bist`` (refusals), start after an update is refused and the
       filter still snoops socket 3
   * - R7
     - ``rst_n`` falls between clock edges. Ready outputs from synchronously
       reset flops stay high until the next edge, so neighbours retire
       transfers into logic in reset. After release, responses,
       acknowledgements and credits from before the reset name new fragments.
     - serious
     - ``rst_n`` is the channel reset, shared with the memory controller's
       write port, the link endpoint and the mesh stop, and is asserted only
       while no peer socket holds a line of the channel. Every ready, valid
       and credit-related output is forced low as soon as it falls.
     - bench run ``core_reset``, core reset alone in full traffic with the
       neighbour models reset with it, no handshake while ``rst_n`` is low,
       an access in the first cycle after release
   * - R8
     - An APB read of a core register while the core is held in reset with
       ``clk`` stopped waits for an acknowledge that never comes, and
       ``apb_pready`` stays low. With ``clk`` running, a reset can drop an
       acknowledge and repeat a write.
     - serious
     - The core reset is synchronized into ``apb_clk``. While it is asserted,
       every core-register access ends at once with ``apb_pslverr`` and both
       sides of the crossing are cleared.
     - bench run ``core_reset``, APB access during core reset with ``clk``
       running and stopped; bench run ``apb_reset``, APB reset cutting an
       access in its setup and access phases
   * - R9
     - Two updates to one full set issue on consecutive cycles. The second
       reads the set before the first's allocation is written and picks the
       same victim, so one allocation is lost.
     - serious
     - An operation on a set stalls at issue while an earlier operation on
       that set is between issue and its entry write.
     - pipeline model; bench run ``updates``, back-to-back updates filling
       one set
   * - R10
     - A horizontal cut of a 70 um spine at the write buffer carries about
       1,970 vertical wires, and 2,560 with the response unit below the
       buffer, against 2,551 M5 and M7 tracks. Global routing overflows.
     - serious
     - The spine is sized from its worst cut, about 90 um (3,281 M5 and M7
       tracks). The pass-through and long north-south buses may run on M7
       over the slices, and the response unit sits beside the write buffer.
     - flow run top global route with no overflow: the clocked top on the
       routed slice's views converged after four rounds with none (top-grt-7,
       its staged repeat, and top-route-2 from an empty build), once M6 and M7 held no capacity back and the
       west and east port cells stood at their pins' heights; congestion map
       in the run records (runs: top global route)
   * - R11
     - The slice outline was sized from synthesized area (6,700 um2 at 54%,
       12,400 um2). Scan flops, hold buffers at the macro inputs and the
       clock tree add 800 to 1,400 um2, so the routed slice reads 60% to 65%.
     - serious
     - 54% is measured on the routed slice, and the outline is sized from the
       area after the tree. At depth 24 the slice's 7,212 um2 placed plus
       about 340 um2 for the tree, hold buffers and repair give a core of
       13,998 um2 (die 118.8 x 118.8 um), which placement fills to 51.6%.
     - flow run utilization on the routed slice: 53.08% on slice-route-5
       (53.16% on slice-route-4), within 54% +- 2 (``make
       slice-utilization``; its bad case fails)
   * - R12
     - Socket 1 holds X shared and asks for ownership, so its fill is
       outstanding. A coherent write to X hits and snoops socket 1, which
       would answer only after its fill. The fill needs the owned-fill update,
       which the update router holds while the write is live, and the write
       needs the answer. The three wait for each other for ever.
     - serious
     - Peer rule: a socket answers every snoop at once, gives up any copy,
       and discards its outstanding fill when that arrives, then asks the
       read tracker again.
     - message model; bench run ``snoop_fill``, owned fill and upgrade
       meeting a write's snoop
   * - R13
     - Memory withholds credits, so accepted writes sit in the write buffer
       with no update taken yet. Software starts BIST, and the top engine
       overwrites the slots before the writes go south.
     - serious
     - A start also needs the init sweep ended and no request, slot, beat or
       completion live. The check is made in the same core cycle in which
       ``mesh_req_ready`` and ``tracker_update_ready`` close, and a refused
       start ends with ``apb_pslverr``.
     - bench run ``bist`` (refusals), start while a write waits for south
       credits is refused and the data still reaches memory
   * - R14
     - Socket 1 owns X. A fill of X for socket 2 is sent, and the read
       tracker reads memory when the update is taken, so socket 2 can get
       stale data. The filter's next state for that update was not defined.
     - serious
     - Tracker rule: before it sends a fill, the read tracker has settled
       every conflicting copy. For an owned fill every other holder is
       invalid, and for a shared fill an owner has written back and keeps at
       most a clean copy. The next-state table in "Bowerbird-HA interfaces",
       section "Read-tracker updates", gives the resulting entry.
     - bench run ``updates``, fill while another socket owns the line dirty;
       message model
   * - R15
     - Writes to one line every few cycles keep the line live without a
       break. An update of the line is held for as long as they continue, and
       every update behind it waits too.
     - serious
     - Once an update has waited 16 cycles with its slice able to take it,
       one more beat with the same 12-bit partial tag is taken and the next
       is held in the ingress register, which stops the mesh port, and the
       update is ordered ahead of it.
     - bench run ``updates``, repeated writes to one line while an update of
       it waits
   * - R16
     - A line's live-line entry is freed when its write goes south, before
       memory acknowledges it. An update of the line taken in between lets
       the read tracker read memory, which could still return the old line.
     - serious
     - South-port rule: the memory controller returns a write's data to any
       read that it accepts after the write's transfer, even before the
       acknowledgement.
     - message model; bench run ``updates``, a write gone south but not yet
       acknowledged no longer holds an update, with the bench memory
       following the rule
   * - R17
     - The egress result queues advanced their pointers modulo a power of
       two. Any ``FRAGMENT_QUEUE_DEPTH`` that made the queue depth other than
       a power of two corrupted results. At depth 24 the 40-entry queues
       wrapped at 64, and writes reached memory before their invalidate
       responses.
     - serious
     - The queue pointers wrap at the queue's depth.
     - bench run ``workload`` at depth 24
   * - R18
     - A back-invalidate's live-line entry is set in the cycle the update
       router makes its registered compare, so an update of the victim's line
       could be taken in the cycle the back-invalidate left the west port.
     - serious
     - The update router closes ``tracker_update_ready`` in the cycle a
       back-invalidate of the compared partial tag is in the west port
       register.
     - bench run ``updates``, the victim's update offered one cycle later in
       each of 16 rounds; pipeline model
   * - R19
     - Two fragments of one line parked behind the same eviction finished in
       the same cycle, and the result arbiter could send the younger first,
       so memory saw the writes out of arrival order.
     - serious
     - The same-set stall also holds the head while a fragment that has
       reserved a fragment-queue entry has not yet written it.
     - bench run ``evictions``, two writes of a line under eviction in 64
       rounds; pipeline model
   * - R20
     - A noncoherent fragment parked behind an eviction leaves the line's
       entry in place, so a later fill could evict the line again, and that
       second eviction could leave ahead of the parked fragment.
     - moderate (memory stays right while software keeps the noncoherent
       rule)
     - An eviction waits for the older evictions of its line, and no
       eviction is granted in a cycle in which a fragment is finished.
     - bench run ``evictions``, a noncoherent write parked behind an
       eviction, then a second and dirty eviction of the line whose
       writeback must follow the write; pipeline model, seven-input run and
       its expected counterexample without the rule
   * - R21
     - The plan gave each bank one clock gate however wide it was. The
       ingress beat register (636 bits) and each merge line (520 bits) then
       had a subtree of their own three to four buffers deep along the spine,
       so their registers were clocked up to 230 ps after the free registers,
       and the balance of the tree padded every free register toward them,
       which took up to 190 ps from the enables of the live-line table's
       gates (top-cts-13, setup TNS -46.0 ns after the tree).
     - serious
     - No gate clocks more than 64 registers. The two wide banks have one
       gate for each write-buffer column and one for their other fields,
       all on the bank's enable.
     - flow run top-cts-14 (setup TNS -0.82 ns after the tree); bench, all
       runs
   * - R22
     - The plan let the west and east ports cross the slices on M6 and M7
       wherever their pins fell. The top's global router halves M6 and M7
       over a slice and reads M7 as full in every tile row that a slice's
       M6 strap touches, so a port net whose pin and port buffer stood in
       different tile rows, or whose row held more pins than the halved M6
       takes, could not cross (top-route-3: 208 tiles over, all on
       ``snoop_rsp_data`` over the west slices).
     - serious
     - West and east pins stand only in tile rows that no M6 strap touches,
       at most three a row over a slice and six in the channel between two
       slices, and each port net's cells stand in its pin's row, fixed from
       the placement on.
     - flow trials top-grt-13 to top-grt-15 (first-route overflow 207, 538
       and 0)

One minor finding was fixed as well. The top's 2.0% share of the IR budget
could not be judged without a bump plan, so the plan now places bumps on M9,
each rail's bumps 50 um apart.

Review of the six fragment credits
----------------------------------

Commit e077420 raises the fragment credits of each slice from 4 to 6. The
package gains ``FRAGMENT_CREDITS``, the slice's input queue grows from 8
entries (4 for fragments and 4 for updates) to 10 (6 and 4) with pointers
that wrap at 10, the slice router's credit counters take their width from the
constant, both units gain assertions, and the pipeline model moves to 6
credits and a queue of 9. We reviewed ``bowerbird_pkg``,
``slice_input_queue``, ``fragment_router``, their use in ``snoop_slice`` and
``bowerbird``, the pipeline model and its run list, against "Bowerbird-HA
specification" (sections "Slice ports", "Pipeline and the 7-cycle bound",
"Resets", "Protocol models", "Scan" and "Sizing") and the run record
"Workload throughput", step 10. We had no part in the change.

We worked the cases below by hand and simulated the queue in a directed test
of ``slice_input_queue`` alone. The test holds a model of the top's credit
counter, a 2-cycle fragment path, an update loop of 5 cycles at one update
every two cycles, and a reference queue that checks the head, the count and
the update count in every cycle. It ran 160,000 cycles at issue rates of 10%
to 95%, then a phase with issue held, a phase with issue in every cycle, and
a reset in mid-traffic. The test is not kept in the repository. We also ran
``make model``, the bench of both sign-off configurations, ``make latency``
and the four-state reset simulation on the commit.

In these cases no fault was found:

- Pointer wrap. With the write pointer at 9, an update and a fragment in one
  cycle go to entries 9 and 0 and the pointer moves to 1. An update alone at
  9 moves it to 0, and both at 8 fill entries 8 and 9 and wrap to 0. The
  fragment pointer is 0 when the write pointer is 9 and an update arrives.
  The simulation met these cases 1,241 to 1,410 times each with no mismatch
  of head or order.
- Counts at their limits. The queue can hold at most 6 fragments and 4
  updates, so the sum of count and arrivals never exceeds 10 and fits its 4
  bits, and the 3-bit update count never exceeds 4. The write pointer meets
  the read pointer only when the queue is empty (the arrival is bypassed) or
  full (no arrival is possible), so no entry is overwritten before it issues.
  The simulation held the queue full for 5,783 cycles with no overflow.
- Update room. The margin of 3 counts update entries only, so it holds with
  6 fragments queued. The simulation reached 6 fragments and 4 updates and
  never more, with update loops of 5 and 6 cycles.
- Credits after the sweep. ``sweep_last`` adds 6 to ``credits_owed``, which
  its 3 bits hold, and ``credit`` is high for exactly 6 cycles. The count
  cannot grow past 6, because a leaving fragment always raises ``credit`` in
  its own cycle, and while fragments leave every cycle the count stays put.
- The top's counter. At 3 bits it holds 6, and the router's new assertions
  did not fire in any bench run.
- Reset and BIST. Each slice leaves reset one cycle after the top and
  returns its credits only after the 257-cycle sweep, so no stale pulse
  reaches the cleared counter. The sweep runs only after a reset, so BIST
  grants no credit twice. The directed reset and the bench's ``core_reset``,
  ``bist`` and ``bist_refusal`` runs passed.
- Other units. No other RTL unit assumes 4 credits or 8 entries. The
  bench's neighbour models do not model slice credits, and the slice flow's
  clock-skew step still finds ``credits_owed`` and ``update_count`` by
  name.
- Function. The bench passed 15 of 15 runs for the slice and 16 of 16 for
  the top, and the workload read 1000. The no-snoop latency is 6 cycles on
  every slice. ``make model`` passed its five checks (the pipeline run in
  10,050,505 states and 124 s) and found all eighteen expected
  counterexamples.

R23 to R27 are open.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Proposed fix
     - Shown by
   * - R23
     - The new assertion in ``fragment_router`` uses the implication
       operator (``send[slice] |-> credits[slice] != '0``). Icarus cannot
       parse it even with assertions turned off, so the four-state reset
       simulation stops at compile ("Error in property_spec of concurrent
       assertion item"), and its bad case fails with it. Both are CI steps
       and part of ``make signoff``. The parent commit passes after 1,344
       core cycles, and so does this commit with the property written as
       ``!send[slice] || credits[slice] != '0``.
     - serious
     - Write the property as a plain expression, as every other assertion
       in the RTL is written.
     - ``make reset-xcheck`` and ``make reset-xcheck-bad``
   * - R24
     - The change edits the slice's RTL in place, although "Bowerbird-HA
       specification", section "Floorplan", has every change after the RTL
       freeze made as an ECO on the frozen database. The slice that is
       signed off (slice-route-10), the top built on its views (top-eco-8),
       the ownership map and the pending figures all come from the frozen
       slice RTL, so from this commit they do not describe the RTL on the
       branch. By the run record's synthesis the rebuilt slice has 98 more
       flops, and its 10-input head multiplexer feeds the issue decision and
       the read pointer, where the path with 0.6 ps of setup slack at
       slice-route-6 ended.
     - serious
     - Either carry the change as the ECO that the freeze asks for, or move
       the freeze point in the specification with its reason, then rebuild
       and sign off the slice and rebuild the top on its views. Until then
       the README must not call the slice on this RTL signed off.
     - reading the specification, the README and the run records
   * - R25
     - The documents still describe the old queue. "Bowerbird-HA
       specification" gives 8 entries and 4 credits in the slice's unit
       table and in "Slice ports", four pulses after the sweep in "Resets",
       4 credits kept over BIST, a queue of 7 with 4 credits and the old
       state counts in "Protocol models", the 4 credits in "Sizing", 999 in
       "Targets", and 4,866 slice flops with 304 or 305 a chain in "Scan"
       (about 4,964 and 311 now). Step 10 of the run record says the change
       is not in the design yet, and the pending row of the throughput goal
       still reads 999 with four credits, while the bench reads 1000. The
       bench and its reviews work from the specification, which now
       describes a queue that is not built.
     - moderate
     - Bring these sections, the run record and the pending row in line
       with the change, with the model's new state counts and times.
     - reading the documents against the RTL
   * - R26
     - The pipeline model at 6 credits never runs out of credits. The top
       sends a fragment while it holds a credit and inputs are left, and no
       run sends more than 7 inputs. A cover "the top holds no credit while
       inputs are left" (``top_credits = 0``, ``inputs_left > 0``, no
       fragment in the top's register) is not hit in the full run (10,050,505
       states), the run of two sets or the run of seven inputs. At 4 credits
       and a queue of 7 the full run hits it 10,736 times in 9,924,617
       states. The overflow and conservation checks therefore no longer see
       a queue under credit pressure, and the full-queue cover had to be cut
       to four fragments.
     - moderate
     - Keep the model at 4 credits and a queue of 7, the smallest size at
       which the credits run out, since update room is counted apart from
       the fragment entries at any credit count. Add the cover to the runs
       that reach it, and say in "Protocol models" that the wrap at 10 is
       left to the bench.
     - pipeline model with the cover added, at 6 and at 4 credits
   * - R27
     - ``credits_owed`` in ``slice_input_queue`` stays 3 bits and the grant
       after the sweep is cast to 3 bits, although the run record says that
       the count of credits owed takes its width from ``FRAGMENT_CREDITS``.
       At 6 this is right. At 8, which the run record says was tried, ``3'(8)`` is
       zero. The slice then grants no credit after the sweep and no fragment
       is ever sent, and no assertion fires, because the check on the credits
       owed compares with the same truncated constant.
     - minor
     - Size ``credits_owed`` and the cast from ``$clog2(FRAGMENT_CREDITS +
       1)``.
     - directed simulation of the queue with ``FRAGMENT_CREDITS`` = 8

We did not check the changed slice's synthesis, timing, placement,
utilization or scan chains, and ran no gate-level simulation, equivalence,
coverage or mutants on it. The 10-input head multiplexer feeds the end of
the slice's worst setup path, so its timing is the first thing to measure. The
workload ran on the default seed only. The specification does not derive
the 12 fragments of ``FRAGMENT_LIMIT`` beyond the fragment-queue depth, so
we could not check whether six credits change that margin. It bounds only
the rate, because the egress queue is sized from the limit.

The findings were taken up as follows:

- R23 is fixed in commit 13611de. The assertion reads
  ``!send[slice] || credits[slice] != '0``, and ``make reset-xcheck`` passes.
- R24: the change answers the throughput goal's miss, which the ECO route
  cannot carry. "Bowerbird-HA specification", section "Floorplan", now lists
  it with the two earlier changes made in the RTL after the freeze, and both
  levels are rebuilt from their sources on it. Until that rebuild is signed
  off, the slice on this RTL is not.
- R25 is fixed in the specification and the run record of the throughput
  steps. The pending row of the throughput goal goes once the top is
  rebuilt on the new slice.
- R26: the model keeps the design's 6 credits, and a run at 4 credits and a
  queue of 7 carries the new cover, which it hits 29,680 times in 9,924,617
  states. The other runs are unchanged.
- R27 stays open. It is harmless at 6 credits, and widening the count now
  would change the slice's RTL under the build that is running on it.

Review of the input queue's head register
-----------------------------------------

Commit fc2f711 adds a head register to the slice's input queue. The register
(``stored_*``) holds a copy of the entry at the read pointer and is loaded in
every cycle with the entry that will be at the read pointer after that
cycle's writes. Without an issue it keeps its own value, with any write to
the entry at the read pointer applied. With an issue it takes the entry at
``read_pointer_plus_one``, with any write to that entry applied. A queue that
holds entries presents the copy as its head, so the hazard checks and the
issue decision no longer wait for the 10-entry multiplexer, on whose path
slice-route-11 missed setup by 26.0 ps. Assertions compare the copy with the
entry at the read pointer: update, coherent and line always, the slot of a
fragment, and the kind and socket of an update. The commit also lets the
slice's sign-off settings take the build folder as a variable.

We reviewed ``slice_input_queue`` at that commit against its parent, the
users of the head in ``snoop_slice``, ``slice_lookup``, ``slice_snoop_unit``
and ``slice_result_arbiter``, and the sign-off settings. We read them against
"Bowerbird-HA specification" (sections "Units", "Slice ports", "Pipeline and
the 7-cycle bound", "Ordering and hazards", "Resets", "Scan" and
"Floorplan") as commit 08c8edd left it, and against the record of
slice-route-11 in "Closure runs on one flow for both levels". We had no part
in the change.

We worked the cases below by hand and simulated the queue alone in a
directed test that runs the queue of this commit and the queue of its parent
side by side on the same inputs. A reference queue checks the head of both
in every cycle, and the test also compares the head's validity, ``credit``
and ``update_room`` of the two. Arrivals stay within the top's 6 credits and
the 4 update entries. The test runs the directed cases, a core reset in
mid-traffic and 90,000 random cycles at issue rates from 0% to 100%, 90,147
cycles in all. It ran four-state in Icarus, and in Verilator with the
assertions on and initial values of zeros, ones and random bits. The test
is not kept in the repository. We also planted four faults in copies of
the RTL and ran the bench of both sign-off configurations (``lock``,
``design`` and ``bench``), the four-state reset simulation and the latency
check on the commit, and synthesized the queue alone at both commits for an
area estimate.

In these cases no fault was found:

- Arrival into an empty queue that issues at once. The arrival is written to
  its entry and the head comes from the port registers, as before. The copy
  takes the entry at ``read_pointer_plus_one`` with this cycle's writes. That
  is the fragment when an update and a fragment arrive together, and
  otherwise a stale entry of a queue that is empty again. The simulation
  issued from the port registers 337 times, 82 of them with both arrivals.
- Update and fragment together with the read pointer at the write pointer.
  Without an issue the copy takes the update, which is written at the read
  pointer, and the fragment in the next entry waits for the next issue. With
  an issue the update leaves from the port registers and the copy takes the
  fragment. Simulated 99 times, 82 of them with an issue.
- Update and fragment together one entry behind the read pointer. The update
  goes to ``read_pointer_plus_one`` and the fragment to the entry after it.
  An issue moves the copy to the update through the write forwarding, and
  without one the copy keeps the older entry. Simulated 135 times, 115 of
  them with an issue.
- A write to ``read_pointer_plus_one`` while issue is high. This happens with
  one entry queued and any arrival, or with an empty queue and both
  arrivals, and the forwarding in the advance path covers both. Simulated
  494 times.
- Wrap at entry 9. ``read_pointer_plus_one`` wraps by the same rule as the
  write pointer and the fragment pointer, so the compares in the advance
  path meet at entry 0. The simulation had 5,386 arrivals at entries 8 and
  9.
- Full queue. A write to the entry at the read pointer while the queue holds
  entries would need an eleventh entry, which the top's credits and the
  update room rule out (previous section). The forwarding in the stay path
  therefore acts only on an empty queue. The simulation held the queue full
  for 20,996 cycles.
- Reset and the first cycles after it. The copy and the entries have no
  reset. After reset the queue is empty and the head comes from the port
  registers, so the copy is not presented until an arrival has loaded it. In
  the four-state simulation ``issue`` was unknown in the first cycle of
  reset and the copy stayed unknown until the first arrival. The head's
  update, coherent and line bits, the slot of a fragment and the kind and
  socket of an update were never unknown while the head was valid, also for
  an arrival in the first cycle after reset. The other head fields were
  unknown in 16 checked cycles, the same 16 as for the parent's queue.
- Reset in mid-traffic. The pointers return to 0 while the copy keeps the
  old head, and the first arrival rewrites the fields that it writes. The
  slot of an update then differed once from the entry's stale slot. Apart
  from a reset, the copy equals the entry in all fields, the untracked ones
  included, because the copy is loaded from the entry that the next arrival
  writes.
- Fields that the copy does not track. ``head_slot``, ``head_kind`` and
  ``head_socket`` only load the lookup's read-stage registers. The kind and
  socket are used only for an update, since the entry write, the fill and
  the allocation are each qualified by ``compare_update``. The slot is used
  only for a fragment, in the fragment queue's allocation, in the result
  arbiter under ``action_result`` and in the snoop unit for a fragment's
  snoop. An unknown kind or socket on a fragment is masked by
  ``compare_update`` at 0. We worked this case by hand.
- The four-state reset simulation passes after 1,344 core cycles. It sends
  no traffic, so the queue stays empty and the copy is never presented. The
  four-state simulation of the queue above covers that case.
- Assertions. Each planted fault fails the slice's bench on the new
  assertions: the kind left out of the stay path (8 of 15 runs pass), the
  socket left out of the advance path (9 of 15), the slot left out of the
  advance path (11 of 15) and the slot left out of the stay path (6 of 15).
  No assertion fired in the Verilator runs of the unchanged queue.
- Function. The slice's bench passed 15 of 15 runs and the top's 16 of 16,
  and the workload read 1000 on the default seed. The no-snoop latency is 6
  cycles on every slice.
- Equivalence and scan. The copy is 48 plain flops without reset, named
  registers like the entries, so we expect register correspondence to pair
  them by name. The multiplexer at the read pointer is left only in the
  assertions, which the flow's synthesis ignores. The 48 flops take the
  slice to 5,012, which gives 313 or 314 flops a chain, within the planned
  330. We worked these by hand and from the generic synthesis of the queue,
  not from the flow's netlist.

R28 is taken up in the specification's freeze paragraph, which now lists
commit fc2f711, and the README says that the slice on the current RTL is not
signed off. R29 is taken up in the "Scan" table (5,012 flops, 313 or 314 a
chain). The stale comment in ``slice_lookup`` stays until the next change to
the slice's RTL, since editing it now would rebuild the slice under the run
that is testing the head register.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Proposed fix
     - Shown by
   * - R28
     - The change edits the slice's RTL after the freeze but is not listed
       in "Bowerbird-HA specification", section "Floorplan". Its paragraph on
       the RTL freeze names three later changes made in the RTL, the last
       being e077420, and has any other change made as an ECO. The README
       still calls the slice signed off on slice-route-9 and slice-route-10,
       which built the RTL with 4 credits, and its own paragraph on the
       freeze names neither e077420 nor this commit. The only routed build
       of the 10-entry queue (slice-route-11) failed setup, and no slice has
       been built on this commit, so nothing yet shows that the 26.0 ps miss
       is closed or that the slice on the branch is signed off.
     - serious
     - List this commit in the freeze paragraph with its reason (48
       registers and a new head path, which an ECO on the routed database
       cannot carry, as for e077420). Say in the README that the slice on
       the current RTL is not signed off until a rebuild on this commit
       passes, and name both changes in its paragraph on the freeze.
     - reading the specification and the README against the commits
   * - R29
     - The table in "Bowerbird-HA specification", section "Scan", still
       gives each slice 4,964 flops and 310 or 311 a chain, while the
       paragraph under it adds the head register's 48 (5,012 flops, 313 or
       314 a chain). A comment in ``slice_lookup`` still says that the
       head's kind is read from the input queue's entries, and it now comes
       from the head register.
     - minor
     - Give 5,012 flops and 313 or 314 a chain in the table until the
       rebuilt slice's netlist gives the count, and reword the comment.
     - reading the specification and the RTL

One risk could not be shown as a fault. ``make slice-utilization`` accepts
54% plus or minus 2, and slice-route-11 read 55.83% on its 13,998.2 um2
core, which leaves about 24 um2. A generic synthesis of the queue alone
(Yosys and ABC with LVT cells at SS, and flops of the same area as the
SDFHx1 that the flow swaps in) gives 355.9 um2 at the parent and 398.7 um2
at this commit. Of the 42.8 um2 added, the 48 flops take 17.5 um2. On its
own that would put the rebuilt slice at about 56.1%. The estimate leaves out
the flow's buffering and repair. Between slice-route-10 and slice-route-11
the slice grew by 383 um2 for 98 more flops, far more than their logic, and
the shorter issue path may now need less repair. Two reductions pass the
directed test, and each was measured by the same synthesis:

- The copy can take its value without an issue from the head outputs,
  which already select the port registers on an empty queue. That is
  enough because the stay path's forwarding acts only on an empty queue.
  This saves 7.3 um2.
- The slot, kind and socket can come from the entry multiplexer as before,
  since they only load the read-stage registers and stay off the issue
  decision. This saves 5.8 um2.

We suggest that the rebuilt slice's utilization be read before its views go
into the top.

We did not check the rebuilt slice's synthesis, timing, placement, routing,
utilization or scan chains, and ran no gate-level simulation, equivalence,
coverage or mutant run on it. The issue decision now also selects the inputs
of the 48 flops of the copy, and the entry at ``read_pointer_plus_one``
passes the 10-entry multiplexer and the write forwarding into the copy in
one cycle. Neither path has been timed. We ran no four-state simulation of
the slice or the top with traffic, and did not run the protocol models. The
workload ran on the default seed only.

Review of the slice's waits behind a line
-----------------------------------------

Commits 83ab487 and 3d86e2d change how the slice orders work on one line.
A hit whose line has an eviction or an older fragment ahead of it in the
slice clears its entry at once but holds its snoop back until nothing of the
line is ahead, and an eviction behind an older eviction of its line holds its
back-invalidate back in the same way. A fragment behind an older fragment of
its line takes a fragment-queue entry that follows that fragment, instead of
waiting at the head of the input queue. We checked the change against
"Bowerbird-HA specification" (sections "Slice ports", "Ordering and
hazards", "Protocol models" and "Sizing") and "Bowerbird-HA interfaces"
(sections "Fragments and snoops", "Read-tracker updates" and "Where requests
meet"). R30 and R31 were found by simulating the design at the parent
commit, and both are fixed. R35 is fixed in the message model.

We considered holding updates of a line from the creation of its eviction,
either at the head of the slice's input queue or by setting the live-line
entry at creation. That closes R30 only and needs a new slice port for the
second form. "Sizing" records that updates held behind an eviction of their
line stopped the mesh port for whole peer round trips, and we did not measure
either form again. One rule, that nothing waits behind its own line except as a queue entry whose
snoop is held, covers R30, R31 and the second eviction of a line, and keeps
the slice's ports as they were.

In these cases no fault was found:

- Predecessor choice. The same-set stall holds a younger fragment of a line
  at the head until the older one's entry is written, so the older one is in
  the queue when the younger one's head match is taken, and no entry of the
  line can be written between that match and the younger one's allocation.
  The match therefore finds the one entry of the line whose youngest bit is
  set, which an assertion checks. The lookup drops the predecessor if it
  retires in the head cycle, in either lookup stage or in the allocation
  cycle.
- Order of results. A fragment is done only from the cycle after its
  predecessor retires, so two fragments of one line are never done together
  and the arbiter's grant by position cannot swap them. Bench runs
  ``ordering``, ``evictions`` and ``line_waits`` compare the order of every
  line's writes at memory with the order of its beats.
- Owed snoops. At most one owed snoop joins the snoop unit's queue a cycle,
  and only in a cycle without a new snoop from the lookup. The queue holds
  every fragment and eviction entry, and an entry owes at most one snoop, so
  it cannot overflow. An owed snoop reads its targets from the entry's
  waiting vector, which no answer can have changed before the snoop left.
- Deadlock. The pipeline model, with a merge buffer of one line and any
  answer dirty, passes with the rule (11,862,095 states) and deadlocks
  without it (run ``pipeline_snoop_ignores_line``).
- Updates. An eviction's live-line entry is still set only when its
  back-invalidate is in the west port register, so an update offered while
  the back-invalidate waits (now also while it waits for an older eviction of
  its line) is taken, as before. The interface's hold rule was untrue on
  this point and now says so.
- Function. The top's bench passed 12 of 12 runs and the slice's 12 of 12,
  the workload read 1,000, ``make latency`` gave 6 cycles on every slice and
  ``make reset-xcheck`` passed in Icarus.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - One west credit, taken by a write of another line. In each slice an
       owned fill evicts line A, whose back-invalidate to socket 0 waits for
       a credit. The fill of A by socket 5 passes the eviction and socket 5
       writes A. A 16-byte write of A hits socket 5 behind the eviction and
       sends its invalidate at once. With credits back, socket 5's four dirty
       answers come first and fill the merge buffer, since each write is done
       only after its eviction. ``snoop_rsp_ready`` then stays low, the four
       clean answers to the back-invalidates are never taken, and nothing
       moves for 5,000 cycles. A second eviction of a line whose dirty answer
       waits for the first eviction of the line holds a merge line in the
       same way.
     - serious
     - A hit with an eviction or an older fragment of its line ahead, and an
       eviction with an older eviction of its line ahead, owe their snoop
       until nothing of the line is left ahead.
     - bench run ``line_waits`` (first part), ``evictions`` (the second
       back-invalidate of a line leaves after the first is answered);
       pipeline model and run ``pipeline_snoop_ignores_line``
   * - R31
     - A write of a line awaits its owner's answer for 300 cycles, and a
       1-byte write of the line and a 4 KB write of 64 other lines follow
       back to back. The 1-byte write waits at the head of its slice's input
       queue, the slice's 6 credits run out and the mesh port stops until
       the answer comes. The 65 beats took 349 cycles (coherent 355).
     - serious
     - The fragment takes a fragment-queue entry that follows the youngest
       older fragment of its line and is done only after that one retires.
       The 65 beats now take 65 cycles.
     - bench run ``line_waits`` (second part, coherent and noncoherent);
       workload seeds
   * - R32
     - The head's fragment match now also feeds the reservation term of the
       issue decision (``head_reserve``), two or three gates deeper than its
       old path through ``line_blocked``, and the youngest-entry encoder
       loads the head's line compare. The routed slice met setup by 16.2 ps
       on the head and lookup paths (slice-route-13). Nothing has been timed
       on this RTL.
     - moderate
     - Read the slice's setup slack on its next routed build. If the issue
       path misses, register the fragment match with the head copy, as
       commit fc2f711 did for the head multiplexer.
     - slice layout run on commit 3d86e2d
   * - R33
     - The change adds 214 flops (5,012 to 5,226) and 1,343 cells (28,435 to
       29,778) to the slice in the flow's synthesis, 181.4 um2 of cell area.
       On the 13,998.2 um2 core that moves the routed utilization from
       53.40% to about 54.7% before repair, inside 54% plus or minus 2 but
       with less room than before. Scan chains grow to 326 or 327 flops
       (limit 360).
     - minor
     - None needed if the routed build stays within the band. Read
       ``make slice-utilization`` on the next build.
     - slice layout run on commit 3d86e2d
   * - R34
     - Two of the mutants drawn fall on one entry of the owed snoops in one
       slice copy and survive: the allocation compare of ``entry_owed`` (an
       entry of ``u_slice_ne``'s fragment queue) and the clear of an
       eviction entry's ``entry_owed`` (``u_slice_ne``). The bench owes
       snoops only at fragment-queue entry 0 of each slice and eviction
       entry 2 of slice 0, so a fault on any other entry goes unseen. The
       chains of fragments reach every entry of every slice, and the mutant
       on the predecessor compare is caught. The bars pass (26 of 30, 20 of
       20).
     - minor
     - The write behind an eviction is held at every fragment-queue entry
       of every slice in turn, with hits of other lines in the entries
       below. A line is evicted twice in every slice, and hits of the slice
       arrive while the first eviction's answer comes in, so the second
       back-invalidate becomes due in a cycle with a new snoop. Both
       mutants are caught.
     - bench runs ``line_waits`` (first part, entries 0 to 23) and
       ``evictions`` (first part, every slice)
   * - R35
     - The message model still sends a parked write's invalidate at once
       and holds a write at the slice while an older write of its line is
       in the fragment queue. It does not model the merge buffer's limit, so
       it cannot show R30. The pipeline model checks the deadlock and the
       order of results, but not data.
     - minor
     - The message model has the owed snoops, the chain of fragments, a
       fragment queue of 2 and a merge buffer of one line, which a dirty
       line holds until its write goes south. A socket answers only while
       the merge line is free. Without the owed snoop the model deadlocks
       as in R30. It found R38.
     - message model, runs ``messages``, ``messages_snoop_ignores_line``
       and ``messages_back_invalidate_ignores_line``; pipeline run
       ``pipeline_snoop_ignores_line``

The mutant and coverage run of the top passed: 26 of 30 mutants caught over
all modules and 20 of 20 in control logic, 99.8% of lines and 98.9% of
branches. ``make model`` passed its six checks and found all nineteen
expected counterexamples. The run of seven inputs no longer reaches a second
eviction with all its answers while a fragment parked behind the first still
waits, since the second back-invalidate leaves only after the first eviction
has retired, so it no longer expects that case.

We did not check the slice's timing, placement, routing, utilization or scan
chains on this RTL, and ran no gate-level simulation or equivalence. The
workload ran over seeds 1 to 40 (mean 999.98, lowest 999 on seed 2, where
the two lost cycles come from fragment credits, as "Sizing" explains). The
sustained runs of 256-byte to 4 KB writes over regions written again while
a write of them awaits answers, which read 986 to 996 at the parent commit,
are not part of the bench and were not run again. The bench's ``bist`` run
now also runs the BIST refusal cases, after a core reset, because sign-off
allows twelve runs and ``line_waits`` is the twelfth.

Review of the register answer under a core reset
------------------------------------------------

The APB side of the register crossing completes an access from its
synchronized copies of ``acknowledge`` and of the core reset, which keep
their old values for one to two ``apb_clk`` cycles after ``rst_n`` falls,
and it drives ``apb_prdata`` and ``apb_pslverr`` straight from the core's
``access_read_data`` and ``access_error``. Those two registers were cleared
at the first ``clk`` edge of a core reset. Commit 4f0a6ea keeps them out of
the core reset, loads them only for an access that the crossing offers, and
has ``register_crossing`` offer none while its reset is asserted. We read
``apb_slave``, ``register_crossing``, ``control_registers``, the
synchronizers and the start check of ``bist_controller`` against
"Bowerbird-HA interfaces" (sections "Registers" and "Resets") and the
qualified crossing in the top's sign-off configuration.

The bench test ``core_reset_answer`` (run after ``core_reset`` in one run)
drops ``rst_n`` 1, 3, 5, 7 and 9 ns into the ``apb_clk`` cycle in which
``apb_pready`` is already high, for a ``STATUS`` read answered with
0x00000001 and for a BIST start that the init sweep refused. It times every
change of ``apb_prdata`` and ``apb_pslverr`` up to the edge that ends the
access. We also ran it on two copies of the RTL, which are not kept:

- With only ``control_registers`` changed, four reads and four starts
  still fail. In reset the crossing cleared ``acknowledge`` while the
  synchronized request was still high, offered the access again and
  reloaded the answer with the reset's ``STATUS``. The 9 ns cases pass,
  because the reload comes after the ending edge.
- With ``rst_n`` low for 2 ns only, the core serves the access a second
  time after the release. The read data and the refused start's
  ``apb_pslverr`` change before the ending edge in the 1, 3 and 5 ns cases
  (R37). The copy's 9 ns cases checked the wrong edge and tell nothing.

In these cases no fault was found, by reading:

- Reset before the acknowledge is seen. The core clears ``acknowledge``.
  If the first synchronizer stage has caught it, the access ends with the
  answer, which is already held, and otherwise it ends with
  ``apb_pslverr`` once the APB side sees the reset.
- Refused start. ``access_error`` is set from ``start_refused`` one cycle
  before ``access_done``, so it is steady before ``acknowledge`` rises. A
  ``start_done`` in the first reset cycle can still load it, but that
  access never raises ``acknowledge`` and ends with ``apb_pslverr``.
- ``clk`` stopped. Without edges the answer cannot move, and the APB side
  sees the reset through its own clock.
- Power-on. The answer registers are unknown until the first access, and
  ``apb_slave`` selects them only in an access that the acknowledge
  completes. ``make reset-xcheck`` passes after 1,344 core cycles with a
  known ``STATUS`` read, and ``make reset-xcheck-bad`` still rejects its
  case.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - A ``STATUS`` read reads 0x00000001 and ``apb_pready`` is high. If
       ``rst_n`` falls in that ``apb_clk`` cycle, the core clears the read
       data at its next edge, and the access ends with ``apb_prdata``
       0x00000000 and no ``apb_pslverr``. The data moves inside the sampled
       cycle, 0.69 ns before the edge when ``rst_n`` falls 9 ns in. A
       refused BIST start loses its ``apb_pslverr`` the same way.
     - serious
     - ``access_read_data`` and ``access_error`` have no reset and load
       only on ``access_valid``, which ``register_crossing`` holds low in
       reset. The qualified crossing's reason says so.
     - bench run ``test=core_reset,then=core_reset_answer`` (10 cases,
       failed with 19 errors before the fix)
   * - R37
     - ``rst_n`` low for 2 ns while an access is in its last cycle. The
       reset synchronizer releases before the APB side has seen the reset,
       the core serves the still-raised request again, and a read's data
       changes before the ending edge. A repeated BIST start is refused by
       the init sweep, but its ``apb_pslverr`` falls and rises again in the
       last cycle.
     - minor (``rst_n`` is the channel reset, and a short pulse is not a
       use of it)
     - None in the RTL. "Bowerbird-HA interfaces", section "Resets", asks
       for ``rst_n`` to stay low for at least 40 ns when it falls during an
       access to a core register: the APB side drops the request at most
       three ``apb_clk`` cycles after ``rst_n`` falls, and the core sees
       that within three ``clk`` cycles.
     - the 2 ns copy of the test above, not kept

We did not run gate-level simulation, synthesis, equivalence, the crossing
check or timing on the change. The answer's clock gate now takes
``access_valid`` with the reset term inside it, and the 33 answer registers
lose their reset multiplexers. The 40 ns bound was worked by hand and is not
simulated near its edge.

Review of the message model's merge line
----------------------------------------

The message model now follows the slice's waits behind a line (R35). A hit
with an eviction or an older fragment of its line ahead owes its snoop, an
eviction behind an older eviction of its line owes its back-invalidate, a
fragment behind an older fragment of its line takes a fragment-queue entry at
once, and one merge line stands for a full merge buffer. We read the model
against the slice's lookup, fragment queue, eviction buffer and snoop unit,
the top's response unit, and "Bowerbird-HA specification" (sections
"Ordering and hazards" and "Protocol models").

With the merge line in place the model found R38, which the owed snoops do
not cover, because the dirty and the clean answer belong to one eviction. The
passing run writes an eviction's dirty line south as soon as it is in, as
egress now does, and the run ``messages_dirty_back_answer_first`` turns that
off and must deadlock.

In these cases no fault was found:

- Owed snoops. Without them the model deadlocks after 451,098 states (run
  ``messages_snoop_ignores_line``). An owned fill of the written line passes
  its eviction, the write hits the new owner behind the eviction and takes
  the merge line with its dirty answer, and the old sharer's clean answer to
  the back-invalidate is never taken. With only the second back-invalidate
  of a line sent at once, its dirty answer holds the merge line while the
  first eviction waits, and the model deadlocks after 656,074 states (run
  ``messages_back_invalidate_ignores_line``). With both waits the run
  passes.
- Filter. The check that the filter misses no holder counts an owed snoop as
  one on its way, and passes.
- Chains. Both writes can be in the fragment queue at once, the second
  following the first, and writes of one line still reach memory in order.
  When a noncoherent write neither parks nor follows an older write of its
  line, the model still finds them out of order (run
  ``messages_noncoherent_overtakes``).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R38
     - Sockets 0 and 5 share line A. A fill of another line evicts A, and
       the back-invalidate to both waits for a west credit. Socket 5 asks
       for an owned fill of A, the read tracker invalidates socket 0's copy,
       and the fill passes the eviction, whose live-line entry is not yet
       set. Socket 5 writes A. When credits come back, socket 5's dirty
       answer arrives first and takes a merge line, and the eviction is done
       only once socket 0's clean answer is in. Four such evictions, one in
       each slice, hold all four merge lines, ``snoop_rsp_ready`` stays low
       and the clean answers are never taken.
     - serious
     - Egress writes a dirty answer to a back-invalidate south as soon as
       it is in the merge buffer, after the preferred slice and ahead of the
       others. The eviction's result carries no data, needs no south credit
       and leaves egress only once its line has gone, and it then frees the
       eviction and its live-line entry.
     - message model, runs ``messages`` and
       ``messages_dirty_back_answer_first`` (must fail); bench run
       ``line_waits`` (eviction with a dirty and a stale target)

``make model`` passed its six checks and found all twenty-two expected
counterexamples in 16 minutes 8 seconds, one run at a time on two threads
("Bowerbird-HA specification", section "Protocol models", gives the figures).
R38's four-slice form was later reproduced at the ports and mended (see
"Review of the merge line's owners and the starvation hold" below).

Review of the owed back-invalidates and the snoop read port in the bench
-------------------------------------------------------------------------

The slice's mutant run left one mutant alive, bit 4 of ``snoop_index``
stuck at 0 in the compare of the fragment queue's snoop read port. The
report does not name the entry, but the mutated netlist compares it with
13. R34 also left most eviction-buffer entries without an owed
back-invalidate, and in the 12 runs only entry 0 of each slice ever owed
one. We read ``slice_fragment_queue``, ``slice_snoop_unit``,
``slice_eviction_buffer``, the fill reservation in ``slice_lookup`` and the
update router against "Bowerbird-HA specification" (sections "Slice ports"
and "Ordering and hazards") and its snoop tag.

The fault has a different effect at each of the 24 entries:

- Entries 0 to 7. Entry e also matches index e + 16, but entry e + 16 comes
  later in the loop and wins, so the read is the same at every index. A SAT
  proof of the read port alone, good against faulted, holds for all 32
  indices.
- Entries 8 to 15. Entry e also matches index e + 16, which is 24 to 31 and
  names no entry. The read port then differs only at that index, which the
  same proof finds (29 for entry 13). The index comes from the snoop unit's
  queue, which is written only from the fragment queue's free-entry and
  owed-entry encoders (at most 23) and from eviction entries, whose reads
  take the eviction buffer's payload. A k-induction proof of the snoop unit
  alone, with those inputs assumed below 24 and its own two checks assumed,
  shows that the index of a waiting fragment snoop stays below 24 after
  reset. No output can change, so no bench case can catch the mutant on
  these entries. Sign-off's own proof stops at its frame limit and counts
  it as a survivor.
- Entries 16 to 23. The compare can never match, so a waiting snoop of that
  entry leaves with line 0, no targets and slot 0. Runs ``snoop_queue``
  and ``line_waits`` catch it at each of these entries, with "snoop of line
  000000000 has no target" at cycles 1,844 to 1,872 and 17,523 to 26,041.

We ran the slice bench on copies of the RTL with the fault at entries 0 to
4, 13 and 16 to 23, which are not kept. The first six pass and the last
eight fail as above.

Run ``evictions`` now also owes the second back-invalidate of a line at
eviction-buffer entries 1 and 2 of every slice, and counts the owed
back-invalidates by slice and entry from the snoop tag. The scoreboard also
checks every owed back-invalidate against the answers of the older eviction
of its line. The run prints the counts (2, 1 and 1 at entries 0 to 2 of every
slice, equal to the RTL's own allocations behind an older eviction) and
fails when entry 0, 1 or 2 of a slice owed none. On copies of the RTL, which
are not kept, an owed flag of entry 1 or 2 that is never cleared or never
set passes the old bench and fails the new one.

No owed back-invalidate can reach entry 3 (R41).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - An owed back-invalidate at eviction-buffer entry 1 or 2 whose owed
       flag is never set, or never cleared. No run made an eviction behind
       an older one of its line at any entry but 0, so both faults passed
       every run.
     - minor
     - The parked-write case of ``evictions`` takes the owed entry as an
       argument. For entry 1 the first eviction takes entry 0 alone, and for
       entry 2 one allocation into a neighbouring set is offered back to
       back with the second eviction. Eight rounds are added, and the run
       checks the count of every slice at entries 0 to 2.
     - bench run ``evictions`` (fails on either fault at entry 1 or 2)
   * - R40
     - The surviving mutant, bit 4 of ``snoop_index`` stuck at 0 at entry
       13 of the snoop read port, changes no output. Entries 0 to 15 are
       equivalent in the same way, and entries 16 to 23 are caught.
     - minor
     - None. The mutant stays a survivor of the slice's run (29 of 30).
     - bench runs ``snoop_queue`` and ``line_waits`` (entries 16 to 23); the
       two proofs above, not kept
   * - R41
     - Eviction-buffer entry 3 is never allocated. The slice raises
       ``update_ready`` only while at most one entry is committed, and the
       top's update router takes an update at best every third cycle. A fill
       taken in cycle c is committed in cycle c + 2, and the ready that the
       router uses in cycle c comes from the commitment count of cycle
       c - 2, so at most one more fill is on its way when the port is seen
       open, and at most three entries are committed. A round that offered
       two neighbouring allocations just ahead of the second eviction had
       the second eviction refused until the held evictions were answered.
       The 49 flops of entry 3 serve no function, and an owed back-invalidate
       at entry 3 cannot be tested.
     - minor
     - None in the frozen RTL. Raising the threshold to two committed entries
       (``FILL_MARGIN`` of 2) would let a fourth entry fill from this top,
       but would break the slice's port rule for a top that sends an update
       every two cycles. It was not simulated.
     - bench run ``evictions`` prints the count at entry 3 (0); a copy of the
       RTL that prints every allocation of entry 3 printed none in the 12
       runs

The mutant and coverage runs of both levels passed. The slice caught 29 of
30 mutants over all modules (the survivor is R40's) and 20 of 20 in control
logic, with 99.6% of lines and 99.1% of branches. The top caught 28 of 30
and 20 of 20, with 99.8% of lines and 99.4% of branches. The 12 runs take
4.9 s of simulation. We ran no gate-level simulation, and the workload ran
on its default seed only.

Review of the merge line's owners and the starvation hold
---------------------------------------------------------

Two faults were reproduced at the ports of the design as signed off. The
first is R38 in its four-slice form, which the message model had found. The
second is a stall of the mesh port by the starvation hold (R43). We read the
response unit, egress, the splitter, the update router and the live-line
table against "Bowerbird-HA interfaces" (sections "Fragments and snoops",
"Read-tracker updates" and "Mesh requests") and "Bowerbird-HA
specification" (sections "Ordering and hazards" and "Responses cannot
deadlock").

A merge line is held by the owner of a dirty answer until egress writes it.
An invalidate's targets are exact, because the live-line table holds every
fill of its line while the write is live, so its dirty answer is its last.
A back-invalidate's targets can be stale, and that is the only owner that
can still wait for another answer. Egress therefore writes a dirty answer to
a back-invalidate south at once, after the preferred slice and ahead of the
others, and the eviction's result leaves its queue beside stage A's grant
once that line has gone. In the first form of the mend the result took a
stage-A slot of its own, and the workload's default seed fell from 1,000 to
998 fragments per 1,000 cycles. Releasing it beside the grant gives 1,000.

The starvation hold let one beat of the starving update's partial tag pass
and held the next in the ingress register. The update waits for every write
of its line sent before it, which may await a peer round trip, so the mesh
port stopped for the rest of that round trip, for false partial-tag matches
as well. The splitter now parks up to two such beats with their slot,
write-buffer line, live-line entry and request, and sends their fragments
once the update is taken. While the update starves, the live-line compare
leaves out the parked slots.

In these cases no fault was found:

- Order of one line at the splitter. A beat with the partial tag of a parked
  beat is parked too, or held, so it never overtakes the parked one, and the
  parked fragments leave oldest first, ahead of the ingress register.
- Bound on an update's wait. Parked beats do not hold a starving update, so
  it waits only for the writes sent before it starved, and for eviction room.
  A parked fragment of a different partial tag is sent while another update
  starves.
- A writeback ahead of an older write of its line. A socket can hold the
  line dirty only through a fill, which the live-line table holds while any
  write of the line is live, so a dirty answer to a back-invalidate never
  meets an older write of its line still in egress.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42
     - A noncoherent write parks behind the first eviction of its line, a
       fill passes that eviction, and the line is evicted a second time. The
       second back-invalidate leaves once the first eviction has all its
       answers, and its dirty line now goes south at once, so it can reach
       memory before the parked write, whose result leaves only after the
       first eviction's. Before the mend it followed the write. The socket's
       copy was read before the write went south, so with the new order
       memory keeps the write's bytes over that copy.
     - minor
     - None in the RTL. "Bowerbird-HA interfaces" (section "Where requests meet")
       states both orders as possible.
     - by reading; no bench case or model run makes this sequence
   * - R43
     - An owned fill of line X is taken, and a coherent write of X sends an
       invalidate whose answer takes 300 cycles. A shared fill of X is then
       held behind the write. From 30 cycles later the mesh offers a beat a
       cycle, two 1-byte writes with X's partial tag and a 4 KB write of
       other lines. After the second 1-byte write ``mesh_req_ready`` stayed
       low for 281 cycles, and the 66 beats took 346 to 347 cycles.
     - serious
     - The splitter parks up to two beats of a starving update's partial
       tag, or of a parked beat's, and the update router's beat compare is
       registered a cycle ahead. The update is still applied before the
       lookup of every beat of its line taken after it starved.
     - bench run ``line_waits`` (starved update, three forms, 66 beats in
       66 cycles)
   * - R44
     - In the rewrite workload at a fill density of 200 (seeds 2 and 6), a
       first beat of line X waited in the ingress register for a request
       entry, an update of X offered after it starved, and the update was
       taken ahead of the beat, which the interface's hold rule did not
       allow. The beat's lookup then snoops the socket that receives the
       fill, so the peer rule keeps the line coherent.
     - minor
     - None in the RTL. The interface and the specification now state that
       a starving update is ordered ahead of every beat of its partial tag
       that has not left the ingress register, and the scoreboard accepts
       the last beat taken as held.
     - rewrite workload, ``+fill_permille=200``, seeds 2 and 6 (pass)
   * - R45
     - The rewrite workload (``make rewrite-workload``: writes of 256 bytes
       to 4 KB over four 4 KB regions, each line written again about every
       256 cycles while peers answer after 260 to 463 cycles, fills of the
       written lines on offer in about 30% of cycles, at most 6 snoops
       awaiting answers) reads 982.38 fragments per 1,000 cycles over seeds
       1 to 8, lowest 1,000-cycle window 475, longest mesh port stall 302
       cycles. In 7 of 8 seeds the longest stall is a third beat of a
       starving update's partial tag waiting in the ingress register with
       both park registers taken; in seed 6 it is a full request tracker,
       since parked beats keep their requests live.
     - serious
     - None yet. Before the park registers the same seeds read 963.00
       (lowest window 446, longest stall 358). A probe with 4 park entries,
       not kept, read 990.13, and the 16 request entries, which complete
       in arrival order, then set the rate. With 32 request entries as
       well it read 997.63, limited by parked beats sent ahead of the
       ingress register (runs record "Starvation park and the rewrite
       workload").
     - ``make rewrite-workload`` (reports the figure and does not fail on
       it); throughput target listed as a miss
   * - R46
     - The slice's mutant run leaves alive bit 1 of ``entry_dirty`` stuck at
       1 where the eviction buffer reads the retiring entry's dirty flag, so
       a clean eviction retiring from entry 1 reports ``result_dirty`` at
       the slice's result port. Egress no longer reads an eviction result's
       dirty flag, since the eviction's dirty line leaves from the merge
       buffer as soon as it is in, and the completion unit only registers
       it, so no port of the top changes. Sign-off's bench may not reach
       inside the design, and a copy of the RTL with the fault passes all 12
       runs.
     - minor
     - None. The slice's port still reports the flag as its interface
       states.
     - none; the mutant stays a survivor of the slice's run
   * - R47
     - The top's mutant run on the registered snoop grant left alive the
       free of top eviction id 3 of slice 3 inverted, so that the release of
       any other eviction marks that id free while it is in use. No bench
       run gave out id 3 of any slice, since an eviction result seldom
       waits in egress for long.
     - minor
     - None in the RTL. A case in ``evictions`` takes all four ids of each
       slice in turn, with south credits withheld so that the eviction
       results wait in egress, ends an eviction of another slice, and then
       makes one more eviction of the slice wait for an id. Only two of the
       first three ways can hold dirty lines, since a third would close
       ``snoop_rsp_ready`` to the other slice's answer, so the same fault on
       id 1 or 2 of the round's clean way is not caught (ids 1 and 2 of
       slice 1, id 2 of slice 2, id 1 of slice 0).
     - bench run ``evictions`` (fails on a copy with the fault: a writeback
       of the fifth victim's line with no dirty eviction of it)
