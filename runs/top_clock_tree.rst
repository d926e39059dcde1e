Top clock tree (top-cts-1 and top-cts-2)
========================================

Both runs built the tree on the placement of top-place-3 (the RTL with 36
top scan chains), with ``make top-cts`` settings: a BUFx12 tree timed with
M5's wire values, the nine register files' clock pins taken off the clock
before the tree and hung on the nearest leaf net after it, and setup and hold
repaired in ``post_cts.tcl`` once the constraints had been read again on the
built tree.

top-cts-1: the slice's clock pin
--------------------------------

The slice's placed abstract has no clock tree inside, so its Liberty puts the
whole clock net of the slice on the ``clk`` pin (2,476 fF at SS). The tree
builder drove each slice through long chains of delay buffers and balanced
the registers to it. From the stage's report::

    Clock clk
    3329.04 source latency u_snoop_arbiter.buffer[464]$_DFF_P_/CLK ^
    -2097.91 target latency u_snoop_arbiter.snoop_data[4]$_DFF_P_/CLK ^
    1261.13 setup skew
    worst slack max -2339.37

Setup repair stalled at -570 ps on 1,146 endpoints, and the run was stopped.

The slice's own tree, built in its run at the same time, presents a
BUFx12 input and 49 um of wire to its pin, 10.2 fF, with registers clocked
165 to 234 ps after the pin at SS and 97 to 139 ps at FF. The development
copy of the slice's views now carries 10.2 fF on ``clk``. Its insertion delay
stays at zero, as in the timing arcs of the placed abstract, so that the two
agree until the routed slice's views replace them.

top-cts-2
---------

The stage was run with ORFS's ``do-cts`` on the placed database of
top-place-3, outside the stage hashes, since the edited copy of the slice's
Liberty would otherwise have rebuilt the top from synthesis (the clock pin's
load enters no path before the tree). No delay buffer was needed for the
slices. The tree and repair took 13 minutes. From ``post_cts.tcl``::

    Clock clk
     505.97 source latency u_ingress.beat_valid$_SDFFE_PN0P_/CLK ^
    -210.84 target latency u_ingress.u_beat_gate.u_cell/CLK ^
     325.13 setup skew
    [INFO RSZ-0032] Inserted 4892 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -3.53
    worst slack min -96.94

.. list-table::
   :header-rows: 1

   * - Figure at SS (hold at SS and FF)
     - top-cts-1, before repair
     - top-cts-2, after repair
   * - Setup WNS (ps)
     - -2,339
     - -3.5
   * - Setup TNS (ps)
     - -2,819,177
     - -3.5
   * - Hold WNS (ps)
     - not reached
     - -96.9
   * - Hold TNS (ps)
     - not reached
     - -21,195
   * - Hold endpoints below zero
     - not reached
     - 1,716

Setup is met within 4 ps. Hold is not. The worst hold path is a scan shift
path into ``SI`` (the flow leaves ``scan_enable`` free) from a register behind
a clock gate to a register on the free branch. The tree builder puts the clock
gates on the macro tree with the slices (366 sinks) and the free registers on
a tree of their own (3,210 sinks), and on this path their arrivals differ by
160 ps::

    u_live_line_table.request_entry[1].u_gate.u_cell/GCLK   343.4
    u_live_line_table.request_entry[1].line[9]$_DFF_P_/CLK   401.1
    clkbuf_leaf_85_clk_regs/Y                                558.2
    u_egress.request_lookup_index[0]$_DFF_P_/CLK             560.4
                                                              -96.9   slack (VIOLATED)

The next step is to balance the gated branches against the free ones
(the tree with the clock gates among the register sinks, or a trunk of
our own), and to order the chains so that a chain does not step between
the two kinds of branch. Neither was tried in this run.

One tree with the clock gates among the registers (top-cts-3 to top-cts-5)
------------------------------------------------------------------------

The tree builder puts a clock gate, like a macro, on a macro tree of its
own, and balances that tree apart from the registers; that is what clocked
the gated registers 160 ps ahead of the free ones in top-cts-2. Three tree
settings were built on one placement (the placement of top-place-6 with the
slices' clock pins off the clock) and measured, as the mean arrival at SS of
each register's clock pin:

.. list-table::
   :header-rows: 1

   * - Tree
     - Free registers (3,213)
     - Gated registers (8,542)
   * - stock, with the slices' placed views on the tree
     - 2,049 (the placed view's 2,476 fF clock pin)
     - 2,049
   * - ``-no_insertion_delay``
     - 307 (291 to 320)
     - 417 (368 to 536)
   * - ``-no_insertion_delay -balance_levels``
     - the same
     - the same

With ``-no_insertion_delay`` the gates stand on one tree with the registers,
and a gated register is later than a free one by its gate and the gate's own
subtree. Five large gates (the ingress beat gate with 636 registers and the
four merge lines with 520 each) were 470 to 510 ps, the rest of the gated
registers 360 to 400 ps.

``clock_balance.tcl`` then works on that tree (top-cts-3):

- each slice's clock pin goes up the tree from the leaf nearest to it, to the
  ancestor net whose arrival is the target less the slice's own latency;
- gates whose registers arrive more than 10 ps after the target move up the
  tree by the excess;
- every other group of clock pins more than 10 ps ahead of the target (a
  gate's clock pin, or the free registers of one leaf net) gets BUFx2 buffers
  ahead of it, as many as the gap holds at the delay one buffer gave, in
  rounds until none is early.

The target is the median register's arrival. A first version moved every
gate up the tree instead; the added load slowed the upper branches, and free
registers spread over 377 to 521 ps. Buffers added with ``insert_buffer``
took half a second each, so the script builds them in the database (172 s for
the whole balance).

top-cts-4 was the first tree on the top built against the routed slice
(top-place-9's database, run outside the stages with the repair left out).
Balanced, the free registers stood at 378 to 413 ps and the gated ones at
377 to 463 ps, but 7,276 endpoints then missed hold, by up to 177 ps, and
hold repair stopped at the resizer's buffer limit::

    [INFO RSZ-0032] Inserted 10643 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst were scan shift paths between live-line-table slots, with the
capturing register clocked 230 ps after the launching one (592 against
362 ps at SS). The register files had been hung on the
tree after the balance, straight on the net that feeds the leaf nearest each
clock pin. Two of them slowed that net's buffer to 104 ps and, through its
slew, the leaf buffers below it to 134 and 172 ps. Each register-file clock pin
now has a BUFx12 of its own, and the balance runs after them.

top-cts-5 (the same placement, outside the stages) then balanced the
registers to 379 to 462 ps again, with the slices' registers estimated at
415 to 428 ps (their pins stand on tree nets, which come in steps of 35 to
45 ps). Setup repair left 24 endpoints, and hold repair, with the top's margin
lowered from 20 to 10 ps and the buffer limit raised to 40% of the cells,
ended with every endpoint repaired but for the last few picoseconds::

    [INFO RSZ-0046] Found 6942 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12383 hold buffers.
    worst slack max -34.56
    worst slack min -3.30

The setup miss is one path, from the ingress beat register (under the beat
gate, whose leaf buffers reach 98 ps) through the update router's beat match
to the ``tracker_update_ready`` output, against a 350 ps output budget. Of
the endpoints under the margin in top-cts-4 before repair, 5,054 were scan
shift paths (one register's QN straight to the next one's SI), 1,218 were
inputs held from the mean clock arrival with a minimum delay of 0, and 842
others.
