Bowerbird-HA integration notes
==============================

Bowerbird-HA is the write splitter of one home agent, one copy for each DDR5
channel. It sits between the mesh stop to its north, the socket link endpoint
to its west, the channel's memory controller to its south and the home
agent's read tracker to its east, and it carries the I/O stack's 576-bit
inbound mesh channel from north to south. The ports and registers are given
in "Bowerbird-HA interfaces", and the structure, budgets and scan map in
"Bowerbird-HA specification".

What the block needs from its neighbours
----------------------------------------

The block is correct only if its neighbours keep these rules. Each closes a
hazard that the block cannot close alone.

- **Peer sockets** (through the link endpoint) answer every snoop that
  targets them, once and at once, and keep no copy afterwards. A socket
  with a fill of the line outstanding still answers at once, discards the
  fill when it arrives, and asks the read tracker again. Only the owner of a
  line answers dirty, with the whole line.
- **The read tracker** sends an update before it reads memory, and treats the
  update's transfer as its permission to read. Before it sends a fill, it has
  settled every conflicting copy: for an owned fill every other holder is
  invalid, and for a shared fill an owner has written back and keeps at most
  a clean copy. The block holds an update while a write or eviction of its
  line is live, for at most 16 cycles plus the time the live writes take to
  go south, and takes at most one update in three cycles.
- **The memory controller** acknowledges every write once, in any order, with
  the write's tag. It returns a write's data to any read that it accepts
  after the write's transfer, even before it acknowledges the write.
- **Credits after reset.** The block holds no ``snoop_credit`` or
  ``mem_wr_credit`` credit after a core reset. The link endpoint and the
  memory controller grant theirs again, one pulse for each, from the fourth
  ``clk`` cycle after ``rst_n`` rises on. Pulses that arrive while ``rst_n``
  is low, or in the first three cycles after it rises, may be lost, because
  the block counts credits only once its reset synchronizer has released.
  ``rst_n`` rises without regard to ``clk``, so the synchronizer can take a
  third edge.
- **Shared channel reset.** ``rst_n`` is the channel reset, shared with the
  memory controller's write port, the link endpoint and the mesh stop, which
  reset with the block. No transfer, tag or credit survives it on either
  side. It may be asserted only while no peer socket holds a line of the
  channel, at boot or after a flush, because the block forgets every holder.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Requirement
   * - ``clk``
     - south
     - 1.0 GHz, the channel's quarter-rate clock, shared with the memory
       controller. Every port except the APB group is synchronous to it, so
       the mesh stop, the link endpoint and the read tracker present their
       ports on ``clk`` or a fixed phase of it. Any other clock is crossed on
       the neighbour's side.
   * - ``apb_clk``
     - east
     - 100 MHz, asynchronous to ``clk``. The APB group is synchronous to it.
   * - ``rst_n``
     - south
     - Active low. May be asserted and released without regard to ``clk``.
       The block synchronizes the release. Its ports reopen about 260 cycles
       after the release, and no later than 300.
   * - ``apb_rst_n``
     - east
     - Active low, asynchronous to both clocks. Resets the APB slave and the
       crossing only. Core traffic and BIST go on.

Clock insertion
~~~~~~~~~~~~~~~

The table gives the mean clock arrival at the registers from each level's
clock pin and the spread of arrivals. The slice's figures are those of its
timing views (slice-route-13, 5,012 registers). The top's are sign-off's on
top-eco-8, counted from ``clk`` at the block's pin over the top's own
registers, which is the reference of the top's port budgets. top-eco-8 was
built on slice-route-10's views, before the six fragment credits, and the
top has not yet been routed on slice-route-13's.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Mean arrival
     - Spread
   * - ``snoop_slice``
     - SS
     - 177.9 ps
     - 167.8 to 189.1 ps
   * - ``snoop_slice``
     - TT
     - 134.5 ps
     - 126.1 to 144.7 ps
   * - ``snoop_slice``
     - FF
     - 109.6 ps
     - 101.8 to 119.1 ps
   * - ``bowerbird``, ``clk``
     - SS
     - 354.3 ps
     - skew 73.6 ps, port registers within 49.4 ps of the mean
   * - ``bowerbird``, ``clk``
     - TT
     - 266.7 ps
     - clock-pin slew at most 50.1 ps
   * - ``bowerbird``, ``clk``
     - FF
     - 216.9 ps
     -
   * - ``bowerbird``, ``apb_clk``
     - SS, TT, FF
     - 89.9, 66.6 and 53.8 ps
     -

