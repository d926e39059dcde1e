Bowerbird-HA interfaces
=======================

Bowerbird-HA is the write half of one home agent. It takes posted I/O writes
from the mesh, cuts them into 64-byte line fragments, looks each coherent
fragment up in a snoop filter of peer-socket holders, invalidates the holders
that the filter records, merges any dirty data they return, and writes the
lines to the memory controller. This note gives what is seen at the ports and
in the registers, fully enough to build a testbench from. The internal
structure is in the specification.

Conventions
-----------

- Every port except the APB group is synchronous to ``clk``, the 1.0 GHz
  channel clock. The APB group is synchronous to ``apb_clk``.
- A valid/ready port transfers on a rising edge where both are high. A sender
  keeps valid and the payload steady until the transfer. The block follows
  this rule on its outputs and expects it on its inputs.
- A credit input is a one-cycle pulse that returns one credit. After a core
  reset the block holds no credits, and the neighbour grants its credits by
  pulsing the input once for each. At most 31 credits can be outstanding.
- A line address is ``addr[39:6]`` of the 40-bit channel-local byte address.
  Byte ``i`` of a line is bits ``[8i+7:8i]`` of a 512-bit data field, and
  bit ``i`` of a byte-enable or mask field belongs to it.
- Reserved fields are driven to zero on outputs and ignored on inputs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Use
   * - north
     - ``mesh_req_valid``, ``mesh_req_ready``
     - in, out
     - 1, 1
     - request beat handshake
   * - north
     - ``mesh_req_header``
     - in
     - 128
     - request header, read on the first beat of a request
   * - north
     - ``mesh_req_data``, ``mesh_req_byte_enable``
     - in
     - 512, 64
     - one line of data and its byte enables per beat
   * - north
     - ``mesh_cpl_valid``, ``mesh_cpl_ready``, ``mesh_cpl_data``
     - out, in, out
     - 1, 1, 64
     - completions
   * - west
     - ``snoop_valid``, ``snoop_data``
     - out
     - 1, 96
     - snoops to peer sockets
   * - west
     - ``snoop_credit``
     - in
     - 1
     - snoop credit return
   * - west
     - ``snoop_rsp_valid``, ``snoop_rsp_ready``
     - in, out
     - 1, 1
     - snoop response handshake
   * - west
     - ``snoop_rsp_header``, ``snoop_rsp_data``
     - in
     - 96, 512
     - snoop response and dirty line
   * - south
     - ``mem_wr_valid``, ``mem_wr_command``, ``mem_wr_data``, ``mem_wr_mask``
     - out
     - 1, 64, 512, 64
     - memory writes
   * - south
     - ``mem_wr_credit``
     - in
     - 1
     - memory write credit return
   * - south
     - ``mem_ack_valid``, ``mem_ack_ready``, ``mem_ack_data``
     - in, out, in
     - 1, 1, 32
     - write acknowledgements
   * - east
     - ``tracker_update_valid``, ``tracker_update_ready``,
       ``tracker_update_data``
     - in, out, in
     - 1, 1, 64
     - read-tracker updates
   * - east
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 1, 1, 12, 32
     - APB slave inputs
   * - east
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB slave outputs
   * - east
     - ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 101, 101
     - test control and scan chains
   * - north, south
     - ``pass_in``, ``pass_out``
     - in, out
     - 576, 576
     - inbound mesh channel of the I/O stack, passed through
   * - south
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and channel reset

Mesh requests
-------------

A request is a posted write of 1 to 4,096 bytes. It arrives as one beat for
each 64-byte line that it touches, in line order, with no beats of another
request between them. The header is read on the first beat and ignored on the
others.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[39:0]``
     - address
     - byte address of the first byte written
   * - ``[51:40]``
     - length_minus_one
     - number of bytes, less one
   * - ``[52]``
     - coherent
     - 1 for a coherent write, 0 for a noncoherent one
   * - ``[71:56]``
     - tag
     - returned in the completion
   * - others
     - reserved
     -

The request has ``((address[5:0] + length_minus_one) >> 6) + 1`` beats, at
most 65. Beat ``k`` carries line ``address[39:6] + k``. Its data is
line-aligned, and the block writes exactly the bytes whose enables are set.
The requester keeps the enables inside the addressed range; the block does not
check them. A beat with no enable set is still written, with an all-zero mask.

