Workload throughput
===================

The bench's workload run (``+test=workload``) streams 4 KB writes with filter
hits, dirty responses, evictions and read-tracker updates while peer sockets
answer in 260 to 460 cycles, and prints the beats taken at the mesh port per
1,000 cycles over its steady window. The locked goal is at least 1,000, one
fragment every cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - fragments_per_kcycle
   * - 1
     - ``FRAGMENT_QUEUE_DEPTH`` = 16, as planned
     - 850
   * - 2
     - depth 24, and egress queues that wrap at their depth
     - 888
   * - 3
     - an update no longer waits behind an eviction of its line in the slice
     - 957
   * - 4
     - same-line fragments parked in the fragment queue (not adopted)
     - 940
   * - 5a
     - fills admitted at the east port only with eviction-buffer room
     - 981
   * - 5b
     - and fragments of a line under eviction parked behind the eviction
     - 993
   * - 6
     - same-line fragments parked with one predecessor index (not adopted)
     - 993
   * - 7a
     - egress serves the slice with the most fragments outstanding first
     - 999
   * - 7b
     - and one beat passes the starvation hold
     - 999
   * - 8
     - an eviction waits for the older evictions of its line and for
       finished fragments
     - 999
   * - 9
     - bench correction: the peer sockets keep at most 64 snoops awaiting
       answers
     - 999

Step 1 to 2
-----------

