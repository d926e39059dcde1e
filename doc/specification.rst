Bowerbird-HA specification
==========================

Bowerbird-HA is the write splitter of one server home agent. It accepts
coherent and noncoherent posted I/O writes of up to 4 KB from the mesh, cuts
them into 64-byte line fragments and looks every coherent fragment up in a
snoop filter. When the filter records peer-socket holders of the line, the
block invalidates them, merges any dirty line that comes back under the
write's byte enables, and then writes the line to the memory controller. A
line that the filter does not track sends no snoop off the socket. Read-tracker
updates keep the filter current, and an allocation that needs a victim evicts
it with back-invalidate snoops.

The die carries 12 home agents, one per DDR5-8000 channel, and this block
runs on its channel's quarter-rate clock of 1.0 GHz. It is built in ASAP7 with
OpenROAD-flow-scripts and holds about 152,000 cells and 41 SRAM macros. What
is seen at the ports and registers is given in the "Bowerbird-HA interfaces"
document and is not repeated here.

Figures marked *estimate* rest on the abstract views of ``fakeram7_256x34``
and ``fakeregfile_128x64`` (one Liberty view with constant tables, and a LEF
without a real array behind it).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells (first synthesis)
     - Macros
     - Signal layers
   * - top
     - ``bowerbird``
     - 1
     - 38,644
     - 9 ``fakeregfile_128x64`` (two-port)
     - M1 to M7
   * - partition
     - ``snoop_slice``
     - 4 (``u_slice_nw``, ``u_slice_sw``, ``u_slice_ne``, ``u_slice_se``)
     - 28,388 each
     - 8 ``fakeram7_256x34`` each
     - M1 to M5

The slice is hardened once and placed four times, so every copy has the same
layout, timing model and scan chains. At ``FRAGMENT_QUEUE_DEPTH`` = 24 the
slice synthesizes to 28,381 cells with 4,866 flops, LVT only, and the top to
38,644 cells with 11,767 flops, with the slices and macros as black boxes
(the flow's synthesis, of the slice at commit 74706b3 and of the top at
6b871fc). The planning estimates were 23,000 cells a slice and 18,000 for
the top. A fragment-queue depth of 24 costs the
slice 3,944 cells over a depth of 16, and the top was 55,009 cells before its
clock gates went in. The figures above are the planned sizes from now on.
Function was neither cut nor padded to meet the estimates. Slice index ``s`` equals
``addr[9:8]`` and names the copies in the order ``u_slice_nw`` (0),
``u_slice_sw`` (1), ``u_slice_ne`` (2) and ``u_slice_se`` (3), which is also
the order of the BIST fail bits and of the scan ports.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Enters
     - Reaches
   * - ``clk``
     - 1.0 GHz, shared with the memory controller
     - south edge
     - every core flop, the 41 macros and the four slices
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
     - east edge
     - the APB slave and its side of the register crossing