``mesh_req_ready`` is low while the block is in reset, during the init sweep
that follows a reset, while BIST runs, and while the block has no room for the
next beat: no free write-buffer slot, no free entry among the 16 requests in
flight, or no credit toward the beat's slice. Each request holds one of the 16
entries from its first beat until its completion is offered, and the entries
free in request order. A beat that finds no room waits in the ingress
register, and a completion waiting for ``mesh_cpl_ready`` has already freed
its entry, so up to 18 requests and 129 beats can be taken and not yet
completed or written.

The block takes one beat per cycle while traffic is spread over the slices,
the south port grants credits, and the 16 live requests together carry at
least as many beats as the cycles the oldest of them stays live. Shorter
requests run at 16 per such lifetime. A run of short requests behind one that
awaits peer answers therefore holds up the 4 KB requests that follow as well.

Completions
-----------

Each request gets one completion, in the order in which the requests' first
beats were taken. ``mesh_cpl_data[15:0]`` is the request's tag and the other
bits are zero. A completion is given once every line of the request has been
acknowledged by memory, so the request and every older one are visible to
every socket.

Fragments and snoops
--------------------

Each beat is a fragment of one line. What the block does with it depends on
the filter entry of the line.

.. list-table::
   :header-rows: 1

   * - Fragment
     - Filter
     - Seen at the ports
   * - noncoherent
     - not read
     - one memory write, data and mask from the beat
   * - coherent
     - line untracked (no entry, or invalid)
     - no snoop; one memory write, data and mask from the beat
   * - coherent
     - shared or owned, holders ``P``
     - one snoop of kind invalidate to targets ``P``; the entry becomes
       invalid; after one response from every target, one memory write

When one response carries dirty data, the memory write holds the beat's bytes
where its enables are set and the dirty bytes elsewhere, with an all-ones
mask. When no response is dirty, data and mask are the beat's.

.. list-table:: Snoop, ``snoop_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[33:0]``
     - line
     - line address
   * - ``[41:34]``
     - targets
     - one bit for each peer socket that must answer
   * - ``[42]``
     - kind
     - 0 invalidate for a write, 1 back-invalidate for an eviction
   * - ``[63:43]``
     - tag
     - opaque, returned in each response
   * - ``[95:64]``
     - reserved
     -

A snoop is multicast and takes one credit. Each target socket answers once.

.. list-table:: Response, ``snoop_rsp_header``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[33:0]``
     - line
     - the snoop's line
   * - ``[36:34]``
     - socket
     - the socket that answers
   * - ``[37]``
     - dirty
     - 1 when ``snoop_rsp_data`` holds the socket's modified line
   * - ``[63:43]``
     - tag
     - the snoop's tag
   * - others
     - reserved
     -

The peer sockets keep these rules:

- A socket answers every snoop that targets it, whether it still holds the
  line or not, and holds no copy afterwards. Only the holder of an owned line
  can answer dirty, and its data is the whole line.
- A socket answers at once even when it has an outstanding fill of the line.
  It then discards the fill when that arrives, and asks the read tracker for
  the line again.
- Responses to one snoop, and responses to different snoops, come in any
  order.

``snoop_rsp_ready`` is a registered output. It is low in reset, and it falls
while fewer than two of the four merge-buffer lines are free, because a
response taken in the cycle in which it is computed may be dirty. In other
words, it is low only while at least three dirty responses have been taken
whose writes have not yet appeared at the south port. With three lines held
it is high in every other cycle, since no response can have been taken in a
cycle in which it was low. It cannot look at the
header on offer, so clean responses wait in that state too. Dirty
lines leave the merge buffer only toward the south port. A dirty answer to an
invalidate completes its write, and a dirty answer to a back-invalidate is
written south as soon as it is in, even while other targets of the eviction
have not answered. A response can therefore wait for south credits, never
for ingress, updates or another response.

Memory writes
-------------

The block sends one memory write for each fragment and one for each eviction
that received dirty data. A write is sent only with a credit in hand.