The top hangs each slice's ``clk`` pin on its tree so that the slice's
registers meet the top's own mean. ``make port-budgets`` compares each
slice pin's timing in the flat run with the slice alone, and the top's
side of each pin with the slice's budget. On top-route-12 it fails on pins
of every slice: the hold timing of ``rst_n`` differs by up to 24.8 ps
against the 10 ps tolerance, and a few control inputs (``update_valid``,
``rst_n``, ``response_valid``) arrive 2.4 to 9.3 ps after the clock at FF
against the slice's 25 ps hold budget. The flat timing of both levels meets
hold in every mode and corner (+4.43 ps at FF).

The port budgets, counted from the mean clock arrival at the block's
registers, are in the specification's "Timing budgets" section. ``pass_out``
is ``pass_in`` two ``clk`` cycles later in every mode except scan shift.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - ``mesh_req_*``, ``mesh_cpl_*``, ``pass_in``
     - 1,348
   * - south
     - ``mem_wr_*``, ``mem_ack_*``, ``pass_out``, ``clk``, ``rst_n``
     - 1,254
   * - west
     - ``snoop_valid``, ``snoop_data``, ``snoop_credit``, ``snoop_rsp_*``
     - 708
   * - east
     - ``tracker_update_*``, ``apb_*``, ``test_mode``, ``scan_enable``,
       ``scan_in``, ``scan_out``
     - 353

The west and east pins lie beside the slices, and their wires cross the
slices on M6 and M7 to port buffers at the spine edge. The layer and the
order of the pins along each edge are those of the top's LEF, and the pin
order per edge is handed off with it.

``make pin-order`` writes each level's pins, edge by edge, with layer and
offset, to ``build/handoff/bowerbird_pins.rst`` and
``build/handoff/snoop_slice_pins.rst``, and then reads each table back and
checks every row against the database to 1 nm. The offset is the centre
of the pin, from the die's west side on the north and south edges and from
its south side on the east and west edges. The counts below come from
``scripts/handoff/pin_order.tcl`` on the routed slice (slice-route-10) and
the routed top (top-eco-8), and all 3,663 rows of the top's table and 212 of
the slice's agree with their databases.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layer
     - Pins
   * - ``bowerbird``
     - north
     - M5
     - 787
   * - ``bowerbird``
     - north
     - M7
     - 561
   * - ``bowerbird``
     - south
     - M5
     - 734
   * - ``bowerbird``
     - south
     - M7
     - 520
   * - ``bowerbird``
     - west
     - M6
     - 708
   * - ``bowerbird``
     - east
     - M6
     - 353
   * - ``snoop_slice``
     - east
     - M4
     - 212

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its mesh on M8
and M9 is fed from bumps on M9. Each rail's bumps are 50 um apart both ways,
and the two rails alternate up each column 25 um apart, which gives 35 bumps
a rail over the die of about 330 x 250 um. The block's pins are the M9 straps under each pad, and the chip places
its bumps over them. The block keeps its static drop within 3% of the supply
from those feed points, including the BIST case with all 41 macros active.
The drop in the package and the bumps is outside that budget. The macro
powers used for IR rest on the macros' abstract views and are estimates
(specification, "Power and IR drop").

We check the BIST case from the same feed points. The BIST IR script
(``make bist-ir``) runs every macro in BIST at once and feeds the top at the
M9 points under each bump, with each slice drawing the BIST power that the
slice's own run measured. It holds the top grid to its 2.0% share of the
budget and each slice to 1.0% from its M6 pins. On the routed levels
(slice-route-15 and top-route-12) the slice reads 1.035% on VDD and 1.171%
on VSS, and the top 2.375% and 2.282%, both over their shares.

Test
----

In functional use ``test_mode`` and ``scan_enable`` are tied or driven to 0.
The 101 scan chains shift at 100 MHz on ``clk`` and ``apb_clk``, with
``test_mode`` and ``scan_enable`` at 1.
A capture is one or more ``clk`` edges with ``scan_enable`` at 0 between
two shifts.

No sign-off mode times a change of ``scan_enable``, since each holds it
constant. The slice's flow times the enable's paths from the tree on as a
multicycle of 10 cycles of the 1 ns clock for setup and 9 for hold, from the
slice's input delay of 25 to 600 ps, so that its repairs do not buffer the
enable for a 1 ns budget. That timing is true only if the tester keeps this
rule at every change of ``scan_enable``, to 0 or to 1:

- the change comes at least 25 ps after a rising edge of ``clk``, and
- the next rising edge of ``clk`` comes at least 9.4 ns after the change
  (10 ns less the 600 ps input delay).