At depth 16 a beat waited in the ingress register on 2,197 of 14,728 window
cycles, every one because its slice was closed (no fragment credit, or the
slice's outstanding limit reached). The plan expected this: a slice that draws
more than its quarter of the snooped lines fills its queue. Raising the depth to 24 broke the run at first (writes reaching memory
before their invalidate responses), because the egress queues, now 40 deep,
advanced their pointers modulo 64. They now wrap at their depth.

Step 2 to 3
-----------

A trace of ``u_slice_nw`` over the window showed where the input queue's head
waited::

    issue 3493, line_blocked 947, action_write 284, set_conflict 24, fq_full 23

The 947 cycles were three episodes of 229, 272 and 446 cycles. The longest was
an update waiting behind the eviction of its own line, whose back-invalidate
answers take a whole peer round trip; the slice's other fragments waited with
it, its credits ran out, and the in-order mesh port stopped. The wait is not
needed: a fill is sent only after the tracker has settled every other copy, so
the eviction cannot bring back dirty data that the fill would miss. Updates now
wait only for older fragments of their line.

Step 4, not adopted
-------------------

Fragments that wait for an older fragment or eviction of their line were
parked in the fragment queue with a predecessor vector, so that they no longer
hold the input queue. Every run passed, and the two line waits of the default
seed were gone, but the figure fell from 957 to 940: with the slices freed, the
bench's tracker got more fills in, which made more entries, more snoops and
more evictions. The stalls that remained were a full eviction buffer (a fill
waits at the head while all four entries await back-invalidate answers, for
345, 150, 116 and 96 cycles) and a full fragment queue. Over 60 seeds the mean
went from 977.4 to 980.2, with 10 seeds better, 3 worse and 47 unchanged. The
change cost 3,139 cells a slice in a generic synthesis, so it was left out.

Step 3 to 5
-----------

A trace of the four slices over the window of the default seed after step 3
(head of the input queue, cycles by the first reason it could not issue)::

    slice  issue  action_write  set_conflict  line_blocked  fq_full  ev_full
    nw     3427   240           21            229           9        1
    ne     3381   206           18            54            0        245

The 245 cycles of ``u_slice_ne`` were one episode: a fill at the head could
not reserve an eviction-buffer entry while all four awaited back-invalidate
answers. Every fragment behind it waited, the slice's four
credits ran out, and the mesh port stopped on the next beat for that slice.
The 229 cycles of ``u_slice_nw`` were a coherent fragment waiting for the
eviction of its own line, which a fill had chosen as victim after the
tracker had filled the line ahead of the write.

Step 5a moves the first wait to the east port. The slice counts a fill's
eviction-buffer reservation from the cycle the fill enters the slice until
its compare finds no victim or its eviction retires, and raises
``update_ready`` only while at most one entry is so committed. Three more
fills can then arrive before the top sees the ready fall (the same round trip
that the input queue's update room allows for), so a fill at the head always
finds an entry and the issue no longer checks for one. The update router
already holds an update until its slice is ready. It no longer counts those
cycles toward the 16 after which beats of the update's partial tag are held,
because otherwise a fill waiting for eviction room held the beat of its own
line in the ingress register, and the mesh port stopped anyway (905 in a
first run). The eviction buffer still drains on peer answers alone, so no
loop through the east port can form.

Step 5b removes the second wait. A fragment whose line is in the eviction
buffer no longer waits at the head. It issues with a fragment-queue
reservation and takes an entry that carries a mask of the evictions of its
line, and is done only once those have left as results, so memory still
receives the writeback first. A fragment that also hits snoops as before.

The first form of 5a ran with a margin of two fills instead of three and
failed two of 40 seeds: an update was taken in the very cycle its line's
back-invalidate left the west port, because the live-line entry is set in
that cycle and the router's compare is registered. The router now also
closes ``tracker_update_ready`` in that cycle. No run of the other forms met
the case.

.. list-table::
   :header-rows: 1

   * - Workload run
     - Step 3
     - Step 5a
     - Step 5b
   * - default seed
     - 957
     - 981
     - 993
   * - seeds 1 to 40, mean
     - 978.5
     - 994.3
     - 996.1
   * - seeds 1 to 40, lowest and highest
     - 932, 998
     - 982, 1000
     - 988, 1000
   * - seeds below 1000
     - 40
     - 39
     - 39
   * - invalidate and back-invalidate snoops, default seed
     - 1020, 65
     - 962, 51
     - 869, 54
   * - updates taken, default seed
     - 1464
     - 1324
     - 1234
   * - slice cells, generic Yosys synthesis
     - 24,481
     - 24,601
     - 24,976

The tracker now waits instead of the mesh, so it gets fewer fills in: the
default seed takes 16% fewer updates and makes 15% fewer invalidate snoops,
which accounts for part of the gain. The generic synthesis counts the slice
before the unread result outputs were removed, which later took it to
23,073 cells. Every bench run passed after step 5b.

Fragments awaiting snoops
-------------------------

The throughput goal applies while at most 64 fragments await peer snoops. We
counted them in the design as the fragment-queue entries of the four slices
whose snoop is not yet fully answered, from the hit to the last response. The
top keeps no record of its own per fragment. Its snoop buffers and response
path only carry snoops and answers of entries that the queues already count.
The bench counts invalidate snoops from the west port until their last
answer, which leaves out hits whose snoop has not yet left and answers still
on their way to the slice, a few fragments.

.. list-table::
   :header-rows: 1

   * - Steady window
     - Step 5, default seed
     - Step 7, default seed
     - Step 7, seeds 1 to 40
   * - mean, fragment queues
     - 18.1
     - 19.0
     - 14.1 to 25.8
   * - peak, fragment queues
     - 65
     - 66
     - 68
   * - cycles above 64, fragment queues
     - 20
     - 21
     - median 21, at most 150, on 39 seeds
   * - peak, bench count
     - 63
     - 64
     - 67

The bench holds its count near 64 by hurrying the oldest snoop once 62 await
answers, but it overshoots: at step 7 its count exceeds 64 on 5 of 40 seeds
(67 on seed 6, 66 on seeds 7 and 35, 65 on seeds 16 and 37), and at step 5 on
4 seeds (69 on seed 18). The design's count exceeds 64 in episodes of 1 to 40
cycles, more than half of them in the first 700 cycles of the window, while
the fills planned ahead of the first requests come in. The mean stays near
19, far below the limit.

Step 6, not adopted
-------------------

A fragment behind an older fragment of its line took a fragment-queue entry
with the index of the youngest such entry, and was done only after that one
had left, so same-line results left in order link by link. An entry kept a
flag for being the youngest of its line, and the same-set stall kept a
fragment from issuing while an older one that could still take an entry was
in the pipeline. That cost 162 flops and 603 cells a slice
(23,676), far less than the 3,139 of step 4. The default seed stayed at 993,
because the 40 cycles that ``u_slice_ne`` had waited went to ``u_slice_nw``,
which now reached its fragment limit for 39 cycles. With step 7 in place the
index changed one seed of 40 (996 to 999), so it was left out.

It showed a fault in step 5b, which is fixed. Two fragments of one line that
follow the same eviction become done in the same cycle, and the result
arbiter picks by position, not age. The same-set stall covered only coherent
fragments in the read and compare stages, so a younger fragment could issue
behind a noncoherent one, or in the cycle in which the older one's entry was
being written, and then overtake it at memory. The stall now covers every
fragment that has reserved an entry, up to the cycle its entry is written.
It adds no flop. No run of the bench had met the case.

Step 5 to 7
-----------

With the same-line wait gone, ``u_slice_nw`` stopped the mesh port at its
fragment limit of 36. A trace of those cycles, taken with step 6 in place,
showed its fragment queue
almost empty and its egress queue 25 to 33 deep, with the other three at 8
to 22. Whenever snoop hits hold results back, egress idles while beats keep
coming, and the backlog that this leaves can only drain when the mesh port
pauses. Served in turn, the slice with the most hits kept the largest share
of it::

    LIM 9475 fq 0 waiting 0 done 0 iq 0 egress 32 22 21 13 credits 15 outstanding 36

Step 7a lets egress serve first the slice with the most fragments
outstanding, which the slice router registers from its counters, and keeps
round robin for the rest. The backlog is shared over the four queues, and no
seed reached the limit again.

Step 7b changes the starvation rule. The updates that waited 16 cycles were
mostly fills retried after a snoop had discarded them, waiting for the write
that snooped them to finish its peer round trip. A beat of the partial tag
held at that point stopped the mesh port for the rest of that round trip (44
to 128 cycles on 6 of 40 seeds at step 5), and holding it did not shorten the update's
wait. Now one more beat of the tag is taken after the 16 cycles, and only the
beats after it are held. Updates still cannot be starved by a stream of
writes to their line, and their wait grows by that one beat's trip south.

.. list-table::
   :header-rows: 1

   * - Workload run
     - Step 5
     - Step 6
     - Step 7a
     - Step 7
     - Step 7 with 6
   * - default seed
     - 993
     - 993
     - 999
     - 999
     - 999
   * - seeds 1 to 40, mean
     - 996.1
     - 996.1
     - 997.8
     - 998.4
     - 998.5
   * - seeds 1 to 40, lowest and highest
     - 988, 1000
     - 988, 1000
     - 985, 1000
     - 990, 1000
     - 990, 1000
   * - seeds below 1000
     - 39
     - 39
     - 33
     - 32
     - 32
   * - slice cells, generic Yosys synthesis
     - 23,073
     - 23,676
     - 23,073
     - 22,387
     - 23,676

Step 7 adds no flop to the slice, and the drop to 22,387 cells comes from the
synthesis, not from the wider stall. Steps 7a and 7b add 124 cells to the
top in the same synthesis with the slices as black boxes (39,870 to 39,994).
All twelve bench runs pass at step 7, and every workload run of the 40
seeds.

Step 7 to 8
-----------

Step 8 closes an ordering fault that the pipeline model found: a second
eviction of a line could leave ahead of a noncoherent fragment parked behind
the first ("Bowerbird-HA specification", section "Ordering and hazards"). An
eviction now waits for the older evictions of its line, and the result
arbiter grants no eviction while a fragment is finished. The default seed
stays at 999. Of seeds 1 to 10 only seed 3 moves, from 999 to 1000, with one
more back-invalidate and one writeback fewer, so their mean goes from 997.9
to 998.0. All twelve bench runs pass. The seeds above 10 were not run.

Step 9, bench correction
------------------------

The goal applies while at most 64 fragments await peer snoops, but the
bench's peer sockets let their own count pass 64. They answered the oldest
invalidate snoop at once when 62 awaited answers, one snoop at a time. In the
steady windows of the default seed and seeds 1 to 40 the count peaked at 62
to 67, above 64 on seeds 6 (67), 16 and 37 (65), and over the whole run also
on seeds 7 and 35 (66). The overshoot came in stretches in which
``snoop_rsp_ready`` stayed low because three dirty lines in the merge buffer
waited for their writes in egress. No answer can retire a snoop then, while
the block goes on sending snoops. The longest such stretch in the 41 windows
lasted 79 cycles, and at most 11 invalidate snoops left during one.

The peers now answer early from 16 below the limit. While N of 48 or more
invalidate snoops await answers, the sockets answer the oldest N - 47 of them
at once, and the link sends those answers ahead of the others. The margin
covers the snoops that can leave while answers are refused (after the change
at most 13 in one stretch, and the longest stretch is 63 cycles) and the
cycle that an answer spends in the port register. The stream, the hit rate,
the update mix and the latency of every answer that is not hurried are as
before. The workload run now prints the count over the steady window with
the figure, and fails when its peak passes 64, because the figure would then
be measured outside the stated condition::

    FIGURE fragments_per_kcycle 999
    INFO invalidate snoops awaiting answers in the window: peak 50, mean 18.5
    INFO invalidate snoops answered early: 488 of 1033

The old bench printed the peak over the whole run only, so its window
figures below come from a copy that also counts over the window and is the
same otherwise. Both columns are with the RTL of step 7.

.. list-table::
   :header-rows: 1

   * - Workload run
     - Before
     - After
   * - default seed
     - 999
     - 999
   * - seeds 1 to 40, mean
     - 998.4
     - 999.0
   * - seeds 1 to 40, lowest and highest
     - 990, 1000
     - 992, 1000
   * - seeds below 1000
     - 32
     - 32
   * - awaiting answers in the window, default seed, peak and mean
     - 63, 18.7
     - 50, 18.5
   * - awaiting answers in the window, seeds 1 to 40, peak
     - 62 to 67
     - 48 to 57
   * - awaiting answers in the window, seeds 1 to 40, mean
     - 13.8 to 25.4
     - 12.8 to 22.8
   * - seeds above 64 in the window
     - 3
     - 0
   * - invalidate snoops answered early, 41 runs
     - 22%
     - 32%

The figure moves within its scatter between seeds, and the mean count hardly
changes. The peak does: the count now stays at 57 or below, so the run no
longer loads the block with 58 to 64 snoops awaiting answers. With fewer
fragments waiting, the workload also no longer fills a slice's fragment
queue. A mutant that lost the dirty flag of
entry 20 in one slice then survived, so the snoop-queue run now gives a dirty
answer to every fragment-queue entry of every slice.

Step 10, six fragment credits
-----------------------------

A fragment credit comes back 4 cycles after the top spends it when the
fragment issues in the cycle it reaches the slice's port register (the
splitter's output register, the slice's port register, its ``frag_credit``
register and the slice router's counter). Any cycle in which the fragment
cannot issue adds one. A trace of ``u_slice_nw`` at step 9 (commit 78923a7)
shows the two stall cycles of the default seed. The router sent four beats in
cycles 9539 to 9542. Two fills issued ahead of them in cycles 9539 and 9541
and wrote their entries in 9542 and 9544, so the first of the four fragments
issued only in 9543 and the fifth beat found no credit in 9543 and 9544::

    cycle  send  fragment in  update in  issue     entry write  credit out  mesh port
    9539   1     0            0          fill      0            0           taken
    9540   1     0            0          -         0            0           taken
    9541   1     1            1          fill      0            0           taken
    9542   1     1            0          -         1            0           taken
    9543   0     1            0          fragment  0            1           stalled
    9544   0     1            1          -         1            0           stalled
    9545   1     0            0          fragment  0            1           taken

Over the windows of the default seed and seeds 1 to 40 the mesh port
stalled for 250 cycles at step 9, every one for want of a credit toward the
beat's slice. We sorted them by what held the slice's head in that cycle and
the eight before. In 186 cycles a fragment waited for an older fragment of
its line (seeds 1, 32 and 39), in 47 a fill had taken two issue cycles, and
in 17 a fill had also shared its set with the next fragment, which stalls
that fragment for two more cycles.

Commit e077420 puts the change in the design. The input queue now has
``FRAGMENT_CREDITS`` = 6 fragment entries, the 4 of the loop and one for each
of a fill's two issue cycles. It keeps its 4 update entries and its margin
of 3, so it has 10 entries and its pointers wrap at 10. The queue's pointers
and count take their widths from its entries, and the slice router's credit
counters theirs from the constant, which keeps them at 3 bits. The slice's
count of credits owed is still written 3 bits wide. Assertions hold the
fragments in the queue to the credits, the credits owed to 6, and the router
to sending only with a credit and holding no more than 6. On an earlier copy
of the same RTL, eight credits recovered seed 2 alone (mean 999.85, seed 1
still at 994), so we kept six.

The pipeline model now has 6 credits and an input queue of 9. Its cover asks
for an update behind four fragments rather than behind all six, and the run
without separate room for updates keeps 4 credits and a queue of 4. On an
earlier copy of the same RTL that run found no overflow with 6 credits in 19
million states. ``make model`` at e077420 passes its five checks, and its
eighteen runs that must fail still find their faults::

    pipeline: 10050505 states, 17296403 rules fired in 120s.
    pipeline_input_queue_of_four: found after 66825 states, 82535 rules fired in 0s.

The figures below are from the sign-off bench built at e077420 (``make
bench``, then ``make workload-seeds``) and, for the stall cycles, from a copy
of that bench with a monitor of the ports and slice heads added. The step 9
column is from the same measurements on the RTL of commit 78923a7. We
repeated them there and got the same figures, except the cell count (below).
The column gives a mean of 998.9 with 31 seeds below 1000, where the record of step 9
gives 999.0 and 32.

.. list-table::
   :header-rows: 1

   * - Workload run
     - Step 9
     - Step 10
   * - default seed
     - 999
     - 1000
   * - stall cycles in the window, default seed
     - 2
     - 0
   * - seeds 1 to 40, mean
     - 998.9
     - 999.83
   * - seeds 1 to 40, lowest and highest
     - 992, 1000
     - 994, 1000
   * - seeds below 1000
     - 31
     - 2
   * - stall cycles, 41 windows, a fragment waiting for its line
     - 186
     - 75
   * - stall cycles, 41 windows, a fill ahead
     - 47
     - 0
   * - stall cycles, 41 windows, a fill sharing the next fragment's set
     - 17
     - 2
   * - awaiting answers in the window, seeds 1 to 40, peak
     - 48 to 57
     - 48 to 60
   * - slice flops, generic Yosys synthesis
     - 4,866
     - 4,964
   * - slice cells, generic Yosys synthesis
     - 23,363
     - 24,482 (earlier copy)

For step 10 the script prints these lines, among the 40 seeds' figures::

    seed 1: 994
    seed 2: 999
    mean 999.83 over 40 seeds
    lowest 994 (seed 1)
    seeds below 1000: 2, 1 (994), 2 (999)

Two seeds remain below 1000, and a trace at e077420 shows why. On seed 1
``u_slice_nw`` holds a coherent fragment at the head of its input queue for
89 cycles (4527 to 4615) behind an older fragment of its line, which awaits
its peer answers. That fragment and the five behind it hold all six credits,
which cover the first 14 cycles of the wait, and the mesh port then stops for
75. On seed 2 two fills each shared their set with the fragment behind them
in runs of seven beats to ``u_slice_nw`` (cycles 4717 to 4724 and 7999 to
8006). Each cost four issue cycles (the fill's lookup, two cycles of the
same-set stall and the entry write) and one stall cycle at the mesh port.
The line waits of seeds 32 and 39 did not recur. The count of snoops
awaiting answers peaked at 60 on seed 18, still below the bench's limit of
64.

The flops are exact. The two more fragment entries and the wider queue
pointers add 98, which takes the slice's 16 chains from at most 305 flops to
310 or 311, against the limit of 360. The cell counts depend on the
synthesis, and the step 10 figure is from the earlier copy. Our own generic
synthesis (Yosys 0.69 with the slang front end, the slice alone with its
macros as black boxes) gives the same flops, and 23,174 cells at 78923a7 and
23,840 at e077420, so the cell figure says little about area.

Both sign-off configurations pass their lock, design and bench checks at
e077420, and the no-snoop latency (``make latency``) is 6 cycles on every
slice against the bound of 7. Coverage and mutants were run at both levels
and pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``snoop_slice``
     - 99.5%
     - 98.9%
     - 29 of 30
     - 20 of 20
   * - ``bowerbird``
     - 99.8%
     - 99.3%
     - 28 of 30
     - 20 of 20

The two survivors of the top hold the synchronized core reset at 1 in the
top BIST engine's compare register and in the acknowledge unit, and the
slice's holds bit 4 of the fragment queue's snoop index at 0. None of them is
in the logic that this step changed.

The four-state reset check (``make reset-xcheck``) fails at e077420 before
it simulates. Icarus 13 does not parse the implication in the slice router's
new assertion that a fragment goes only with a credit::

    rtl/fragment_router.sv:67: syntax error
    rtl/fragment_router.sv:67: error: Error in property_spec of concurrent assertion item.
    XCHECK FAIL: compile

The same check passes at 78923a7 (``XCHECK PASS after 1344 core cycles``).

The gate simulations were not run. The slice's layout is being rebuilt with
this RTL, so its utilization, timing and scan chains are not yet known. The
slice's worst setup path at slice-route-6 ended at the input queue's read
pointer with 0.6 ps to spare, and the queue's head multiplexer now has 10
inputs, so that path needs the new run.

Open
----

At e077420 the default seed and 38 of seeds 1 to 40 read 1000 with no stall
cycle in the window. What remains:

- Seed 1 reads 994. A fragment waits behind an older fragment of its line
  for a whole peer round trip, which no credit count covers. Only a way for
  such fragments to leave the input queue would, as steps 4 and 6 tried, and
  neither was adopted.
- Seed 2 reads 999, from two fills that each share their set with the next
  fragment in a run of seven beats to one slice.
- The reset check does not compile at e077420, because of the new assertion
  in the slice router.
- The slice's layout, timing and scan chains at 10 input-queue entries, and
  the gate simulations, are still to be run.

Starvation park and the rewrite workload
----------------------------------------

The starvation hold let one beat of a starving update's partial tag pass and
held the next in the ingress register until the update was taken. Behind a
write awaiting a 300-cycle answer, two 1-byte writes of the update's partial
tag and a 4 KB write of other lines took 346 to 347 cycles for 66 beats. At
a164aba the splitter parks up to two such beats beside the mesh port, and the
bench case in ``line_waits`` takes the 66 beats in 66 cycles in each of its
three forms (other lines of the partial tag, the line itself noncoherent, the
line itself coherent).

The egress change of the same commit, which writes an eviction's dirty line
south as soon as it is in, first gave the eviction's result a stage-A slot of
its own. The workload's default seed then read 998 (12,531 beats in 12,546
cycles), and with the result released beside the grant it reads 1,000 again.

The rewrite workload (``make rewrite-workload``) sends 1,000 requests of 256
bytes to 4 KB over four 4 KB regions, each line written again about every
256 cycles while peers answer after 260 to 463 cycles, with fills of the
written lines on offer in about 30% of cycles. Seeds 1 to 8, bench at
90f2fe4 and on the RTL before the park:

.. list-table::
   :header-rows: 1

   * - Seed
     - Parked (90f2fe4)
     - Lowest window
     - Longest stall
     - Held (before a164aba)
     - Lowest window
     - Longest stall
   * - 1
     - 983
     - 757
     - 187
     - 964
     - 540
     - 223
   * - 2
     - 981
     - 797
     - 125
     - 962
     - 716
     - 284
   * - 3
     - 990
     - 826
     - 171
     - 979
     - 504
     - 223
   * - 4
     - 980
     - 785
     - 212
     - 951
     - 599
     - 239
   * - 5
     - 967
     - 475
     - 302
     - 944
     - 446
     - 358
   * - 6
     - 983
     - 821
     - 175
     - 962
     - 631
     - 252
   * - 7
     - 984
     - 817
     - 180
     - 972
     - 776
     - 224
   * - 8
     - 991
     - 867
     - 131
     - 970
     - 655
     - 325

The means are 982.38 and 963.00. At most 6 snoops awaited answers, so the
throughput target applies, and it is missed (design review R45). A probe
bound into the splitter in scratch builds, not kept, classified the refused
cycles: before the park every one was the starvation hold; with the park the
longest stall is a third beat of the partial tag waiting in the ingress
register in 7 of 8 seeds, and a full request tracker in seed 6 (45 to 535
refused cycles a seed), because parked beats keep their requests live.

A probe in scratch copies of the RTL, not kept, made the park a queue of 4
and of 8 entries with the same order rules (at 2 entries it reproduced the
figures above exactly). All 12 runs passed on seed 1 at both depths. The
rewrite workload's seeds 1 to 8 then read a mean of 990.13 at 4 entries
(lowest window 745, longest stall 253 cycles) and 988.63 at 8, where at most
5 entries were ever used. With 4 entries 84% of the stalled cycles have all
16 request entries live, 2% a full park and 13% a parked beat sent ahead of
the ingress register: requests complete in arrival order, and parked beats
keep theirs open while the update waits on the same peer round trip. Yosys's
generic counts of the splitter and the live-line table together grow by 742
cells at 4 entries and 2,824 at 8. No timing was run on the probe.

A second scratch probe, not kept, added 32 request entries to the 4-entry
park (a 5-bit request index through the splitter, the live-line table,
egress's write tag, the acknowledge unit and the completion unit; the bench
needed no change, and all 12 runs passed on seed 1 with the workload at
1,000). Seeds 1 to 8 then read 998, 998, 998, 998, 995, 998, 998 and 998
(mean 997.63, steady-window ratios 995.94 to 998.97), lowest windows 925 to
993, and the longest stalls 3 to 4 cycles except 65 on seed 5. No cycle
waited for a request entry (at most 23 were open). What remained were
parked beats sent ahead of the ingress register (49 to 89 cycles a seed, in
runs of at most 4), since a parked beat takes a send cycle after it took a
port cycle, and on seed 5 a full park while the update waited on a
live-line match.