.. list-table:: Command, ``mem_wr_command``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[33:0]``
     - line
     - line address
   * - ``[41:34]``
     - tag
     - opaque, returned in the acknowledgement
   * - ``[42]``
     - writeback
     - 1 for an eviction's dirty line, 0 for a fragment
   * - others
     - reserved
     -

``mem_wr_mask`` bit ``i`` writes byte ``i``. The controller acknowledges every
write once, in any order, with the write's tag in ``mem_ack_data[7:0]``.
``mem_ack_data[31:8]`` are reserved.
``mem_ack_ready`` is high except in reset.

The controller must return a write's data to any read that it accepts after
the ``mem_wr`` transfer, even before it acknowledges the write. The block
frees a line's protection against updates when its write goes south, and
relies on this rule.

Read-tracker updates
--------------------

An update is the read tracker's notice, sent before it reads memory, that a
socket is about to hold a line or has dropped a clean copy.

.. list-table:: Update, ``tracker_update_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[33:0]``
     - line
     - line address
   * - ``[36:34]``
     - socket
     - the socket concerned
   * - ``[38:37]``
     - kind
     - 00 shared fill, 01 owned fill, 10 clean drop, 11 reserved (taken, but
       it has no effect, sets no ``update_seen`` and does not bar a BIST
       start)
   * - others
     - reserved
     -

The transfer of a fill update is the tracker's permission to read memory for
it. Before it sends a fill, the tracker has settled every conflicting copy: for
an owned fill every other holder is invalid, and for a shared fill any owner has
written its dirty data to memory and keeps at most a clean copy.

The block holds an offered update with ``tracker_update_ready`` low while a
write of its line is live anywhere between ingress and the south port, or
from the cycle in which a back-invalidate of its line is at ``snoop_valid``
until that eviction has all its responses and, when one was dirty, its
writeback has gone south. An eviction whose back-invalidate has
not yet been sent does not hold the update. It compares a 12-bit partial
line tag, so a false match only delays the update. It also
holds any update while two or more of the 4 eviction entries of the filter
slice of its line (``addr[9:8]``) are taken by victims or promised to fills
already accepted, so that every accepted fill is sure of an entry for its
victim. The entries are freed as the peer sockets answer the slice's
back-invalidates, so such a wait ends without any other traffic. Updates are
taken in order, so the updates offered after a held one wait with it. The
block takes at most one update in three cycles. An update taken before a beat
is applied to the filter before that beat's lookup. An update taken after a
beat can reach the filter first while that beat waits in the ingress register
for a slice credit, so victims follow the order of arrival at the slice.

Once an update has waited 16 cycles with its slice able to take it, the block
keeps every beat of a line with the same partial tag that has not yet left
the ingress register, and every later one, away from the filter until the
update is taken. It parks up to two such beats, and the mesh port goes on
taking other beats meanwhile. A third such beat waits in the
ingress register, which stops the mesh port until the update is taken. A
parked or held beat does not hold the update back.
The update is then applied to the filter ahead of those beats, although they
were taken first at the port, so their lookups snoop the socket that is
about to receive the fill. By the peer rule the socket gives up the line and
discards the fill, which was read before the writes. An update therefore waits
no longer than 16 cycles plus the time the writes that passed the ingress
register before it take to go south, and the time the peers take to answer
its slice's back-invalidates while the slice is short of eviction entries.

.. list-table:: Filter entry after an update from socket ``s``
   :header-rows: 1

   * - Entry before
     - Shared fill
     - Owned fill
     - Clean drop
   * - untracked
     - shared ``{s}`` (allocated)
     - owned ``{s}`` (allocated)
     - untracked
   * - shared ``P``
     - shared ``P + {s}``
     - owned ``{s}``
     - shared ``P - {s}``, invalid when empty
   * - owned ``{o}``
     - shared ``{o, s}``
     - owned ``{s}``
     - invalid when ``s = o``, else unchanged

Each set has 8 ways and a not-recently-used bit per way. A way's bit is set
when an update allocates or changes it, and when that would set all 8 the
other 7 are cleared. An allocation takes the lowest-numbered invalid way, or
else the lowest-numbered way whose bit is clear. A valid victim is evicted: a
back-invalidate snoop goes to its holders, and a dirty response is written to
memory with an all-ones mask. The line's set is ``{addr[15:10], addr[7:6]}``
and its slice ``addr[9:8]``.