The top's tree for ``clk`` is rooted at the south pin and climbs the spine.
It treats each slice's ``clk`` pin as a sink whose latency is the slice's own
insertion delay (from the slice's timing model), so the port registers on both
sides of a slice boundary are clocked within 30 ps of the mean arrival.

The top has 403 clock gates, one for each bank of 8 or more bits that loads
under one enable: the ingress beat register, the live-line table entries, the
request entries, the snoop buffers, the merge lines, the egress queue entries,
the register read data and the BIST count and fail registers. Each is a
``clock_gate`` wrapper around the kit's ``ICGx1_ASAP7_75t_L``, with its test
enable tied to ``scan_enable`` so that every flop shifts in scan. The slice has
no clock gates.

No gate clocks more than 64 registers. The ingress beat register and each
merge line are wider, so each is clocked through one gate per write-buffer
column (64 bits of data). The beat register has one more gate for its byte
enables and one for its request fields, and each merge line one for its key.
The gates of one bank share its enable. A gate of this size fits one leaf
region of the top's tree (about 110 sinks), whereas a gate for a whole
520-bit or 636-bit bank had a subtree of its own three to four buffers deep
along the spine.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``apb_clk``
     - ``test_mode``
     - ``scan_enable``
     - What is timed
   * - ``func``
     - 1.0 GHz
     - 100 MHz
     - 0
     - 0
     - functional paths, with the 60 ps margin on macro paths
   * - ``bist``
     - 1.0 GHz
     - 100 MHz
     - 0
     - 0
     - the BIST engines' paths through the collars, at speed
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1
     - 1
     - scan shift through every chain

Both levels are timed in all three modes. The crossing between ``apb_clk``
and ``clk`` is a four-phase request and acknowledge on level signals through
two-flop synchronizers, with the address and data held steady while the
request is up. The core's answer (read data and error) is held in registers
without reset from the rise of the acknowledge until the core serves the
next request. Its paths are bounded by a maximum delay, not timed as
synchronous paths.

Resets
------

``rst_n`` (core) and ``apb_rst_n`` are active low. Each enters a reset
synchronizer in its own domain that asserts its output at once and releases
it on the second clock edge after the pin rises. In ``test_mode`` the
synchronizers pass the pin straight through. These two synchronizers hold the
only flops with an asynchronous reset. Every other flop has a synchronous
reset on a synchronizer output, or no reset (pass-through, write-buffer and
merge-buffer data, queue payloads, the register crossing's answer). The
port-visible behaviour is in the "Resets" section of "Bowerbird-HA
interfaces". Inside the block a reset acts as follows.

**Core reset alone** (``rst_n`` low, ``apb_rst_n`` high)

- The synchronizer output falls with ``rst_n`` and gates the seven ready and
  valid outputs low without a clock edge.
- On the following ``clk`` edges every core flop with a reset is cleared.
  Each slice's ``rst_n`` is the synchronizer output registered once in the
  spine, so the slices enter and leave reset one cycle after the top. The
  top ignores slice outputs and neighbour credits while its own reset is
  asserted.
- Every request, slot, fragment, snoop, response, credit count, eviction,
  filter entry and the ``update_seen`` flag is dropped. A running BIST is
  abandoned, and ``STATUS``, ``BIST_FAIL_SLICES``, ``BIST_FAIL_TOP`` and
  ``BIST_CYCLES`` read zero. Macro contents are not cleared by the reset
  itself.
- The pass-through registers have no reset and keep passing ``pass_in`` to
  ``pass_out`` as long as ``clk`` runs.
- The core synchronizer's output is also synchronized into ``apb_clk``.
  While that copy is low, every access to a core register ends in its first
  access cycle with ``apb_pslverr`` and both sides of the crossing are
  cleared. The core synchronizer's output falls without a ``clk`` edge, so
  this also holds with ``clk`` stopped. ``ID`` stays readable.
- That copy falls one to two ``apb_clk`` cycles after ``rst_n``, and until
  then the APB side can complete an access with the core's answer. The
  crossing therefore offers the core registers no access while the core is
  in reset, and the answer registers keep their value through the reset.
  They are loaded again only when the core serves the next request.
- After release each slice writes all 256 sets of its 8 ways to zero and
  clears its NRU bits, which takes 257 cycles. It then pulses ``frag_credit``
  six times and raises ``update_ready`` and ``bist_ready``. The top raises
  ``mesh_req_ready`` and ``tracker_update_ready`` once every slice has done
  so, about 260 cycles after the release and within the 300 allowed. West and
  south credits are counted from zero as the neighbours grant them again.

**APB reset alone** (``apb_rst_n`` low, ``rst_n`` high)

- The APB slave and the APB side of the crossing are cleared. The core side
  of the crossing has no APB reset. It finishes an access that has reached
  it and returns to idle a few ``clk`` cycles after the APB side drops its
  request. The APB side drops it at its first ``apb_clk`` edge in reset, so
  with ``apb_clk`` stopped the core side waits for that edge.
- An access in flight is dropped without a response. A write whose request
  had already reached the core keeps its effect, and one that had not has
  none. Software reads ``STATUS`` after the reset to tell which.
- The core registers keep their values. Traffic and a running BIST go on.
- The first access after the release is served normally.

Address and entry format
------------------------

A channel-local byte address is 40 bits.

======================  ==================================  ===========
Field                   Bits                                Use
======================  ==================================  ===========
line                    ``addr[39:6]`` (34 bits)            fragment, snoop and write address
slice                   ``addr[9:8]``                       slice index ``s``
set                     ``{addr[15:10], addr[7:6]}``        256 sets a slice
tag                     ``addr[39:16]`` (24 bits)           stored in the entry
partial line tag        ``line[11:0]``                      live-line table
======================  ==================================  ===========

A filter entry is ``{tag[23:0], state[1:0], presence[7:0]}``, 34 bits, one
macro word. The states are 00 invalid, 01 shared (clean in every holder), 10
owned (one holder, possibly dirty) and 11 unused. A word left at zero by the
init sweep or by BIST is therefore invalid. The presence vector has one bit
for each of the 8 peer sockets. The entry changes on an update follow the
table "Filter entry after an update" in "Bowerbird-HA interfaces", section
"Read-tracker updates", which also gives the not-recently-used (NRU) rule and
the victim choice.

Units
-----

The top sits in the spine, listed here from north to south.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ingress
     - North port registers. Takes the header on a request's first beat. Each
       beat carries one line-aligned line with its byte enables.
   * - splitter
     - Makes one fragment per beat and cycle (line, enables, request index,
       slot). Allocates a slot from a 128-entry free list and writes the line
       and enables into the write buffer at that slot. The slot keeps only
       the line's 12-bit partial tag and the 4-bit request index.
   * - write buffer
     - 128 line slots in 8 data macros of 64 bits and one byte-enable macro.
       Ingress alone uses the write port, egress alone the read port.
   * - live-line table
     - 144 partial line tags: one for every live slot (set at the splitter,
       cleared when the write goes south) and one for every outstanding
       eviction (4 a slice, set when the back-invalidate snoop leaves,
       cleared when the eviction result passes egress).
   * - completion unit
     - 16-entry request tracker. Each entry keeps its request's first line.
       Counts each request's fragment results and memory acknowledgements and
       completes requests in arrival order.
   * - slice router
     - Sends every fragment to slice ``addr[9:8]`` on that slice's credits,
       with at most ``FRAGMENT_LIMIT`` = ``FRAGMENT_QUEUE_DEPTH`` + 12 = 36
       fragments outstanding a slice from send to egress pop. Names the slice
       with the most fragments outstanding to egress, registered.
   * - snoop arbiter
     - Round robin over the four slices. One 96-bit multicast snoop a cycle
       on west credits, with its 8-bit target vector and the tag below. The
       grant is registered: it is chosen a cycle ahead from the state that
       the buffers, credits and eviction ids load.
   * - response unit
     - Beside the write buffer. Routes each response header to its slice by
       its tag. Keeps dirty lines in a 4-line merge buffer in flops, keyed by
       slot or by eviction, which only egress drains. ``snoop_rsp_ready`` is
       registered and falls while fewer than two merge lines are free, for
       clean and dirty responses alike.
   * - update router
     - Holds each east update with ``tracker_update_ready`` low, compares its
       registered line with the live-line table and with the splitter's
       current fragment, and takes it only when nothing matches. After 16
       waiting cycles the splitter parks the beats of its partial tag in two
       park registers. Sends it to
       slice ``addr[9:8]`` no later than any fragment taken after it. Takes
       at most one update in 3 cycles, the rate at which updates offered
       without a break are taken. An update of the reserved kind 11 is taken
       and dropped here ("Bowerbird-HA interfaces", section "Read-tracker
       updates").
   * - egress
     - One queue of 40 entries a slice for fragment and eviction results,
       served on ``mem_wr_credit``, first the slice that the slice router
       names, then any dirty answer to a back-invalidate in the merge
       buffer, and otherwise round robin. Rebuilds a fragment's line
       from its request's first line and the slot's partial tag, reads the
       slot's data and enables, and merges any dirty data held for the slot
       under not(enables) with an all-ones mask. Otherwise the mask is the
       beat's enables. Frees the slot and its live-line entry when the write
       goes south. An eviction's result leaves its queue beside the grant,
       without a credit, once the eviction's dirty line has gone, and frees
       the eviction and its live-line entry.
   * - acknowledge
     - Takes south acknowledgements and passes each request's count to the
       completion unit. Acknowledgements of eviction writebacks are not
       counted.
   * - control
     - APB slave on ``apb_clk`` with the ``ID`` register, the register
       crossing, the core registers, the BIST controller and the top BIST
       engine.
   * - pass-through
     - Two register stages from ``pass_in`` to ``pass_out``, the first near
       the north edge and the second near the south edge.

A request spans at most 65 lines, so a fragment's line lies less than 4,096
lines above its request's first line. Egress therefore takes the first line's
upper 22 bits, adds one when the low 12 bits have wrapped between the first
line and the fragment, and appends the slot's partial tag. The slices therefore return neither line nor
request with a result.

The top tags its snoops and memory writes so that responses and
acknowledgements find their owner without a search.

.. list-table::
   :header-rows: 1

   * - Tag
     - Bits
     - Content
   * - snoop, ``snoop_data[63:43]``
     - ``[1:0]``
     - slice
   * -
     - ``[2]``
     - kind, 0 fragment, 1 eviction
   * -
     - ``[7:3]``
     - the slice's ``snoop_index``
   * -
     - ``[14:8]``
     - the fragment's slot, or for an eviction the top's eviction id in
       ``[9:8]``
   * - memory write, ``mem_wr_command[41:34]``
     - ``[7:0]``, fragment
     - ``{0000, request}``
   * -
     - ``[7:0]``, eviction writeback
     - ``{1, 000, slice, eviction id}``, whose acknowledgement is not counted

The slice, ``snoop_slice``, contains these units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - port registers
     - A flop on every input and behind every output.
   * - input queue
     - 10 entries in arrival order ahead of the lookup pipeline, 6 for
       fragments (one for each of the top's credits) and 4 for updates, and
       a head register that holds a copy of the oldest entry.
   * - lookup pipeline
     - Issue arbiter, 8 way macros behind their BIST collars, read register,
       compare and way select, action.
   * - fragment queue
     - ``FRAGMENT_QUEUE_DEPTH`` entries. A coherent fragment reserves one at
       issue, gives it back if it misses, and holds it from the hit to its
       last response. A fragment of a line that has an eviction or an older
       fragment in the slice also takes one and holds it until those have
       left. An entry records the youngest older fragment of its line.
   * - NRU array
     - 256 x 8 flops. The victim is the lowest invalid way, else the lowest
       way whose NRU bit is clear.
   * - eviction buffer
     - 4 victims awaiting back-invalidate responses. A fill reserves an entry
       when it enters the slice and gives it back if it needs no victim. An
       entry records the older evictions of its line and is done only after
       they have left.
   * - snoop unit
     - Sends the snoops of hits and evictions in order. A snoop held back
       for an older entry of its line joins the order once nothing of its
       line is ahead ("Ordering and hazards").
   * - init sweep
     - After reset writes all 256 sets invalid. The ports stay closed until
       it ends.
   * - BIST engine
     - March C- on all 8 macros at once, one fail bit a macro.

Slice ports
-----------

Every slice input goes into a port register and every output leaves from
one, and the top drives and samples them from its own flops. A signal
between the two levels therefore takes one spine cycle each way, on top of
the port register. All slice flops have a synchronous reset on ``rst_n``, or
none. Directions are the slice's.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Dir
     - Width
     - Meaning
   * - clock
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; the top's synchronized core reset, registered in the spine
   * - fragments
     - ``frag_valid``
     - in
     - 1
     - a fragment, sent only with a credit
   * -
     - ``frag_coherent``
     - in
     - 1
     - 1 coherent, 0 noncoherent
   * -
     - ``frag_line``
     - in
     - 34
     - ``addr[39:6]``
   * -
     - ``frag_slot``
     - in
     - 7
     - write-buffer slot
   * -
     - ``frag_credit``
     - out
     - 1
     - one pulse returns one credit
   * - updates
     - ``update_valid``
     - in
     - 1
     - one-cycle strobe, one an update
   * -
     - ``update_kind``
     - in
     - 2
     - 00 shared fill, 01 owned fill, 10 clean drop
   * -
     - ``update_socket``
     - in
     - 3
     - socket concerned
   * -
     - ``update_line``
     - in
     - 34
     - line address
   * -
     - ``update_ready``
     - out
     - 1
     - room for 3 more updates, and an eviction-buffer entry for 3 more fills
   * - snoops
     - ``snoop_valid``
     - out
     - 1
     - one-cycle strobe, one a snoop
   * -
     - ``snoop_eviction``
     - out
     - 1
     - 0 write-invalidate for a hit, 1 back-invalidate for an eviction
   * -
     - ``snoop_line``
     - out
     - 34
     - line address
   * -
     - ``snoop_targets``
     - out
     - 8
     - the entry's presence vector
   * -
     - ``snoop_index``
     - out
     - 5
     - fragment-queue entry, or eviction-buffer entry in bits 1:0
   * -
     - ``snoop_slot``
     - out
     - 7
     - the fragment's slot, zero for an eviction
   * -
     - ``snoop_ready``
     - in
     - 1
     - the top has room for 3 more snoops
   * - responses
     - ``response_valid``
     - in
     - 1
     - one peer response, at most one a cycle
   * -
     - ``response_eviction``, ``response_index``
     - in
     - 1, 5
     - the entry answered, as in the snoop
   * -
     - ``response_socket``
     - in
     - 3
     - the socket that answered
   * -
     - ``response_dirty``
     - in
     - 1
     - the answer carried dirty data, now in the merge buffer
   * - results
     - ``result_valid``
     - out
     - 1
     - one result, at most one a cycle
   * -
     - ``result_eviction``
     - out
     - 1
     - 0 fragment, 1 eviction
   * -
     - ``result_slot``
     - out
     - 7
     - the fragment's slot, zero for an eviction
   * -
     - ``result_index``
     - out
     - 2
     - eviction-buffer entry
   * -
     - ``result_dirty``
     - out
     - 1
     - a dirty response arrived for it
   * - BIST
     - ``bist_start``
     - in
     - 1
     - one-cycle start pulse
   * -
     - ``bist_ready``
     - out
     - 1
     - init sweep ended and no run active
   * -
     - ``bist_done``
     - out
     - 1
     - low from start to the run's end, then high until the next start
   * -
     - ``bist_fail``
     - out
     - 8
     - one bit a way, valid while ``bist_done`` is high
   * - test
     - ``test_mode``, ``scan_enable``
     - in
     - 1, 1
     - test control
   * -
     - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - the slice's chains

The slice has 212 pins, 116 in and 96 out. The top rebuilds a result's line
and request from the slot or the eviction id, so the slice returns neither.

**Fragments** flow on credits. The input queue has 10 entries, 6 of them for
fragments and 4 for updates, and after reset the top holds no credit. The
slice pulses ``frag_credit`` once for each of the 6 fragment entries when its
init sweep ends, and then once each time a fragment leaves the input queue,
into the lookup pipeline or, for a noncoherent fragment, past it. The count
is derived in "Sizing". Noncoherent fragments keep their place in the queue,
skip the macro access, and follow older fragments and evictions of their
line as coherent fragments do.

**Updates** are one-cycle strobes with no handshake. The top may send one in
any cycle in which the ``update_ready`` it samples is high, and at most one
every two cycles. The slice holds ``update_ready`` high only while it has
room for 3 more updates. That covers the round trip of the registered ready
(the slice's output register, a spine cycle, the top's input register), in
which up to 3 updates can already be on their way. For the same reason it
holds ``update_ready`` high only while its eviction buffer can take a victim
for 3 more fills besides every fill that it has already received and not yet
settled, that is while at most one of the 4 entries is committed. A fill
commits an entry from the cycle it enters the port register until its
compare finds no victim or its eviction retires. A fill at the head of the
input queue therefore always finds eviction room, and the wait for room
falls on the read tracker at the east port rather than on the mesh. Updates join the input
queue in order with the fragments, and an update that arrives in the same
cycle as a fragment is ordered first. ``update_ready`` is low in reset,
during the init sweep and during BIST.

**Snoops** are one-cycle strobes as well. The slice may send one a cycle
while the ``snoop_ready`` it samples is high. The top buffers a few snoops a
slice and holds ``snoop_ready`` high only while it has room for 3 more, for
the same round trip. It lowers ``snoop_ready`` when the west port has no
credit, and when it has no eviction bookkeeping left for that slice (then for
every kind of snoop).

**Responses** have no backpressure. The top sends one for each peer response,
at most one a cycle a slice, and the slice always takes it. A fragment-queue
or eviction-buffer entry is done when every socket in its target vector has
answered. Dirty data stays in the top's merge buffer.

**Results** have no backpressure and leave at most one a cycle. Every
fragment gives exactly one result. A noncoherent fragment or a coherent miss
gives it right after its pass through the pipeline, and a hit gives it once
all its responses are in. Every eviction gives exactly one result once all
its responses are in, dirty or not. The top writes an eviction's dirty line
back as soon as its dirty answer is in, and the result only frees the
eviction. A slice's results leave in the order in which egress must write
them, so results of one line never overtake each other. An eviction's result
waits for the older evictions of its line, and for every fragment that has
finished, as "Ordering and hazards" explains. The top's egress queue
for a slice has ``FRAGMENT_QUEUE_DEPTH`` + 16 = 40 entries (the fragment
limit of the slice router plus the slice's 4 evictions), so it can always take
a result.

**BIST.** The top sends ``bist_start`` only while nothing is live in any
slice. A run leaves every word of every way at zero, since March C- ends on a
read of zeros, so every entry is invalid afterwards. The slice also clears its
NRU bits and returns to idle. The top keeps the 6 fragment credits that it
holds, and the slice does not send them again.

**Test.** The flow stitches the chains after synthesis. In the RTL
``scan_out`` is tied low and ``scan_in`` is unread.

Pipeline and the 7-cycle bound
------------------------------

A fragment that needs no snoop must go from the splitter's output register to
its result register in at most 7 cycles without contention. Cycle 0 is the
fragment in the splitter's output register.

====  ===========================================  =======================================
Edge  Register                                     Path into it
====  ===========================================  =======================================
1     slice input port register                    one spine cycle, to near and far slices alike
2     macro samples the address                    issue arbiter (bypassed when the queue is empty) and collar mux
3     read register, 8 x 34 bits                   218 ps read (*estimate*), wire
4     compare and way-select result register       tag compare from registered read data
5     slice output port register                   action and result select
6     top result register in the completion unit   one spine cycle
====  ===========================================  =======================================

The fragment reaches its result register at edge 6, one cycle inside the
bound. Edges 1 and 6 cross the spine from flop to flop, with nothing but a
mux on the way, so that the near and the far slices take the same time. A
noncoherent fragment moves through the same stages with the macro enables
low, which keeps the result order of one line without a separate path.

Entry writes (clear on a hit, allocation, NRU update) are decided at edge 4
and take the macro port in the next cycle. The macros have a single port, so
the cycle of an entry write blocks every issue. The head of the input queue
comes from a register that copies the oldest entry and follows its writes,
and the next copy is chosen by the issue decision itself, so the hazard
checks and the issue start from a flop rather than from the 10-entry
multiplexer (slice-route-11 missed setup by 26 ps on that path). The head
also waits while a lookup of its set is in the read or compare stage, so no
lookup reads a stale entry and two allocations never pick the same victim. A
noncoherent head takes the same stall, because a fill ahead of it may evict
its line. A fragment that has reserved a fragment-queue entry, noncoherent or
not, also holds its set until the cycle in which its entry is written, so
that the next fragment of its line finds it in the queue ("Ordering and
hazards"). A 4 KB stream gives each slice 16 distinct sets, so the stall
costs little in streaming.

The macros read the head's set before the hazard checks have settled, which
keeps the line compares off the macro input paths, and a read whose operation
does not issue is dropped. Whether a coherent fragment hits, and whether a
fill needs a victim, is known only after the compare. A coherent fragment, or
a fragment of a line in the eviction buffer or the fragment queue, therefore
issues only with a fragment-queue entry reserved, and gives it back if it
neither hits nor still follows anything of its line at the compare. A fill
holds an eviction-buffer entry from its arrival at the slice (see "Slice
ports") and gives it back if it needs no victim.

Ordering and hazards
--------------------

These rules close the hazards listed in "Bowerbird-HA design review".

**One line, in order.** No fragment waits at the head of the input queue for
its own line. A fragment whose line has an eviction in the eviction buffer,
or an older fragment in its pipeline or fragment queue, takes a
fragment-queue entry that follows them. The entry records the eviction
entries of its line and the youngest older fragment of its line, drops each
as its result leaves, and is done only when none is left and every socket it
snooped has answered. The same-set stall (below) makes sure the older
fragment is in the queue before the younger one's lookup, and the lookup
drops the older one from what it carries if that one retires meanwhile. The
slice's results leave through its own egress queue in that order, so memory
receives the writes to one line in the order their beats were taken. An
eviction's writeback leaves from the merge buffer as soon as its dirty answer
is in, and the eviction's result follows it, so memory receives the writeback
before any write that followed the eviction, coherent or not. An eviction
of a line that a noncoherent write does not follow can write back before or
after that write (R42 in "Bowerbird-HA design review"). Writes to different
lines reach memory in any order.

A fragment that hits while something of its line is ahead of it clears the
entry at once, but its snoop is held back until nothing of its line is left
ahead. An eviction behind an older eviction of its line holds its
back-invalidate back in the same way. Each such entry owes one snoop, and the
snoop unit queues one owed snoop in any cycle in which the lookup gives it no
new one, evictions first. A dirty answer therefore arrives only for an entry
with nothing of its line ahead, which is done once its answers are in
("Responses cannot deadlock").

A noncoherent fragment parked behind an eviction does not read the filter.
When a fill that passed the eviction has allocated the line again, the entry
therefore stays in place, and a later fill can evict the line a second time
while the fragment still waits for the first eviction. An eviction entry
records the older evictions of its line when it is written and is done only
once they have all left, and the result arbiter grants no eviction in a cycle
in which a fragment is done. The parked fragment is done from the cycle after
the last eviction it follows has left, so it is done no later than the
second eviction and its result leaves first. Two evictions of one line also
leave in the order they were made. A coherent fragment cannot meet a second
eviction this way, because its lookup clears an entry that was allocated
again, and the live-line table holds every later fill of the line until the
fragment's write has gone south. A fragment that follows no eviction never
waits for one, so the arbiter's rule holds an eviction back only while
finished fragments wait for the result port.

The result arbiter grants finished entries by position and not by age. Two
fragments of one line are never done together, because the younger is done
only from the cycle after the older has retired. The same-set stall covers
every fragment that has reserved a fragment-queue entry until its entry is
written, so the younger fragment always finds the older one in the queue.

An update waits only for older fragments of its line, which the top's
live-line table already keeps out of the slice, and a fill waits at the east
port for eviction room ("Slice ports"). It does not wait behind an eviction
of its own line. The tracker sent the fill only after it had settled
every other copy, so the eviction cannot bring back dirty data that the fill
would miss. Holding the update there kept the slice's input queue, and with it
the mesh port, stopped for a whole peer round trip.

**Updates against live writes.** An update is accepted only when no write of
its line is live between ingress and the south port and no back-invalidate
of its line has left whose eviction egress has not yet finished (written
south when dirty, dropped when clean). An eviction whose back-invalidate
still waits in the slice or the top does not hold an update, because its
live-line entry is set only when the back-invalidate is in the west port
register. The update router compares the
12-bit partial tag of the held update's registered line with the live-line
table and with the splitter's current fragment, so a false match only delays
the update. The router also closes the port in the cycle a back-invalidate of
the update's partial tag is in the west port register, because its live-line
entry is set in that cycle, after the registered compare was made; that
compare too is made a cycle ahead, between the eviction being set and the
update that the port register loads. An update taken before a beat reaches the slice no later than
that beat, and the slice applies them in arrival order.

Once an update has waited 16 cycles while its slice was ready, it starves.
The splitter then parks every beat whose line has the update's partial tag,
including one that was already in the ingress register, and every beat with
the partial tag of a beat already parked. A beat that cannot leave the
ingress register, for want of a request entry or a slot, no longer holds the
update either. A parked beat
takes its slot, write-buffer line, live-line entry and request as any beat
does, so the mesh port goes on with the beats behind it, but its fragment
stays in one of two park registers. While the update starves, the live-line
compare leaves out the parked slots, and a parked fragment of the update's
partial tag is not sent. The update therefore waits only for the writes that
were sent to the slices before it starved, and once it is taken the parked
fragments follow it, oldest first, with priority over the ingress register.
With both park registers full, a third such beat waits in the ingress
register, which stops the mesh port until the update is taken. Repeated
writes to one line therefore cannot hold updates off for ever. Cycles in
which the slice is not ready do not count, so that a fill waiting for
eviction room does not hold the beats of its own line. An update that waits
this long is mostly a fill retried after a snoop, waiting for the write that
snooped it to finish its peer round trip, and the park registers keep the
mesh port open for that time. A parked beat's lookup sees the update's entry
and snoops the socket about to receive the fill, which by the peer rule gives
the line up and discards the fill ("Bowerbird-HA interfaces", section
"Read-tracker updates").

**Peer rule.** A socket answers every snoop at once, even with a fill of the
line outstanding, keeps no copy, discards the fill when it arrives and asks
the read tracker again. An earlier form of the rule, in which the socket
answered only after its fill, deadlocked: a write held the update router,
the fill waited for the update, and the write waited for the answer.
"Bowerbird-HA interfaces", section "Fragments and snoops", states the rule.

**Tracker rule.** Before the read tracker sends a fill update, it has settled
every conflicting copy. For an owned fill every other holder is invalid, and
for a shared fill an owner has written its dirty data back and keeps at most
a clean copy. The block does not snoop on behalf of a fill, so without this
rule a fill of an owned line would read stale memory. The resulting entry
follows the next-state table in "Bowerbird-HA interfaces", section
"Read-tracker updates".

**South-port rule.** Egress frees a line's live-line entry when its write
goes south, before memory acknowledges it, so an update of the line can be
taken at once. The memory controller returns a write's data to any read that
it accepts after the write's transfer, which keeps that early release safe
("Bowerbird-HA interfaces", section "Memory writes").

**Responses cannot deadlock.** Only an owned line, which has one holder, can
answer dirty. An invalidate leaves only for an entry with nothing of its line
ahead in the slice, and its targets are exact, because the live-line table
holds every fill of the line while the write is live. A dirty answer to an
invalidate therefore completes its entry, which is then done and retires
through the result port to egress. A back-invalidate's targets can be stale,
because a sharer's owned fill can pass the eviction before the
back-invalidate is sent, so a dirty answer to it can arrive while another
target still owes a clean one. Egress therefore writes a dirty answer to a
back-invalidate south as soon as it is in the merge buffer, with only the
preferred slice ahead of it, and the eviction's own result, which frees the
eviction, leaves egress only once that line has gone. No merge line is then
held by an owner that waits for another answer. A response, clean or dirty,
waits only while fewer than two merge lines are free, and only egress drains
the merge buffer, so it waits for south credits at most. No response waits
for ingress, for an update or for another response.

**BIST start.** The filter is erased without invalidating any holder, so a
start is accepted only while no fill or drop update has been taken since the
core reset. The block must also be idle (init sweep ended, no BIST running,
no request, slot, beat or completion live), or BIST would overwrite accepted
writes that the write buffer still holds. With none taken the filter is
empty, so no snoop, response or eviction can be live either. The check and
the closing of ``mesh_req_ready`` and ``tracker_update_ready`` happen in the
same core cycle. A refused start ends with ``apb_pslverr``.

**Completions.** A request completes, in arrival order, once all its beats
are taken, every fragment has its result and every write is acknowledged.
The request and every older one are then visible to every socket.

Protocol models
---------------

Two Murphi models check the rules above at the smallest sizes at which
requests collide.

The message model follows whole transactions between the sockets, the read
tracker, the block and the memory controller. It has 2 peer sockets, one set
of one way, two lines (one written and one that evicts it), 2 requests, a
fragment queue of 2, 2 eviction entries, so that the written line can be
evicted twice at once, and a merge buffer of one line. It carries coherent
and noncoherent writes of one fragment each with partial or full enables,
updates of all three kinds with their fills, evictions, snoops, clean and
dirty responses, the merge buffer, egress held by south credits, and
acknowledgements and completions. The memory controller returns a posted
write to every later read. The live-line table protects a line from ingress
to its transfer south, and an eviction from the top's sight of its
back-invalidate to its end. The update router takes an update only while the
slice has an eviction entry for it besides those promised to fills already
taken. A fragment of a line under eviction parks behind the eviction, and an
update passes it. While an update waits, a beat of its line may be held
before the slice, and the update is then taken ahead of it. An eviction's
dirty line is written south as soon as it is in, and the eviction ends once
it has all its answers and that write has gone.

The slice's waits behind a line are those of "Ordering and hazards". A
fragment behind an older fragment of its line takes a fragment-queue entry at
once and is done only after that fragment has retired. A hit with an
eviction or an older fragment of its line ahead clears the filter entry and
owes its snoop until nothing of the line is ahead, and an eviction behind an
older eviction of its line owes its back-invalidate and leaves after it. No
eviction leaves while a fragment is done. A socket answers a snoop only while
the merge line is free, because the top cannot see beforehand whether the
answer is dirty, and a dirty line holds the merge line until its write goes
south. The one line stands for a merge buffer that is full. The model
checks that an owner excludes every other holder, that only an owner is
dirty, that the filter misses no holder (an owed snoop counts as one on its
way), that every holder and memory keep the newest data, that writes of one
line reach memory in order, that two evictions of one line never both take
dirty data, that every write completes, and that some step is always
possible.

The pipeline model runs one slice cycle by cycle, with the top's output
registers, the spine, the slice port registers, an input queue of 9 (6
fragment credits and room for 3 updates), the three lookup stages, the single
macro port, a fragment queue of 2, an eviction buffer of 3 and a merge buffer
of one line, over one or two sets of 2 ways, 3 lines and one socket. Its
stalls, waits, reservations and parking are those of the slice, including a
fragment that follows the youngest older fragment of its line, and its result
arbiter grants finished entries in any order, except that an eviction waits
while a fragment is finished. A response is taken only while the merge line
is free, any response may be dirty, and a dirty line leaves the buffer when
its entry retires. A fragment's answers can come once nothing of its line is
ahead of it, and a back-invalidate leaves once no older eviction of its line
is left. The top sends a back-invalidate west after any delay,
the back-invalidate spends one cycle in the west port register, and the
live-line table holds its line from the cycle after. The model's loop from
``update_ready`` back to the slice has no update-router ready register, so
its margin of 2 fills over 3 entries stands for the slice's 3 over 4. The
model checks that two allocations never pick one victim, that entries hold
their own set, that no lookup reads a stale entry, that fragment credits are
conserved, that no queue or buffer overflows, that results of one line leave
in order, that no update is taken while a back-invalidate of its line is out,
that an idle slice raises ``update_ready``, and that the slice never stops
before it has drained, which also catches a response that can never be
taken. With the slice's rule in place, two evictions of one
line also leave in the order they were made.

``make model`` builds both with rumur and runs six checks and twenty-two runs
that must fail, each under five minutes on two threads. The model has the
design's 6 credits and a queue of 9, where the credits never run out within
six inputs, so one more run keeps the 4 credits and queue of 7 that the model
had before, and covers the top waiting for a credit. The wrap of the slice's
10-entry queue is left to the bench. The table gives the runs of ``make
model`` one at a time on two threads each.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (s)
   * - messages
     - 2 sockets, 1 set of 1 way, 2 lines, 2 requests, 2 fragment-queue
       entries, 2 evictions, 1 merge line
     - 2,114,578
     - 135
   * - pipeline
     - 1 set of 2 ways, 3 lines, up to 6 inputs
     - 11,862,095
     - 127
   * - pipeline, four lines
     - 4 lines, up to 5 inputs
     - 1,832,287
     - 21
   * - pipeline, two sets
     - 2 sets, 2 lines, up to 7 inputs
     - 6,073,797
     - 68
   * - pipeline, seven inputs
     - 3 lines, up to 7 inputs, fills and noncoherent fragments only
     - 5,197,137
     - 66
   * - pipeline, four credits
     - as the pipeline run, with 4 credits and a queue of 7
     - 11,735,103
     - 125

The message model needed 1 way, because 2 lines in 2 ways never evict. Each
of its rules was turned off in a run that must fail: updates held by a live
write, evictions in the live-line table, a fill discarded after a snoop, a
noncoherent write waiting for its line, the dirty merge, the south-port
rule, the owed snoop and the writeback at once. Each failure is a directed case of the bench.

The pipeline model found six faults in the plan as first written, and each
fix is in the slice as built:

- A noncoherent fragment could overtake the eviction of its line, so it takes
  the same-set stall too, without a macro read.
- The eviction buffer and the fragment queue could overflow, because whether
  an operation needs an entry is known only at compare, so entries are
  reserved ahead of the compare.
- Fragment credits can fill an input queue that has no more entries than
  credits, leaving no room for updates, so the queue holds one fragment
  entry for each credit and separate room for updates. The run that must
  fail keeps the 4 credits and the queue of 4 in which this was found.
- Two evictions of one line could finish out of order. The slice held an
  update behind an eviction of its line for this at first. It now lets the
  update pass, and an eviction waits for the older evictions of its line
  instead (below).
- An entry write and a new lookup could meet on the single macro port, so
  issue waits in the cycle of an entry write.

The rules added since then each have a run that must fail without them:

- Without its eviction mask a parked fragment's write reaches memory while
  the back-invalidate is still on its way, and a holder keeps the old data
  (message model). In the pipeline model its result leaves first.
- Without the same-set stall on reserved fragments, two fragments of one line
  park behind one eviction and leave in the wrong order (pipeline model).
- Without the router's port closing, an update is taken in the cycle in which
  a back-invalidate of its line is in the west port register (pipeline
  model).
- Without fill admission, or with a margin of one fill, the eviction buffer
  overflows (pipeline model).
- Without the ingress hold, an update that has waited long is taken beside a
  live write of its line, and the socket keeps the old data after the write
  (message model).
- Without the wait of an eviction for the older evictions of its line and
  for finished fragments, a second eviction of a line leaves ahead of a
  noncoherent fragment parked behind the first (pipeline model, seven
  inputs with one fragment as the sixth).
- Without the wait of a snoop for the entries of its line ahead of it, a hit
  behind an eviction takes the merge line with a dirty answer, and the
  eviction's answer can never be taken (pipeline and message models,
  deadlock). In the message model a second eviction of a line that sends its
  back-invalidate at once does the same.

Updates that pass an eviction of their own line were first argued safe on
the grounds that the eviction's back-invalidate can find no dirty data. The
message model, given that claim as an invariant, fails on it. A socket with a
shared copy asks for an owned fill, the fill is taken while an eviction of
the line waits in the slice, and the socket writes the line before the
back-invalidate reaches it. Memory still stays right. A socket gives its
dirty line to the first back-invalidate that reaches it, and no fill of the
line is taken from the cycle that back-invalidate leaves until its eviction
has finished, so only one of two evictions of a line in the slice can be
dirty, which the full run checks.

The same passing fill gives an eviction with two targets, one of them dirty
and one that the tracker has already invalidated. In the message model the
dirty answer can come first and take the merge line, and the eviction then
waits for its clean answer, which the top does not take while no merge line
is free. The design does not prevent this (R38 in "Bowerbird-HA design
review"), and the owed snoops do not help, because both answers belong to one
entry. The passing run therefore lets a socket answer a back-invalidate
dirty only after the eviction's other targets have answered. Without that
order the model deadlocks.

The pipeline model also found a case in which the slice as first built broke
its own rule. A noncoherent fragment parked behind an eviction left its
line's entry in place, so a later fill could evict the line again, and that
second eviction's result left ahead of the parked fragment's. Results of one
line then left out of arrival order, against "Slice ports". Memory stayed
right as long as software kept its rule for noncoherent writes, since no
socket then holds or fills the line and the second eviction is clean. An
eviction now waits for the older evictions of its line and for every
finished fragment ("Ordering and hazards"). The case takes seven inputs, more
than the full run can afford, so the run of seven inputs sends only fills
and noncoherent fragments. Since the second back-invalidate of a line now
leaves only after the first eviction has retired, that run no longer reaches
an eviction with all its answers in while an older fragment of its line is
still parked. The run that must fail without the eviction's wait turns the
held back-invalidate off with it, and still finds the case.

The models leave out the following:

- In the pipeline model, data, byte enables, egress and more than one
  socket. Responses arrive after any delay, and fragment snoops are not
  sent. A merge line is freed when its entry retires.
- In the message model, the snoop unit's queue. An owed snoop leaves in the
  step in which nothing of its line is left ahead, and its wait in the snoop
  channel stands for the queue. Results also leave in the step in which they
  are done, each after those that they follow.
- The partial tag and its false matches, which only delay an update.
- The 16 waiting cycles before a beat is held. The message model may hold any
  beat while an update of its line waits, and the pipeline model has no
  ingress register.
- The result arbiter's bubble, and the live-line entry that the top keeps for
  an eviction after its result. Both only hold traffic back.
- The message model frees an eviction entry when its writeback goes south,
  later than the slice does, and takes the update router's view of the
  live-line table as current, which the port closing gives.
- BIST and resets.

BIST
----

Each macro sits behind a collar in its wrapper (``filter_way_ram``,
``line_buffer_ram``). The collar's mux is on the input side only, and the read
data fans out to the functional read register and to the engine's comparator.
Every engine runs March C-, up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), which is 10 operations a word, with all-zeros and
all-ones backgrounds over the word. It compares read data in the cycle after
the read.

.. list-table::
   :header-rows: 1

   * - Engine
     - Macros
     - Cycles
     - Fail bits
   * - slice engine, one in each ``snoop_slice``
     - its 8 ``fakeram7_256x34``, all at once
     - 256 words x 10 operations = 2,560 for the 8 macros in parallel, about
       2,600 with start and drain
     - ``BIST_FAIL_SLICES`` bit ``8s + w`` for way ``w`` of slice ``s``
   * - top engine, in the control unit
     - the 9 ``fakeregfile_128x64``, all at once
     - 128 words x 10 operations = 1,280 for the 9 macros in parallel, about
       1,300
     - ``BIST_FAIL_TOP`` bits 0 to 7 (data), bit 8 (byte enables)

The BIST controller starts all five engines together after the start check
and counts core cycles until the last one ends. The bench's bist run
measures 2,565 cycles, against the budget of 4,000. The register map and the start rule are in "Bowerbird-HA interfaces",
sections "Registers" and "BIST". The map of which engine and which chain own
each macro and flop is written by the flow and handed off with the layout.

Scan
----

Scan shift runs at 100 MHz on both clocks with ``test_mode`` and
``scan_enable`` at 1. Every flop is a scan flop except the four flops of the
two reset synchronizers, which have an asynchronous reset that no ASAP7 scan
flop offers. No chain ends on the first stage of a synchronizer, and no chain
crosses a slice boundary. Because the slice is hardened once, the four copies
are stitched alike.

==================  ===========================  ======  ==============  ===============
Bits of scan ports  Domain                       Chains  Flops           Flops a chain
==================  ===========================  ======  ==============  ===============
``[35:0]``          top, ``clk``                 36      about 11,750    326 or 327
``[51:36]``         ``u_slice_nw``               16      5,226           326 or 327
``[67:52]``         ``u_slice_sw``               16      5,226           326 or 327
``[83:68]``         ``u_slice_ne``               16      5,226           326 or 327
``[99:84]``         ``u_slice_se``               16      5,226           326 or 327
``[100]``           top, ``apb_clk``             1       about 100       about 100
==================  ===========================  ======  ==============  ===============

Slice ``s`` gets ``scan_in[36 + 16s + 15 : 36 + 16s]`` on its own
``scan_in[15:0]`` and drives the same bits of ``scan_out``, in the order
``u_slice_nw``, ``u_slice_sw``, ``u_slice_ne``, ``u_slice_se``. There are 101
chains in all. A chain may hold at most 360 flops, and the plan allowed 330 so
that the flop counts could grow by about 10% after the first synthesis.

The top's chain count is ``TOP_SCAN_CHAINS`` in the package. At 32 chains the
11,701 core flops of the stitched trial netlist gave 365 or 366 a chain, over
the limit. 36 is the smallest count that keeps the top within the planned
330. The later changes to the snoop arbiter, egress and the slice resets add
about 50 flops, which gives 326 or 327 a chain and leaves room for about 130
more flops. The slice's count is from a generic synthesis of the RTL at
commit e077420, whose two more fragment entries in the input queue and wider
queue pointers added 98 flops to the 4,866 of the commit before. Its
routed build (slice-route-11) has 4,964 registers. The head register of
commit fc2f711 adds 48 more, and the flow's synthesis of the slice at commit
3d86e2d, which adds the entries that follow their line, gives 5,226.

Floorplan
---------

::

                      north: mesh_req, mesh_cpl, pass_in
               +------------+---------------------+------------+
               | u_slice_nw | ingress, splitter,  | u_slice_ne |
               | R0         | completion          | MY         |
               |            | pass stage 1        |            |
               |     pins > | write buffer,       | < pins     |
     channel   +------------+ 9 macros, response  +------------+
     10 um     | u_slice_sw | live-line, update,  | u_slice_se |
               | R0         | snoop, control,     | MY         |
      west:    |     pins > | BIST, egress, ack   | < pins     |   east:
      snoop,   |            | pass stage 2        |            |   tracker_update,
      snoop_rsp+------------+---------------------+------------+   apb, test
                  south: mem_wr, mem_ack, pass_out, clk, rst_n

               |<-- 119 --->|<------- 90 -------->|<-- 119 --->|

The die is about 330 x 250 um, with two slices and the spine across
(118.8 + 90 + 118.8 um) and two slices and the channel up
(118.8 + 10 + 118.8 um).

**Slice outline.** The 54% target is measured on the routed slice, as cells,
taps and macros over the core area, with fill and decap left out. The outline
is therefore sized from the placed area plus what the tree and repair add.

==================================================  =================
Item                                                Area (um2)
==================================================  =================
standard cells at synthesis, 29,800 cells           3,832
8 ``fakeram7_256x34`` by Liberty area               2,920 (*estimate*)
cells and macros after placement                    7,212
clock tree, hold buffers and repair                 about 340
total                                               7,552
core at 54%                                         13,985
core as built (die 118.8 x 118.8 um)                13,998
==================================================  =================

Placement reads 51.6% on that core. The hold buffers come from the macros'
50 ps hold time (*estimate*) against the short clock-to-output of the issue
registers.

Measured on the routed slice (run slice-route-4, RTL of commit ef55824,
``make slice-utilization``): 7,440.8 um2 in 33,870 instances on the
13,998.2 um2 core, 53.16%. At 54% the core would be 13,779.3 um2, a die of
117.82 x 117.93 um (the script's square at the as-built aspect). The slice
keeps its 118.8 x 118.8 um die, 1.6% more core than 54% asks. With that
slice, the top's die follows from the floorplan above: 2 x 118.8 + 90 + 2 x
1.08 by 2 x 118.8 + 10 + 2 x 1.08 um, 329.76 x 249.76 um (82,362 um2). These
outlines are the die-area goal from the RTL freeze on: a slice of
118.8 x 118.8 um (14,113 um2) and a die of 329.76 x 249.76 um (82,362 um2).

**RTL freeze.** The RTL is frozen from commit 74706b3. That commit wrote the
slice's arrays as packed vectors, so that sign-off's register correspondence
pairs every register by name, and computes the lookup's reservation count
ahead of the issue decision, the routed slice's worst setup path. Both were
the last changes that the routed runs called for. Six later changes, each
the answer to a sign-off miss, were made in the RTL itself and both levels
rebuilt from their sources, since each changes registers or sizes that an
ECO on the routed database cannot carry:

- the BIST controller's ``ports_open`` became a register (commit adaed94),
  for the output budget of ``tracker_update_ready``;
- the ingress beat register and the merge lines took one clock gate per 64
  registers (commits 4c86f14 and 4dce3c9), for the top's clock tree;
- each slice's input queue grew to 10 entries and the top's fragment credits
  to 6 (commit e077420), for the throughput goal ("Sizing");
- the input queue took a head register (commit fc2f711), for the setup miss
  that the 10-entry head multiplexer caused in the routed slice
  (slice-route-11);
- snoops of entries with something of their line ahead are held back
  (commit 83ab487), for a deadlock of the west response port, and fragments
  follow an older fragment of their line in the fragment queue instead of
  waiting at the head (commit 3d86e2d), for the throughput goal. Together
  they add 214 flops to the slice.

One more change answers a fault of function rather than a sign-off miss.
The register crossing's 33 answer registers lost their core reset, and the
crossing offers no access while the core is in reset (commit 4f0a6ea), so
that an APB access that ends during a core reset carries the core's answer
(section "Resets"). It touches only the top, which is rebuilt on it, and
leaves the slice as it was.

Any other change to the RTL is made as an ECO on the frozen design's
database.

The macros have their pins on the left edge on M4. In the unmirrored slice
they stand in four columns against the west edge, ways 0 to 3 flush with the
north edge and ways 4 to 7 with the south edge. Neighbouring columns face
each other in pairs across 9.75 um channels. The channels carry soft
placement blockages, which keep the logic in the band between the macro rows
and toward the spine edge. Logic placed in a channel left nets that had to
cross a macro, where M2 and M4 are blocked, and the global route overflowed. The read register and the
compare logic sit at the centroid of the macro pins, and the fragment queue
and the snoop unit toward the spine edge.

All 212 slice pins are on the east edge on M4 at a 0.384 um pitch, grouped
by interface in the order given in "Bowerbird-HA integration notes", section
"Slice abstract", with the clock pins in the middle of the edge. The east pair
of slices is mirrored (MY) so that its pins face the spine too.

The slice grid has M1 and M2 rails, M5 straps 0.12 um wide at a 5.4 um pitch,
and M6 straps 0.288 um wide at a 5.4 um pitch. The M6 straps are the supply
pins and take 10.6% of M6.

**Spine width.** The spine is set by the vertical wires that cross its worst
horizontal cut, at the write buffer, and not by its cell area.

=================================================  ===============
Wires across the cut at the write buffer           Count
=================================================  ===============
pass-through                                       576
line data and byte enables                         576
far slices' buses, 2 x 212                         424
near slices' snoop and update buses, 2 x 98        196
completion, slot frees, live-line clears, control  about 100
total                                              about 1,900
=================================================  ===============

The long vertical wires run on M5 and M7. The technology LEF gives M5 a pitch
of 0.048 um and M7 a pitch of 0.064 um, so 90 um of spine hold 1,875 M5 and
1,406 M7 tracks, 3,281 in all. The cut uses about 58% of them and leaves the
rest to the power straps, the via stacks from the M8 and M9 mesh and the
local routing around the write-buffer macros. At 70 um the same layers give
2,551 tracks, too few once the power grid is counted. The response unit sits
beside the write buffer rather than below it, which would add its 576 wires
of dirty data to the cut. If the global route still finds the spine crowded,
the pass-through and other long north-south buses move to M7 over the slices,
which the slices leave free. The spine's 22,500 um2 hold about 6,500 um2 of
cells and macros (*estimate*: the top's cells after the tree and 9 macros of
8.36 x 33.6 um), so area sets no bound.

**Layers.** Slices route signals on M1 to M5 and carry power on M1, M2, M5
and M6, with their supply pins on M6. They leave 89.4% of M6 and all of M7 to
the top. The top routes on M1 to M7, and M8 and M9 carry its power
mesh. West and east ports cross the slices on M6 and M7 to the spine, where
their port buffers sit. Each such port crosses its slice within one tile
row of the top's global router, its port buffer in the pin's row: pins
stand only in rows that no M6 strap touches, at most three in a row over a
slice (design review R22). Plain channels between slices are at most 10 um
wide.

Sizing
------

**Fragment-queue depth.** By Little's law the number of fragments awaiting
snoops is the rate times the wait. A queue entry is held only for that wait,
from the hit to the last response, and fragments in lookup sit in the input
queue outside it. Holding the entry until the write went south would add
about 12 cycles to the wait. ``FRAGMENT_QUEUE_DEPTH`` is 24, so the in-flight
limit is 4 x 24 = 96 fragments awaiting snoops, against the 64 at which the
throughput target applies.

The planned depth of 16 assumed that snooped lines spread evenly over the
four slices. In the workload run they do not, and at 16 slices ran out of
fragment credits and the rate was 850 fragments per 1,000 cycles. At 24, with
the egress queues wrapping at their depth and updates no longer waiting
behind evictions of their line, the rate was 957. Fills that waited at the
head of the input queue for eviction room, and fragments that waited there
for the eviction of their own line, then stopped the mesh port for whole peer
round trips of 260 to 460 cycles. With fills admitted only with eviction room
and such fragments parked behind their eviction, the rate was 993. Egress
then served the slices in turn, so the results that a run of snoop hits had
held back drained no faster from the slice with the most hits, which reached
its fragment limit. Egress now serves that slice first, and the beats of a
starving update's line are parked beside the mesh port rather than held in
it. Every stall cycle left after that was for want of a fragment
credit, and the credits are sized below. The depth of 24 costs 3,944 cells a
slice over a depth of 16.

**Fragment credits.** A credit returns to the slice router 4 cycles after the
router spends it, if the fragment issues in the cycle it reaches the slice's
port register. The loop runs through the splitter's output register, the
slice's port register, the slice's ``frag_credit`` register and the router's
credit counter, and every cycle in which the fragment cannot issue adds one
to it. A fill takes two issue cycles in its slice, its lookup and its entry
write, and no fragment issues in either. With 4 credits, five beats in a row
to one slice (a short write and the first four lines of the next request)
while a fill took those two cycles there left the fifth beat without a
credit, and the mesh port stopped. ``FRAGMENT_CREDITS`` is therefore 6, the 4
of the loop and one for each of a fill's two issue cycles. The input queue
holds one fragment entry for each credit besides its 4 update entries, 10 in
all, so the credits alone keep fragments from overflowing it. Its pointers
wrap at 10.

With 6 credits the workload run reads 1,000 on the default seed. Seeds 1 to
40 give a mean of 999.98, and only seed 2 reads below 1,000, at 999. It loses
2 cycles when slice 0 takes 7 beats in a row, the last 3 of one request and
the first 4 of the next, while a fill of the head's set holds issue for 3
cycles (its read and compare stages and its entry write). No credit is held
by a fragment that follows an older fragment of its line, since that one
waits in the fragment queue and not at the head. In the bench's directed case
one fragment awaits answers for 300 cycles, and 65 beats, one of them of its
line, are taken in 65 cycles.

**Entries behind their line.** Following older entries of a line costs 8
flops a fragment-queue entry (youngest bit, follow bit, a 5-bit predecessor
and an owed snoop), 192 for 24 entries. The eviction buffer, the lookup
stages and the action register add 23 more.

**Egress queue.** The slice router allows ``FRAGMENT_LIMIT`` =
``FRAGMENT_QUEUE_DEPTH`` + 12 = 36 fragments a slice from send to egress pop.
With the slice's 4 evictions, an egress queue has ``FRAGMENT_QUEUE_DEPTH`` +
16 = 40 entries. Its pointers wrap at that depth, so the depth need not be a
power of two.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. The block's
outside budgets are these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside (ps)
     - Clock and modes
   * - ``mesh_req_*``, ``mesh_cpl_*``
     - north
     - 400
     - ``clk``, func and bist
   * - ``snoop_*``
     - west
     - 550
     - ``clk``, func and bist
   * - ``mem_wr_*``, ``mem_ack_*``
     - south
     - 400
     - ``clk``, func and bist
   * - ``tracker_update_*``
     - east
     - 350
     - ``clk``, func and bist
   * - ``pass_in``, ``pass_out``
     - north, south
     - 500 at each end
     - ``clk``, func and bist
   * - ``apb_*``
     - east
     - 4,000
     - ``apb_clk``, every mode
   * - ``scan_in``, ``scan_out``, ``scan_enable``
     - east
     - 4,000
     - the shift clocks, shift
   * - ``test_mode``
     - east
     - static
     - held by case analysis
   * - ``rst_n``, ``apb_rst_n``
     - south, east
     - 1,000 maximum delay
     - asynchronous

The APB and scan pins get 40% of their 10 ns period outside. ``rst_n`` and
``apb_rst_n`` are asynchronous inputs, bounded at 1,000 ps to their
synchronizers and, for ``rst_n``, on to the gated outputs.

**Slice port budgets.** Every slice input comes from a top flop one spine
cycle away, and every output goes to one. The outside gets 60% of the period
in both directions (600 ps at 1 GHz), counted from the mean clock arrival,
which leaves the slice 1,000 - 600 - 30 (uncertainty) = 370 ps from pin to
port register or from port register to pin. That is a buffer and a short
wire, since the port registers sit at the pins.

.. list-table::
   :header-rows: 1

   * - Slice constraint
     - Value
   * - input and output delay, maximum
     - 600 ps from the mean clock arrival
   * - input delay, minimum
     - 25 ps
   * - output delay, minimum
     - 0 ps
   * - driving cell on inputs
     - ``BUFx4_ASAP7_75t_L``
   * - load on outputs
     - 20 fF

The top's share of a 600 ps spine hop is estimated so:

===================================================================  =================
Part of the top's side                                               Estimate (ps)
===================================================================  =================
top flop clock to output at SS                                       50
repeated wire, up to 280 um from the splitter or the completion
unit to the far slice's pins                                         150 to 250
skew between the two levels' port registers                          30
5% OCV on the above                                                  15
total, leaving 255 to 355 ps of the 600                              245 to 345
===================================================================  =================

``test_mode``, ``scan_enable``, ``scan_in`` and ``scan_out`` of the slice are
timed in shift mode only, with 4,000 ps outside. The estimates of the top's
side are for the top's layout to confirm.

**Macro paths.** Both macro types have one Liberty view, so their arcs carry
a 10% derate at every corner, on top of the 5% OCV.

==============================================  ===========================================
Figure                                          Value
==============================================  ===========================================
read, clock to output                           218 ps, 240 ps with the derate (*estimate*)
setup, hold at the inputs                       50 ps each, 55 ps with the derate (*estimate*)
required setup slack on functional macro
paths in ``func``, collars in place             60 ps
read path, edge 2 to 3: left for the wire,
the comparator's load and the read register     1,000 - 30 - 240 - 25 (setup) - 60 = 645 ps
input path, edge 1 to 2: left for the
issue logic, the collar mux and hold buffers    1,000 - 30 - 55 - 60 = 855 ps
==============================================  ===========================================

The collar's mux sits only on the input side, where the budget is larger.
The read data goes straight to the read register, and the tag compare runs
in the next cycle from registered data.

Power and IR drop
-----------------

Static IR drop must stay within 3% per rail. A cell in a slice sees the top
grid's drop at the slice's M6 supply pins plus the slice grid's own drop, so
the budget is split: 1.0% inside a slice, measured from its supply pins, and
2.0% in the top grid, measured from the bumps. At the typical supply of
0.70 V that is 7 mV and 14 mV. The top gets the larger share because its
grid carries the whole die's current down from M9.

The IR runs use 1.2 mW for each ``fakeram7_256x34`` and 1.6 mW for each
``fakeregfile_128x64`` at 1 GHz (*estimate*). The worst case is BIST with
every macro active at once: 9.6 mW of macro power in each slice and 52.8 mW
over the 41 macros, about 75 mA at 0.70 V. In functional traffic a slice's
macros are active only for lookups and entry writes.

Sign-off's IR check draws the functional workload's power, with the figures
above added to every macro. It takes a slice's current at the centre of each
of the slice's supply pins, so the current crowds onto the top's straps over
the slice's middle and none reaches the slice's ends, where its macros sit.
The top IR script (``make top-ir``) therefore solves the top again at
sign-off's power, with each slice drawing nothing itself and its current
entering at the top's vias onto its pins, each via taking what the slice's
own sign-off solution passes down through the slice's vias nearest it on the
same pin. It holds the top grid to 2.0%. The BIST case is measured by the BIST IR script
on each level's final database. Every macro draws its Liberty power at one
access per cycle at 1 GHz (2.85 mW for a ``fakeram7_256x34``, nearly all of
it on the clock pin) plus its figure above, as sign-off adds it, and the
logic runs at the tool's default activity, which is above its activity in
BIST. The slice is fed over its M6 supply pins. The top is fed at its bump
feed points on M9, the points that sign-off's IR check takes, and each slice
in it draws the BIST power that the slice's own run measured, entering at the
top's vias onto its pins as the slice's own BIST solution spreads it. A feed point
that lies on no M9 strap of its own rail fails the check.

The bumps sit on M9, each rail's bumps 50 um apart both ways, with the two
rails alternating up each column 25 um apart, so that each rail has 35 bumps
and the array is centred on the die. The IR runs take them as feed points on
the M9 straps under each pad. The top's mesh on
M8 and M9 drops to straps on M7 and below, and reaches the slices at their
M6 pins and the write-buffer macros at their own pins.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - clock
     - ``clk`` 1.0 GHz, ``apb_clk`` 100 MHz, shift 100 MHz
     - sign-off timing at both levels, flat timing across both
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty
     - sign-off timing, flat timing in all three modes
   * - hold
     - SS and FF, 8 ps uncertainty
     - sign-off timing, flat timing
   * - threshold voltage
     - SLVT at most 25% of cells, LVT free
     - SLVT share script
   * - throughput
     - one fragment a cycle (``fragments_per_kcycle`` at least 1000) with up
       to 64 fragments awaiting snoops
     - workload run (1,000 with 6 fragment credits, commit e077420). Its 260
       requests are writes of about 4 KB (64 or 65 lines), 90% coherent with about
       one full line in five filled at a peer first, and every seventh is a
       coherent write of 1 to 128 bytes to a line that peers read in the
       background. Peers answer after 260 to 463 cycles, and at once for
       the oldest snoops while 48 or more await answers. Memory acknowledges
       after 10 to 60 cycles.
   * - latency
     - at most 7 cycles from the splitter's output to the result register,
       no snoop, no contention
     - latency script
   * - tag compare
     - from registered read data in one cycle
     - pipeline structure, slice timing
   * - macro margin
     - 60 ps setup slack on functional macro paths in ``func``, collars in
     - macro margin script
   * - BIST
     - one pass over all 41 macros under 4,000 cycles, pass or fail per macro
     - bist run (``bist_cycles``, 2,565), ownership map
   * - scan
     - at most 360 flops a chain, none crossing a slice boundary, the four
       slices alike
     - scan shift simulation, floorplan and scan check
   * - utilization
     - 54% on the routed slice
     - utilization script
   * - IR drop
     - 3% per rail (1.0% slice, 2.0% top), every macro in BIST
     - sign-off IR at each level, IR script with all macros active
   * - channels
     - plain channels between slices at most 10 um
     - floorplan and scan check