A tester keeps it by changing ``scan_enable`` within 600 ps after a rising
edge and holding the next rising edge off for one shift period, 10 ns. The
edges between two changes are not bound by the rule. A change with ``clk``
at its 1 ns functional period breaks it. The times count at the slice's pins
from the mean clock arrival at its registers, as its port budgets do, so the
spine's buffering of the enable between the block's pin and the slices comes
out of the 600 ps. The scan shift run asserts the rule at the block's pins
around one capture.
In ``test_mode`` the two reset synchronizers pass ``rst_n`` and ``apb_rst_n``
straight through, so the tester controls reset directly. A chain holds at
most 360 flops. The assignment of ``scan_in`` and ``scan_out`` bits to the
top, the four slices and the ``apb_clk`` domain is in the specification's
"Scan" section. The pass-through registers are in the chains, so the
inbound mesh channel carries no traffic during scan shift.

Memory BIST runs on ``clk`` at speed and is started from APB by writing 1 to
``CONTROL.bist_start``. The start is refused unless the block is idle and no
fill or drop update has been taken since the core reset, so the chip runs it
after a core reset and before the read tracker sends its first update.
``STATUS``, ``BIST_FAIL_SLICES``, ``BIST_FAIL_TOP`` and ``BIST_CYCLES`` give
the result. A run takes 2,565 cycles on the bench.

Flat timing
-----------

Both levels' final netlists and SPEF are timed flat in each mode
(``make flat-timing``). The figures below are from top-eco-8 with
slice-route-10. They are not yet from a release run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
     - Failing endpoints
   * - ``func``
     - +0.57 ps
     - +2.43 ps
     - +3.51 ps
     - 0
   * - ``bist``
     - +0.57 ps
     - +2.43 ps
     - +3.51 ps
     - 0
   * - ``shift``
     - +489.54 ps
     - +2.43 ps
     - +3.51 ps
     - 0

TNS is 0 in every row, and no endpoint is unannotated or unconstrained.
Setup at FF is not reported by the run. The worst path across a slice
boundary has 293.4 ps of setup at SS and 9.9 ps of hold at FF (``u_slice_se/snoop_line[30]`` into the snoop
arbiter's buffer).

Hand-off views
--------------

Both levels are handed off, the top ``bowerbird`` and the partition
``snoop_slice``. The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - ``bowerbird``
     - ``snoop_slice``
   * - GDS
     - routed layout, slices and macros placed
     - routed layout
   * - LEF
     - abstract with pins and obstructions
     - abstract used by the top
   * - Liberty
     - one timing model for each corner, slow, typical and fast
     - one timing model for each corner, slow, typical and fast
   * - netlist
     - final Verilog netlist, scan stitched
     - final Verilog netlist, scan stitched
   * - SPEF
     - extracted parasitics at each corner
     - extracted parasitics at each corner
   * - SDC
     - ``func``, ``bist`` and ``shift``
     - ``func``, ``bist`` and ``shift``

``make handoff`` collects the views of both levels under ``build/handoff``,
and ``build/handoff/manifest.txt`` lists each file with its size, SHA-256
digest and the run that made it (``HANDOFF_RUN_SNOOP_SLICE`` and
``HANDOFF_RUN_BOWERBIRD``). A missing or empty view fails the target.

- The slice's LEF and Liberty are its abstract, as the top is built on it.
  The top's LEF is written from its final database with
  ``write_abstract_lef``, and its Liberty in the same way as the slice's.
- The SPEF of each corner is sign-off's extraction when that is newer than
  the final database, and otherwise our own with the kit's rules. The kit
  has one RC model, so the three corners' files are alike.
- The SDC files are copied as committed. The slice's ``func.sdc`` sources
  ``ports.sdc`` by its path from the repository's root, and sign-off's
  ``func`` mode adds ``func_test_pins.sdc``.

With them go the per-partition port budgets, the flat timing across both
levels in all three modes with extracted parasitics, the pin order per edge,
and the map of which BIST engine and which chain own each macro and flop.
The macros have a single Liberty view, so every timing model that contains
them is an estimate at the macro arcs.

Slice abstract
--------------

The top places ``snoop_slice`` four times from its abstract: the LEF, with
its outline, pins and obstructions, and one Liberty timing model for each
corner. The timing models are written from the ``func`` constraints with the
clock port undriven, and each corner's model in a session of its own. The die
is 118.8 x 118.8 um, and the supply pins are the slice's M6 straps
(specification, "Floorplan").

All 212 signal pins lie on the east edge of the unmirrored slice on M4, at a
0.384 um pitch, with four empty slots between groups. The east pair is
mirrored (MY), so its pins face the spine as well. From north to south the
groups are these.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - fragments
     - ``frag_*``
   * - updates
     - ``update_*``
   * - results
     - ``result_*``
   * - clock and reset
     - ``clk``, ``rst_n``
   * - snoops
     - ``snoop_*``
   * - responses
     - ``response_*``
   * - BIST
     - ``bist_*``
   * - test
     - ``scan_in``, ``scan_out``, ``scan_enable``, ``test_mode``

The slice's port budgets are in the specification's "Timing budgets"
section.