Registers
---------

The APB slave has no wait states of its own. ``ID`` lives in the ``apb_clk``
domain. The other registers live in the core domain and each access crosses
to it and back, so ``apb_pready`` rises a few ``apb_clk`` cycles into the
access phase. An access to an offset that is not in the table ends with
``apb_pslverr`` and reads zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x000``
     - ``ID``
     - read
     - ``0x4248_0001``
   * - ``0x004``
     - ``CONTROL``
     - write
     - bit 0 ``bist_start``: writing 1 starts BIST; reads zero
   * - ``0x008``
     - ``STATUS``
     - read
     - bit 0 ``init_done`` (every slice has ended its init sweep), bit 1
       ``bist_busy``, bit 2 ``bist_done`` (a run has ended since the core
       reset), bit 3 ``bist_pass`` (no macro failed in the last run), bit 4
       ``update_seen`` (a fill or drop update was taken since the core reset)
   * - ``0x00C``
     - ``BIST_FAIL_SLICES``
     - read
     - bit ``8s + w`` is way ``w`` of slice ``s`` (0 ``u_slice_nw``, 1
       ``u_slice_sw``, 2 ``u_slice_ne``, 3 ``u_slice_se``)
   * - ``0x010``
     - ``BIST_FAIL_TOP``
     - read
     - bits 0 to 7 the write-buffer data macros, bit 8 the byte-enable macro
   * - ``0x014``
     - ``BIST_CYCLES``
     - read
     - core cycles of the last run, from the accepted start to the last
       engine's end

Writes to read-only registers are ignored and end without error.

BIST
----

A write of 1 to ``CONTROL.bist_start`` is accepted only while the block is
idle and ``STATUS.update_seen`` is 0. Idle means the init sweep has ended, no
BIST runs, and no request, write-buffer slot, beat or completion is live.
Otherwise the write ends with ``apb_pslverr`` and nothing starts. The check
and the closing of ``mesh_req_ready`` and ``tracker_update_ready`` happen in
one core cycle, so no beat can be taken after an accepted start.

One run tests all 41 macros with March C-, the four slice engines and the top
engine together, and takes fewer than 4,000 core cycles. Both ports stay
closed until it ends. It leaves every filter entry invalid and no write-buffer
slot live. Its result is in ``STATUS``, the two fail registers and
``BIST_CYCLES``.

Resets
------

``rst_n`` is the channel reset, shared with the memory controller's write
port, the link endpoint and the mesh stop. It is asserted only while no peer
socket holds a line of the channel. When it falls, every ready, valid and
credit-related output (``mesh_req_ready``, ``mesh_cpl_valid``,
``snoop_valid``, ``snoop_rsp_ready``, ``mem_wr_valid``, ``mem_ack_ready``,
``tracker_update_ready``) goes low at once, without waiting for a clock edge.
Every request, slot, snoop, credit and filter entry is dropped. After
``rst_n`` rises the slices clear their filters, which takes 256 cycles, and
``mesh_req_ready`` and ``tracker_update_ready`` rise no later than 300 cycles
after the release. ``mem_ack_ready`` rises within three ``clk`` cycles after
``rst_n`` rises, and ``snoop_rsp_ready`` within four. Credit pulses that
arrive while ``rst_n`` is low, or in the first three ``clk`` cycles after it
rises, may be lost, so the link endpoint and the memory controller must grant
their credits from the fourth cycle after the release on. ``apb_rst_n`` has
no effect on the core: the core registers keep their values, and traffic and
a running BIST go on.

``apb_rst_n`` alone resets the APB slave and its side of the crossing. An
access in flight is dropped. The core side of the crossing finishes an access
that has reached it and returns to idle a few ``clk`` cycles after the APB
side drops its request, which happens at the first ``apb_clk`` edge in reset,
so with ``apb_clk`` stopped it waits for that edge. The next access after the
release is served normally.

While the core is in reset, as seen through its synchronizer in the
``apb_clk`` domain, every access to a core register ends in its first access
cycle with ``apb_pslverr``, and both sides of the crossing are cleared. This
holds with ``clk`` running or stopped. ``ID`` stays readable.

The APB side sees ``rst_n`` fall one to two ``apb_clk`` cycles late. An access
that the core has already answered can end in that time, and it then ends
with the core's answer (the read data without ``apb_pslverr``, or
``apb_pslverr`` for a refused BIST start). An access that the core has not yet
answered ends with ``apb_pslverr``. In both cases ``apb_prdata`` and
``apb_pslverr`` do not change from the ``apb_clk`` edge that raises
``apb_pready`` until the edge that ends the access.

These outcomes need ``rst_n`` to stay low for at least four ``apb_clk``
cycles (40 ns) when it falls during an access to a core register. After a
shorter reset the core can serve the same access again. A read can then end
with either answer, and ``apb_prdata`` can change in the access's last cycle.
A repeated BIST start is refused, because the init sweep has not ended.

Pass-through
------------

``pass_out`` is ``pass_in`` delayed by exactly two ``clk`` cycles. The
pass-through registers have no reset and pass the channel unchanged in every
mode except scan shift.

Test
----

In functional use ``test_mode`` and ``scan_enable`` are 0. Scan shift runs
with both at 1 and both clocks at 100 MHz. There are 101 chains: 36 in the
top's core domain, 16 in each slice and one in the ``apb_clk`` domain. Their
bit assignment is in the specification.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to one line, in one request or in two
     - Memory receives them in the order their beats were taken, so the later
       write's enabled bytes win.
   * - Coherent write then noncoherent write to one line
     - Same as above. The noncoherent write waits behind the coherent one
       even while that one awaits snoop responses, without holding back beats
       of other lines.
   * - Write of a line whose older write is still in the filter slice
     - Both are taken at once. When the younger write's lookup finds holders,
       its invalidate is sent only after every older write and eviction of
       the line in the slice has all its responses.
   * - Writes to different lines
     - The order at memory is free.
   * - Update against a live write or outstanding eviction of its line
     - The update is held until the write has gone south and, once the
       eviction's back-invalidate has been sent, until the eviction has
       finished, then taken. An update offered while the back-invalidate has
       not yet been sent is taken. After 16 cycles of waiting, every later
       beat of its partial tag is parked (two at most, then held in the
       ingress register) and ordered after the update.
   * - Fill while two or more eviction entries of its slice are in use
     - The fill, and every update offered after it, is held at the east port
       until the peers have answered enough back-invalidates. Beats are not
       held.
   * - Write of a line whose eviction awaits its responses
     - The write is taken and looked up at once. Memory receives the
       eviction's dirty line, if any, before the write. When the lookup finds
       holders (a fill passed the eviction before its back-invalidate was
       sent), the write's invalidate is sent only after the eviction has all
       its responses.
   * - Second eviction of a line whose first eviction awaits its responses
     - The second back-invalidate is sent only after the first eviction has
       all its responses.
   * - Noncoherent write of a line, then an eviction of that line that the
       write does not follow
     - The eviction's dirty line can reach memory before or after the write.
       A write that follows an eviction (the row above) reaches memory after
       that eviction's dirty line.
   * - Update taken, then a beat of the same line
     - The beat's lookup sees the update's entry.
   * - Update and a beat of its line taken on the same edge
     - The update is applied first, and the beat's lookup sees its entry.
   * - Two updates to one set, back to back
     - Applied in order; the second sees the first's allocation, so they never
       pick the same victim.
   * - Snoop against a socket's outstanding fill
     - The socket answers at once and discards the fill.
   * - Dirty response and a partial write
     - Merged byte by byte under the write's enables; written with an all-ones
       mask.
   * - Responses of one snoop
     - Order free.
   * - Completions
     - Request order.
   * - BIST start against traffic or after an update
     - Refused with ``apb_pslverr``; traffic is not disturbed.
   * - Core reset alone in mid-traffic
     - Outputs close at once; all state is dropped; the ports reopen after the
       init sweep; the first beat offered then is taken normally.
   * - APB reset alone in mid-traffic
     - Core traffic is not disturbed; the access in flight is dropped.
   * - APB access during core reset
     - Ends at once with ``apb_pslverr``, except ``ID``.
   * - Core reset while the core's answer to an APB access is on its way
     - Ends with that answer or with ``apb_pslverr``, steady from the edge
       that raises ``apb_pready`` to the edge that ends the access.
