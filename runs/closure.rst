Closure runs on one flow for both levels
========================================

These runs start from an empty build folder on the flow in which the scan
swap, the scan stitch and the macro clock-pin code are one script for both
levels (``flow/common``), and in which each level's thread count is pinned in
its own flow file (the slice on 3, the top on 12).

Slice rebuilt (slice-route-8)
-----------------------------

The slice was built from its sources to its views on 3 threads (commit
4ee6b54, 64 minutes in all, 50 of them in the detailed route). Every stage
reproduced slice-route-6, which had been built with the level's own scripts:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-6
     - slice-route-8
   * - Scan chains
     - 16, at most 305 flops
     - 16, at most 305 flops (4,866 flops)
   * - Setup / hold after the tree (flow)
     - +25.0 / +20.0 ps
     - +25.0 / +20.0 ps
   * - Setup at the global route (flow)
     - +20.1 ps
     - +20.1 ps
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Setup / hold at sign-off
     - +0.565 / +15.112 ps
     - +0.565 / +15.112 ps

The whole sign-off run (``signoff run signoff/snoop_slice.toml --record``, 3
threads, 20 minutes) passed, now with the die-area goal as well::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS snoop_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The figures it wrote to ``runs/signoff.csv`` equal slice-route-6's. The
slice's margins are as thin as before (setup +0.6 ps, port-register skew
45.6 of 50 ps, slew 304 of 320 ps), since the run repeats slice-route-6 to
the bit. Widening them means building the slice anew, which this run did not
try.

Top placement with spread port cells (top-place-11, stopped)
------------------------------------------------------------

The 128 violations that top-route-2's detailed route left in one patch at
the spine's north edge sat on the port cells of ``pass_in`` and
``mesh_req_byte_enable`` and on a clock-balance net. We padded every cell on
a north or south port net by two sites a side before legalization
(``set_placement_padding -instances``). The legalizer crashed at once, with
6,090 cells padded and again with the 4,938 left when the cells of the
pass-through fences were excluded::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Signal 11 received
     4# dpl::PlacementDRC::checkPadding(...)
    10# dpl::Opendp::prePlace()
    11# dpl::Opendp::placeGroups()

The crash comes in the placement of the fence groups, which the padded
cells border. The padding was taken out, and the north edge is left to the
uncapped detailed route.

The top's tree on slice-route-8's views (top-cts-12)
----------------------------------------------------

The top was built on 12 threads from an empty build folder (commit 7b1a470)
through the tree, with two changes
of its own: the M8 and M9 straps at half the pitch (5.4 um), for the supply
drop at the bumps, and the slices' clock pins taken to their target (below).
The scan stitch, now the shared script, gave the same 101 chains of at most
327 flops as before. The tree stage read::

    Clock arrivals at SS, as built:
      free registers           3213  mean  308.9  min  296.9  max  319.6
      gated registers          8542  mean  423.6  min  374.3  max  516.0
    Clock arrivals at SS, balanced:
      free registers           3213  mean  396.4  min  380.7  max  411.1
      gated registers          8542  mean  404.1  min  375.5  max  461.3
    Inserted 12330 hold buffers.
    worst slack max -71.62   worst slack min -1.27   tns max -13481.60

This is top-grt-10's tree to within a ps (-70.9 ps, -13.1 ns), so the
cause of its setup lay in the tree, not in the views. We read the paths on
the tree stage's database with placement parasitics at SS (a trial session,
``make top-trial``):

- The worst path (-71.6 ps) runs from the snoop arbiter's ``pool[3]``,
  clocked at 405.1 ps, through 17 cells and five repeater buffers across
  the spine into ``u_live_line_table.eviction_entry[4].line[7]``, clocked at
  348.7 ps. About 400 ps of its 981 ps are long wires (two AO221 gates take
  126 and 116 ps into 28.9 and 27.3 fF), and the capture register, behind
  its eviction entry's clock gate, is clocked 56 ps before the launch.
- The next group is the clock gates' own enables: the ENA pins of eight
  eviction-entry gates of the live-line table miss by 45 to 60 ps. The
  balance moves late gates up the tree (twelve in this run, the ingress
  beat gate from 305.9 to 185.8 ps), and a gate moved up samples its enable
  that much earlier.

Both causes are the clock structure's: gates that the tree builder balances
apart from the free registers and the balance that then moves them. The
redesign of the gates and of the tree (smaller gates, one balanced tree for
gated and free registers) was not started in these runs.

Slices' clock pins. clock_balance.tcl hung each slice's pin on the latest
tree net ahead of its target (the target less the slice's own latency,
197.7 ps at SS from its views), then delayed it by BUFx2 at the pin. The
nets lie 35 to 45 ps apart, and one BUFx2 at the pin adds about 45 ps, so
the pins landed either side of the target:

.. list-table::
   :header-rows: 1

   * - Slice registers against the target 401.4 ps
     - top-route-2
     - one buffer when over 5 ps early (top-cts-12, 7b1a470)
     - one buffer when over 12 ps early, one net up when over 12 ps late (trial at 948b66e, stopped after the tree)
   * - ``u_slice_ne``
     - 25 to 35 ps off
     - +22.9 ps
     - -10.3 ps
   * - ``u_slice_nw``
     - 25 to 35 ps off
     - +26.8 ps
     - -10.2 ps
   * - ``u_slice_se``
     - 25 to 35 ps off
     - +20.2 ps
     - -31.9 ps
   * - ``u_slice_sw``
     - 25 to 35 ps off
     - +19.9 ps
     - -32.5 ps

In the trial the south pair swung between a buffer and the net above for
all eight rounds. A step of 45 ps can't meet a 10 ps tolerance: the pins
need a finer delay (a lighter delay cell, or a tap along a leaf net), which
was not tried. The committed flow keeps the second rule.

Repairs on the global route's parasitics (top-grt-11, top-grt-12)
-----------------------------------------------------------------

grt_repair.tcl repairs design, setup and hold on the global route's
parasitics and then routes the whole design globally again. The first global
route converged as before (77 seconds, no overflow; M2 34%, M3 57%, M5 52%
used). The repairs then found 26 slew violations (42 buffers), 14 setup
endpoints (-13.7 ps) and 946 hold endpoints.

- top-grt-11 stopped with ``[ERROR GRT-0232] Routing congestion too high``
  right after the legalizer that follows the repairs, before the hook's
  count of touched cells and so before its second global route. The router
  keeps the routes of the nets that edits touch up to date while a routed
  design is changed, and we take it that this update is what fails on
  congestion here, as it failed to end in top-grt-8 and top-grt-9 with more
  rounds allowed. The nets it was routing were not listed.
- top-grt-12 allowed overflow during the repairs
  (``grt::set_allow_congestion``). The repairs then ran to their end in 22
  minutes, most of it in a hold repair that inserted one buffer a round for
  hundreds of rounds on one scan shift path and then gave most of them
  back::

        [INFO RSZ-0094] Found 14 endpoints with setup violations.
        final |  ... |    0.611 | ... | u_live_line_table.eviction_entry\[13\].u_gate.u_cell/ENA
        [INFO RSZ-0046] Found 946 endpoints with hold violations.
        final |  ... |    7.483 | ... | u_live_line_table.request_entry[8].line[18]$_DFF_P_/SI
        [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        Global-route repair: 4906 cells added or moved, on 7827 nets

  Setup went from -13.7 to +0.6 ps, and hold from 946 endpoints under its
  10 ps margin to a worst of
  +7.5 ps, both on the global route's parasitics. The second whole global
  route then ended with overflow after its 30 extra rounds, 287 of the 345
  on M7::

        M5              630848        345963           54.84%             0 /  3 / 21
        M7             1746165        277273           15.88%             0 /  3 / 287
        Total          5603525       1785871           31.87%             4 /  8 / 345
        [ERROR GRT-0116] Global routing finished with congestion.

  M7 over the slices is where the west and east port nets overflowed when
  their cells stood off their pins' heights (top-grt-3 to top-grt-6), and
  the legalizer after the repairs moved 4,906 cells. grt_repair.tcl now holds
  the cells of those port nets FIRM through the repairs and their
  legalization. That change has not been run: the stamps of the shared
  stage script list two placement settings that the old one missed, so the
  next build reruns the top from placement.

The repairs at the global route thus reach positive setup and hold on its
parasitics. What is left for this item is a second route without overflow,
and the count of nets and layers that the router's update fails on.

Slice rebuilt again (slice-route-9)
-----------------------------------

The build folder was empty again, so the slice was built from its sources at
commit adaed94 on 3 threads (about 60 minutes to its views). The stamps now
come from the shared stage script, whose format differs from slice-route-8's,
so every stage ran. The tree and global-route slacks (+25.0 / +20.0 and
+20.1 ps) and the detailed route (0 violations) equal slice-route-8's, and
the whole sign-off run gave the same figures::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS snoop_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    setup_slack_ns=0.000565 hold_slack_ns=0.015112

The views give a mean register clock latency of 183.6 ps at SS (172.9 to
232.1 ps over 4,866 registers), which the top's tree below uses.

Slices' clock pins by measured buffers (top-cts-13)
---------------------------------------------------

A BUFx2 step of 45 ps could not meet the 10 ps tolerance (top-cts-12). At a
slice's clock pin the load is one buffer of the slice's own tree, so the
buffers of different drive give delays a few ps apart. clock_balance.tcl now
measures each drive once at the first slice's pin, then for every pin
measures its arrival on each net from its nearest leaf up to the root, and
tries the net with no buffer, one buffer or two whose predicted arrival lies
nearest the target, keeping the best of up to eight measured tries. The pins
share the upper tree nets, so a second pass chooses again with the other
three in place. The delays measured at SS with placement parasitics::

    Slice pin buffer delays at SS: BUFx2 33.0, BUFx3 25.4, BUFx4 32.4,
    BUFx4f 22.2, BUFx5 26.6, BUFx6f 18.2, BUFx8 25.6, BUFx10 22.1,
    BUFx12 24.3, BUFx12f 16.4, BUFx16f 19.6, BUFx24 25.0 ps

A first run with one pass (commit 8654572, stopped after the balance) left
``u_slice_se`` 13.8 ps late, after the fourth pin's buffers had loaded the
net above it. With two passes (commit 38a6c41):

.. list-table::
   :header-rows: 1

   * - Slice registers against the target (placement parasitics, SS)
     - top-cts-12 (BUFx2 steps)
     - top-cts-13, one pass
     - top-cts-13, two passes
   * - ``u_slice_ne``
     - +22.9 ps
     - -3.4 ps
     - -3.4 ps
   * - ``u_slice_nw``
     - +26.8 ps
     - -0.7 ps
     - -0.7 ps
   * - ``u_slice_se``
     - +20.2 ps
     - +13.8 ps
     - -2.9 ps
   * - ``u_slice_sw``
     - +19.9 ps
     - -2.4 ps
     - -3.1 ps

These are arrivals on placement parasitics. What the routed top gives at
each slice is read by ``make port-budgets`` after sign-off.

The top's tree at 38a6c41 (top-cts-13)
--------------------------------------

The top was built again from synthesis (12 threads) on slice-route-9's
views, with the registered ``ports_open`` (below) and the slice pins chosen
as above. Its placement is a new one, since the placement stamp changed. The
tree as built and balanced, at SS on placement parasitics::

    Clock arrivals at SS, as built:
      free registers           3214  mean  308.9  min  296.2  max  320.4
      gated registers          8542  mean  431.8  min  375.6  max  557.6
    Clock balance: 700 groups, target 403.7 ps (50% of the registers at or before it)
    Clock balance: 22 late clock gates moved up the tree.
    Clock balance: 1184 buffers inserted
    Clock arrivals at SS, balanced:
      free registers           3214  mean  414.9  min  387.7  max  430.6
      gated registers          8542  mean  429.0  min  388.3  max  545.5

The repair after the tree found 880 setup endpoints and 6,887 hold
endpoints, inserted 12,151 hold buffers in 609 seconds, and ended at setup
-165.0 ps (TNS -46.0 ns) and hold +1.05 ps. Setup stayed at -164.4 ps
through more than 1,600 rounds. The paths were read in a trial that built
the same tree on the same placement and timed it before any repair (worst
-192.4 ps, TNS -93.2 ns). The worst endpoints are the clock-gate enables of
the live-line table's eviction entries, as in top-cts-12, now further out::

    Startpoint: u_snoop_arbiter.pool[8]$_SDFFE_PP1P_
    Endpoint: u_live_line_table.eviction_entry[11].u_gate.u_cell
      409.0  clock network delay (propagated)       launch
      ... 17 cells, four of them placement buffers of 65 to 135 ps ...
     1400.1  data arrival time
      283.8  clock network delay (propagated)       capture, gate moved up
     -185.9  slack (VIOLATED)

The balance moved 22 gates whose registers arrived late, against 12 in
top-cts-12, and an enable is checked at its gate's clock pin, so a gate moved
120 ps up the tree takes 120 ps from its enable path. Behind them come the
egress fill and lookup registers (-166 to -170 ps), the eviction entries'
line registers (-154 to -161 ps) and ``tracker_update_ready``
(-165.1 ps on its 350 ps output budget, through the update router's beat
match from the ingress beat registers). Both causes belong to the clock
structure (item 1 of the closure list), and a split of the large gates was
tried apart from this run (:doc:`clock_gates`).

Registered ``ports_open``
-------------------------

``tracker_update_ready`` missed its output budget by 18.5 ps in top-route-2,
on a path from the BIST controller's ``sweep_ended`` registers through
``ports_open`` and the update router. ``ports_open`` is now a register,
loaded with the next values of its three terms, so both ready outputs start
at one register instead of six spread over the spine. An assertion holds it
equal to ``init_done && !checking && !bist_busy`` in every cycle, and all 16
bench runs pass. The output still misses, through its other terms (the beat
match above), so the ready outputs need a shorter cone in the update router
and the ingress, which was not attempted.

First global route at 38a6c41 (top-route-3)
-------------------------------------------

The first global route, before any repair, ended with overflow::

    M7             1746165        359447           20.58%             0 /  1 / 203
    Total          5603580       2094075           37.37%             1 /  3 / 208
    [ERROR GRT-0116] Global routing finished with congestion.

``congestion_summary.py`` puts all 208 gcells over the west slices, 207 of
them vertical with no capacity, on 177 nets of ``snoop_rsp_data`` alone.
Every cell on a west port net stood within 1.0 um of its pin's height after
the tree stage, and the offsets of the nets that overflowed were spread as
those of the nets that did not. A net that must step one gcell row on its
way across a slice meets the router's model of M7 there, which has no
capacity on the rows of the slice's M6 straps (``fastroute.tcl``). The
detailed route works on the real tracks, so the global route may now end
with overflow and the detailed route decides (commit c568b95).

The flow's own stops on an overflowed global route
--------------------------------------------------

With ``-allow_congestion`` in the stage's arguments (c568b95) the first
route ended with the same 208 gcells as a warning (GRT-0115), but the flow's
power-recovery step then routes the nets it touched again with a plain
``global_route -end_incremental``, and every call of ``global_route`` sets
the router's congestion rule from its own flags, so it stopped there on
GRT-0116. ``pre_grt.tcl`` now gives every call of the stage the flag
(f1356c6). The next attempt passed that step and stopped in the antenna
repair that follows, which found no violation and left the router without
routes::

    [INFO ANT-0002] Found 0 net violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The stage now skips its antenna repair (130ea17). Sign-off's antenna check
reads the routed top, and the detailed route's own antenna repair stays off
as before.

ECO on the routed slice (slice-eco-2, slice-eco-3)
--------------------------------------------------

``flow/common/eco.tcl`` is the top's eco stage and ``make slice-eco-trial``
runs it on a copy of the routed slice. It extracts the routed database's
parasitics, reads them at both corners and repairs only where setup, hold or
slew misses its margin: slew and hold by the resizer after an incremental
global route, setup by sizing up the cells of the failing paths, then a
legalization with every unchanged cell locked. The trial gives it margins
of 15 ps for setup and 18 ps for hold, above the slice's own, so that it has
work on slice-route-9 (3 threads). Its timing before the edits equals
sign-off's to the tenth of a ps::

    ECO before: setup 0.6 ps (TNS 0.0), hold 15.1 ps (TNS 0.0), 0 slew violations
    [INFO RSZ-0032] Inserted 14 hold buffers.
    ECO pass 1: 13 cells sized up, setup 7.5 ps

In slice-eco-2 the detailed route then started from the database with only
the 59 touched nets unwired. Its first round ended with 1,065,274
violations, against 7,185 in the slice's own first round, and the router
stopped with ``Error: checkConnectivity break, net frag_line[30]`` and a
segmentation fault. In slice-eco-3 every signal net loses its wires after the
edits and is routed again along its guides. That route ended with no
violation after four rounds in 37 minutes, and the extracted result read::

    ECO after: setup 19.7 ps (TNS 0.0), hold 17.6 ps (TNS 0.0), 14 slew violations

.. list-table::
   :header-rows: 1

   * - Slice at SS and FF, extracted
     - slice-route-9
     - slice-eco-3
   * - Setup WNS
     - +0.6 ps
     - +19.7 ps
   * - Hold WNS
     - +15.1 ps
     - +17.6 ps
   * - Slew over 320 ps
     - none (worst 304 ps)
     - 14 pins, up to 326.9 ps
   * - Detailed route
     - 0 violations
     - 0 violations, 37 minutes

Most of the setup gain comes from the new route rather than from the 13
sized cells, which had reached +7.5 ps on the old wires. The new route also
raised 14 slews just over the limit, which a second round of the eco (slew
repair, then another route) would have to take. The ECO therefore costs a
whole detailed route whenever it edits. It is a stage of the top only; the
slice's stages do not include it, and slice-eco-3 was not signed off.

Split clock gates in the design (top-cts-14)
--------------------------------------------

The paths of top-cts-13 showed that its eviction-entry gates were not among
those the balance moved: their clock pins stood where the tree builder put
them (284 ps), while the balance padded the free registers that launch into
their enables from 309 to 415 ps to meet the gated registers. A trial of the
same tree that held each moved gate where its enable's slack allowed changed
one gate (the ingress beat gate) and was stopped. The padding follows from
the gated registers' lateness, and the split of the large gates
(:doc:`clock_gates`) takes that lateness at its cause, so the split went into
the design (commits 4c86f14 and 4dce3c9, "Bowerbird-HA design review", R21)
and the top was built again to its tree on 12 threads (top-cts-14, at
4dce3c9 with the rule that keeps slice pins off the clock port's net):

.. list-table::
   :header-rows: 1

   * - Tree stage at SS, placement parasitics
     - top-cts-13 (d79940f)
     - top-cts-14 (4dce3c9)
   * - Clock gates
     - 362
     - 403
   * - As built, free / gated registers, mean (gated max)
     - 308.9 / 431.8 ps (557.6)
     - 310.1 / 399.4 ps (538.7)
   * - Gates moved up, balance buffers
     - 22, 1,184
     - 29, 1,207
   * - Balanced, free / gated registers, mean (gated max)
     - 414.9 / 429.0 ps (545.5)
     - 437.7 / 445.3 ps (555.2)
   * - Slice registers against the target
     - -3.4 to -0.7 ps
     - -6.7 to -4.4 ps
   * - Hold buffers
     - 12,151
     - 12,289
   * - Setup WNS / TNS after the repair
     - -165.0 ps / -45,996 ps
     - -161.5 ps / -816 ps
   * - Hold WNS after the repair
     - +1.1 ps
     - -3.0 ps

The enables of the live-line table's gates no longer appear among the
failing endpoints. What is left, read on the stage's database::

    tracker_update_ready (output)        1062.00 1223.49 -161.48 (VIOLATED)
    mesh_req_ready (output)              1012.00 1109.43  -97.42 (VIOLATED)
    u_egress.mem_wr_command[17]$_DFF_P_/D 1334.16 1415.36  -81.20 (VIOLATED)
    u_fragment_router.outstanding[5]$_SDFF_PN0_/D 1328.81 1381.05 -52.23 (VIOLATED)
    u_ingress.in_request$_SDFFE_PN0P_/D  1327.46 1359.81  -32.35 (VIOLATED)

and ``rst_n`` misses its path-delay budget to ``tracker_update_ready`` by
86.8 ps. The two ready outputs are the update router's and the ingress's
combinational cones. Three slice pins went to the root buffer's output with
two large buffers each, and the whole tree came out 36 ps above its target
(free registers at 437.7 ps against 401.8 ps), against 11 ps in top-cts-13
with the pins one level lower. The choice measures only the slice's own
arrival, so it should also hold the arrival of the rest of the tree, which
was not done. The global route, detailed route and sign-off have not run on
this design.

Slice pins that leave the tree in place (top-cts-15)
----------------------------------------------------

In top-cts-14 three slice pins hung on the root buffer's output with two
large buffers each, within 7 ps of their target, while the long wires to the
slices' pins loaded the root net and every register came out 36 ps late. The
choice now puts a pin's first buffer at the driver of the tree net that it
hangs on, so the wire to the slice loads that buffer and not the tree, and
judges each try also by the mean arrival of one clock pin on each of 200
leaf nets. The tree stage ran again on top-cts-14's placement (12 threads)::

    u_slice_se/clk: on clknet_0_clk with BUFx4f_ASAP7_75t_L and BUFx10_ASAP7_75t_L, 216.3 ps (want 218.2), leaf nets -11.3 ps
    u_slice_ne/clk: registers at 398.9 ps against the target 401.8 ps
    u_slice_nw/clk: registers at 403.1 ps against the target 401.8 ps
    u_slice_se/clk: registers at 400.2 ps against the target 401.8 ps
    u_slice_sw/clk: registers at 399.8 ps against the target 401.8 ps

.. list-table::
   :header-rows: 1

   * - Tree stage at SS, placement parasitics
     - top-cts-14
     - top-cts-15
   * - Slice registers against the target
     - -6.7 to -4.4 ps
     - -2.9 to +1.3 ps
   * - Balanced, free / gated registers, mean (gated max)
     - 437.7 / 445.3 ps (555.2)
     - 393.0 / 400.0 ps (518.7)
   * - Hold endpoints before repair, hold buffers
     - 6,887 (top-cts-13), 12,289
     - 6,392, 11,213
   * - Setup WNS / TNS after the repair
     - -161.5 ps / -816 ps
     - -146.5 ps / -639 ps
   * - Hold WNS after the repair
     - -3.0 ps
     - -3.0 ps

The tree now sits 9 ps ahead of its target rather than 36 ps behind it,
and the worst setup is still the ready outputs' cones. The run was made on a
working copy of the flow equal to the commit that carries this record.

Global route on top-cts-13's tree (top-route-3, 130ea17)
--------------------------------------------------------

The stage ran through its first route (208 gcells over, allowed) and into
the repairs, holding 928 west and east port cells in place. Setup repair on
the global route's parasitics ended far below the tree stage's figure::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | ... | -782.968 | -302606.2 | -67859.7 | 809 | u_response_unit.port_data\[471\]$_DFF_P_/D

The worst endpoint is a response-unit register fed from ``snoop_rsp_data``,
whose nets are the ones that overflowed over the west slices, so their
global routes detour and their estimated wires are long. This run is on the
RTL before the split clock gates, and its hold repair and second route had
not ended when this record was written; it was not carried on. The west
port nets' overflow therefore stands as the first thing to fix at the global
route, at its cause (the strap rows over the slices that give M7 no
capacity, or pins placed so that no net has to step a row).

West and east ports in the router's clear tile rows (top-grt-13 to top-grt-15)
-----------------------------------------------------------------------------

The router's report of top-route-3 puts its 208 overflowed tiles in the rows
of the north-west slice's M6 straps (tile rows at 132.24, 132.81, 137.94,
143.07, 148.77 um and so on), each a vertical edge of capacity 0. Its tiles
are 0.570 um squares from the die's origin (15 average M2 pitches). Two
parts of the router's model meet there. Over a slice the top has only M6
across and M7 up and down, and OpenROAD counts M6 and M7 as transition
layers (their default vias are wider than 0.8 of a pitch), so it halves
their capacity over every tile that the slice's obstruction on the layer
below covers: M6 over the slice's M5 keeps about four of its eight or nine
tracks a row. M7 in a row that an M6 strap touches has capacity 0 in the
router's reports; which step of the model takes the rest was not traced. A port
net whose pin and first cell stand in different tile rows must step rows
somewhere; over a slice it can do so only between straps, and the spine's
M7 is full of north and south port nets. Every port cell stood within
1.0 um of its pin's height, but in another tile row than its pin for 524 of
the 927 cells.

Three global routes of top-cts-13's database (old RTL; 30 rounds), the first
two with a script outside the repository (one thread, no constraints loaded)
that did what ``flow/bowerbird/trial_port_rows.tcl`` does now, the third with
that file as the trial's hook on a copy of the results (``make -f
flow/bowerbird.mk top-trial TRIAL_TCL=flow/bowerbird/trial_port_rows.tcl
TRIAL_ROUNDS=30``, 12 threads)::

    Trial: 524 port cells outside their pins' tile rows before
    West and east pin slots: global-route tiles of 0.570 um, 738 and 738 slots in clear rows
    Port rows: 927 cells of 927 west and east port nets FIRM in their pins' tile rows (tiles of 0.570 um)
    Trial: 0 port cells outside their pins' tile rows after
    Total          5603580       2030940           36.24%             0 /  0 /  0


.. list-table::
   :header-rows: 1

   * - Run
     - West and east pins
     - Port cells
     - Overflow (tiles, M7)
   * - top-grt-13
     - as placed (every third free M6 track, 708 west pins in 2,741 slots)
     - as placed (524 outside their pins' tile rows)
     - 207 (199 on M7, all over the west slices), 8 minutes
   * - top-grt-14
     - only in tile rows that no M6 strap touches (2,076 slots, every other one taken)
     - in their pins' tile rows
     - 538 (512 on M7, over the west slices, in strap rows), 19 minutes
   * - top-grt-15
     - as top-grt-14, at most three a tile row over a slice and six in the channel between the slices (738 slots)
     - in their pins' tile rows
     - 0, 5 minutes

top-grt-14 put about 4.5 pins in a clear row, more than the four tracks that
the halving leaves on M6 over a slice, so nets left their rows and met the
strap rows' M7 again. With at most three a row, every net crosses its slice
in its own tile row.

``pins.tcl`` now places the west and east pins so, and ``port_heights.tcl``
stands the cells of each west and east port net, before legalization, at
the end of the westmost or eastmost row segment that lies wholly inside its
pin's tile row, clear of the end caps and taps (``port_rows.tcl``). The
cells are FIRM and dont-touch from then on, as are their port nets, so that
no legalization moves them out of the row and no repair buffers the nets
elsewhere; ``grt_repair.tcl`` stops if any cell stands outside its row. The
first attempt at the placement stage put cells at the spine's outermost x,
which is not the end of every row segment, and the legalizer's checks failed
on 133 overlaps with end caps (``DPL-0033``); the rows' ends and fixed cells
are now read.

The top on the clear tile rows (top-cts-16, top-route-4's global route, 3b06a31)
-------------------------------------------------------------------------------

The placement and tree stages ran again on 12 threads with the pins and
port cells of the last section; the first attempt at the placement stopped
on the end caps as written there. The placement's repair ended at setup WNS
-162.2 ps and 7.27 ns of TNS on 178 endpoints (top-cts-13's placement, old
RTL: -137.9 ps, 56.5 ns on 712). The tree stage read::

    u_slice_ne/clk: registers at 404.6 ps against the target 401.9 ps
    u_slice_nw/clk: registers at 400.9 ps against the target 401.9 ps
    u_slice_se/clk: registers at 402.2 ps against the target 401.9 ps
    u_slice_sw/clk: registers at 402.0 ps against the target 401.9 ps
      free registers           3214  mean  393.5  min  376.8  max  408.9
      gated registers          8542  mean  402.0  min  372.4  max  501.5
    final | ... | -168.643 | -292147.8 | -20139.5 | 606 | u_egress.mem_wr_command\[14\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 11156 hold buffers.

Setup after the tree is far worse than top-cts-15's (-146.5 ps, 0.64 ns on
the same RTL and slice views): 522 of the failing endpoints are the live-line
table's eviction entries, reached from the snoop arbiter's 16 pool registers
through about 940 ps of logic and buffered wire, and 22 are the egress
command register, whose lookup-index registers the placement pulled 100 um
north of their old place, towards the east edge's ``tracker_update`` pins.
The east edge's 353 pins now take every other slot of 738 and so span the
whole edge (6 to 242 um) where they stood between 61 and 188 um before,
since the stride rule spreads a short edge as far as it can. Which of the
placement's changes costs the eviction paths was not found.

The global-route stage's first route had no overflow (149 s)::

    Total          5603668       1952538           34.84%             0 /  0 /  0

Its repairs on that route's parasitics took setup from 326 failing
endpoints to WNS -88.7 ps and 5.54 ns on 205, and hold to +2.9 ps with 42
buffers. The second whole route after them ended with 4 tiles over, all
on M7 over the west slices (three ``snoop_rsp_data`` nets and one other),
and its parasitics read setup WNS -241.2 ps (44.6 ns) and hold WNS
-119.2 ps. The worst setup path runs from ``snoop_rsp_data[303]``'s port
cell at the west edge to that port's original input buffer, which the
placement left at (184.4, 133.7) um on the spine's east side, and back west
to its register (299 ps and 214 ps in two buffers); the worst hold path is
a merge-line clock column whose leaf net came out of the second route at
47 fF and 369 ps of slew. The detailed route was started on this database
and stopped in its first round, once the placement trial below showed the
cause.

The buffers behind the port cells (top-place-12, trial)
-------------------------------------------------------

Of the 705 loads of west and east input port cells in top-route-4's
database, 407 stood more than 20 um from their port cell. The placement's
repair puts a buffer at the pin end of a long port net, which then becomes
the net's port cell and is stood in the pin's row, while the port's own
first buffer stays where the global placement left it, as for
``snoop_rsp_data[303]`` above. ``port_rows.tcl`` now also moves onto the
port cell, for the legalizer to settle, each buffer or inverter that a port
cell alone drives or that alone drives a port cell, and the west and east
pins take every slot, so that the east edge's groups stand between 68 and
178 um again. The placement stage ran with both on a copy of the build in a
second checkout (3 threads)::

    Port rows: 927 cells of 927 west and east port nets FIRM in their pins' tile rows (tiles of 0.570 um)
    Port rows: 581 buffers behind or ahead of port cells moved onto them
    worst slack max 12.98
    tns max 0.00

against -171.6 ps and 8.49 ns after top-cts-16's placement, whose repair
had worked on 788 failing endpoints for 215 s; here it found none to work
on. The top was built again from the placement on 12 threads with this
change (top-route-5).

The top on 12 threads with the buffers moved (top-cts-17, 2352f1c)
------------------------------------------------------------------

The placement stage on 12 threads gave the trial's figures to the digit
(setup +12.98 ps, TNS 0). The tree stage read::

    u_slice_ne/clk: registers at 405.2 ps against the target 403.9 ps
    u_slice_nw/clk: registers at 405.3 ps against the target 403.9 ps
    u_slice_se/clk: registers at 403.9 ps against the target 403.9 ps
    u_slice_sw/clk: registers at 403.7 ps against the target 403.9 ps
      free registers           3214  mean  397.4  min  380.4  max  410.4
      gated registers          8542  mean  399.3  min  379.2  max  462.0
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    final | ... |    4.135 | ... |        0.0 |      0 | u_live_line_table.eviction_entry\[10\].u_gate.u_cell/ENA
    [INFO RSZ-0032] Inserted 11536 hold buffers.
    worst slack max 1.92
    worst slack min -12.77

.. list-table::
   :header-rows: 1

   * - Tree stage at SS, placement parasitics
     - top-cts-15
     - top-cts-16
     - top-cts-17
   * - Setup WNS / TNS after the repair
     - -146.5 ps / -0.64 ns
     - -168.6 ps / -20.1 ns
     - +1.9 ps / 0
   * - Hold WNS after the repair, hold buffers
     - -3.0 ps, 11,213
     - -6.3 ps, 11,156
     - -12.8 ps, 11,536
   * - Slice registers against the target
     - -2.9 to +1.3 ps
     - -1.0 to +2.7 ps
     - -0.2 to +1.4 ps
   * - Free / gated registers, mean (gated max)
     - 393.0 / 400.0 ps (518.7)
     - 393.5 / 402.0 ps (501.5)
     - 397.4 / 399.3 ps (462.0)

The ready outputs, which top-cts-15 missed by up to 146.5 ps, now meet
their budgets after the tree: their cones had run through port buffers
that the placement had left far from their ports. The tree's free and
gated registers stand 2 ps apart on average.

The global-route stage then stopped in its first repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output3901/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _01447_

The resizer splits a net's loads with a buffer and does not skip a
dont-touch load. The nets into dont-touch cells (the output port cells) are
now dont-touch too before the repairs of the global-route and ECO stages
(``flow/common/dont_touch_loads.tcl``), and the stage ran again from the
tree's database.

Global route of top-cts-17 (top-route-5)
-----------------------------------------

The stage's first route again ended without overflow, in 69 s, at 27.2%
of the routing resources against 34.8% on top-cts-16's placement::

    Total          5603008       1521002           27.15%             0 /  0 /  0

Its repairs on that route's parasitics met setup with one buffer and two
sized cells (5 endpoints, to +0.96 ps) and hold with 15 buffers (1,270
endpoints under the 10 ps margin, to +6.8 ps). The whole second route that
followed then did not converge: 257 tiles over after its first five
rounds and still 249 after 55 (on ``pass_in``, ``snoop_rsp_data`` and
``mesh_req_data``, mostly M7 over the west slices, where it has no capacity
in the strap rows), and the stage was stopped at 06:27 with the route
still running. The repairs now run inside an incremental route of the first
route, with every unchanged cell locked while the legalizer runs
(``grt_repair.tcl``, 5d7247a). The stage ran again from the tree's
database::

    Global-route repair: 1174 cells added, resized or moved, on 2273 nets
    worst slack max 0.96
    worst slack min 6.82
    tns max 0.00

The incremental route of those nets gave no overflow warning and wrote no
congestion report. The detailed route started from this database (06:39,
12 threads) and had not ended when this record was written (09:43,
eleven rounds done), so no routed top, ECO stage, final stage or sign-off run
exists on this flow yet. Its violations by round:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 29,018
     - 8,113
     - 7,545
     - 3,274
     - 2,298
     - 1,988
     - 1,811
     - 1,684
     - 1,604
     - 1,350
     - 1,033

Rounds 0 and 1 took about 35 and 43 minutes, the later ones 7 to 20.
top-route-2's route stood at 229 after its ninth round; this one falls
more slowly. After round 9 the violations are spread over M2 to M5
(shorts 127, 104, 78 and 23 on M2 to M5, end-of-line keep-out 117, 111,
219 and 72, cut spacing 58 on V3 and 38 on V4), which points at pin access
in crowded rows rather than at one patch; where they stand was not read,
since the router writes its report only at its end::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     58      0     38      0      9      0      4      0
    EOL                 31      0     28      0     43      0     14      0      5      0      3
    Metal Spacing       34      0     87      0     31      0     17      0      7      0      3
    Short              127     15    104      4     78      3     23      1     18      0      2
    eolKeepOut         117      0    111      0    219      0     72      0     33      0      9

Slice rebuilt a third time (slice-route-10)
-------------------------------------------

The build folder was empty again, so the slice was built from its sources at
commit 053b4b5 on 3 threads, 52 minutes to its views (synthesis 37 s, the
tree 2:52, the global route 5:30, the detailed route 38:18 in five rounds
to 0 violations). The views' clock latency (mean 183.6 ps, 172.9 to
232.1 ps at SS) and the whole sign-off run equal slice-route-9's to the
digit; the record check, which slice-route-9 did not apply, now compares
the run's figures with runs/signoff.csv and passes::

    SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    setup_slack_ns=0.000565 hold_slack_ns=0.015112

The top again from an empty build (top-route-6, 053b4b5)
--------------------------------------------------------

On slice-route-10's views, which equal slice-route-9's to the byte in
timing, the top was built from synthesis on 12 threads: synthesis to the
end of the global route took 45 minutes (the tree stage 23.6, the global
route 9.7), and every figure of the placement, the tree and the global
route equals top-cts-17's and top-route-5's to the digit (placement setup
+12.98 ps, 11,536 hold buffers, tree setup +1.92 ps and hold -12.77 ps,
global-route repair 1,174 cells, setup +0.96 ps and hold +6.82 ps, no
overflow at 27.15% of the resources). The detailed route's first round
again ended at 29,018 violations, now in 24 minutes on an otherwise idle
machine. It was stopped in its second round for the change below.

The spine's density (flow/bowerbird/density_report.tcl, cell area against
the free area of 5 um bins) on that global route's database read 100 to
106% in every bin of the strip along the north edge, and 60 to 99% in the
row of bins below it, where the rest of the spine stands mostly at 30 to
70%::

    Density: map of the spine (north up, west left)
       246.08  7XXXXXXXX79XXXXXX7
       241.08  677589988649998766
       236.08  6333998763469X5535
       231.08  533498743534572345
    Density: 12707 hold buffers (cells named hold*), by their first load
      hold buffer            4677
      other cell             1570
      register D             1395
      scan input SI          5065

In the 6 um strip above y = 243 um stood 2,816 hold buffers (205 um2)
next to 672 input port buffers, in the room that the pass-through fence
(5.4 um from the edge) leaves for the north ports' cells; 1,014 more stood
in the 5.4 um below it. All 12,707 hold buffers were BUFx2, and 4,677 of
them fed another hold buffer: chains of two to four on each input held
from the mean clock arrival and on the scan shift paths. The platform's
hold cells HB1xp67 to HB4xp67 are kept out by its dont-use pattern
``*xp*``, which bars the weak drives.

Hold cells for the hold repair (top-cts-18, trial, 3 threads)
-------------------------------------------------------------

``post_cts.tcl`` now repairs setup first and then hold, with the four
HB cells usable for the hold repair alone; the resizer picks the buffer
with the most hold delay per area, HB4xp67. The tree stage ran on a copy
of top-route-6's placement::

    [INFO RSZ-0046] Found 6692 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6967 hold buffers.
    worst slack max 2.27
    worst slack min -3.07

.. list-table::
   :header-rows: 1

   * - Tree stage at SS and FF, placement parasitics
     - top-route-6 (BUFx2)
     - top-cts-18 (HB4xp67)
   * - Hold buffers
     - 11,536
     - 6,967
   * - Hold buffers feeding another hold buffer (after the global route)
     - 4,677
     - 62 (after the tree)
   * - Setup WNS after the repairs
     - +1.92 ps
     - +2.27 ps
   * - Hold WNS after the repairs
     - -12.77 ps
     - -3.07 ps
   * - Hold buffers in the north strip (y > 243 um), their area
     - 2,816, 205.3 um2
     - 1,732, 176.8 um2

The north strip stays full (its bins at 90 to 100% and more), since an
HB4xp67 takes 0.10 um2 where a BUFx2 takes 0.07: 687 of the hold cells
feed the pass-through registers and 1,297 the north inputs' other
registers, and the fence keeps them all to the strip. The fence now stands
8.1 um from the edge (``PASS_FENCE_OFFSET``), which gives that strip half as
much room again, and the top was built from the placement with both
changes (top-route-7).

The top with hold cells and a deeper north strip (top-route-7, 88547d2)
-----------------------------------------------------------------------

The top was built again from the placement on 12 threads with both
changes. The placement's repair ended at setup +24.9 ps, TNS 0 (+13.0 ps
in top-route-6). The tree stage (27.6 minutes) read::

    u_slice_ne/clk: registers at 401.5 ps against the target 400.8 ps
    u_slice_nw/clk: registers at 400.2 ps against the target 400.8 ps
    u_slice_se/clk: registers at 400.4 ps against the target 400.8 ps
    u_slice_sw/clk: registers at 400.1 ps against the target 400.8 ps
      free registers           3214  mean  394.4  min  375.8  max  409.8
      gated registers          8542  mean  394.8  min  373.3  max  449.9
    [INFO RSZ-0046] Found 5742 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6443 hold buffers.
    worst slack max -2.11
    worst slack min -2.40

The deeper strip did not empty the north edge: on the tree's database its
bins still read 90 to 103%, four bins at 100% and more against fifteen,
since the port buffers and their hold cells stand as near their pins as
the legalizer finds room::

       246.08  3XX97999968X9X9982
       241.08  299968796648868975
       236.08  565357675546597543

The first global route had no overflow at 25.56% of the resources (27.15%
in top-route-6). Its repairs found 4 setup and 548 hold endpoints and
ended at setup -2.65 ps (TNS -4.5 ps) and hold +9.77 ps, with 640 BUFx2
hold buffers, since that stage's hold repair still has only the BUFx2.
The detailed route's first round ended at 21,919 violations in 23 minutes,
against 29,018 in top-route-6.

The following rounds fell much faster than top-route-6's and
top-route-5's:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - top-route-7
     - 21,919
     - 3,197
     - 2,253
     - 89
     - 10
     - 10
   * - top-route-5
     - 29,018
     - 8,113
     - 7,545
     - 3,274
     - 2,298
     - 1,988

The router's report after round 5 (``5_route_drc.rpt-5.rpt``) lists the
ten: eight metal-spacing violations on M2 and M3, seven of them between a
signal or clock net and a VSS rail, in the south and middle of the spine
(x = 131 to 196 um, y = 5 to 112 um), and an end-of-line pair at one of
them; none at the north edge.

The detailed route ended with no violation after 1 hour 41 minutes (six
rounds with the last at 0). The ECO stage then read on the route's
extracted parasitics::

    ECO before: setup -24.6 ps (TNS -24.6), hold -3.6 ps (TNS -13.4), 7 slew violations
    ECO pass 4: 2 cells sized up, setup -12.4 ps
    ECO: 7 cells sized up.
    ECO: 235 nets touched.
    ECO: 57345 nets unwired.

with 6 slew buffers and 102 hold buffers from the resizer, and routes
every signal net again. The one setup miss runs from
``u_update_router.line[4]`` through four placement buffers and an AND tree
to ``u_update_router.ready`` (the update router's ready register): the
launch register is clocked at 367.6 ps through three clock-balance
buffers, the capture register at 328.5 ps through three others, and the
40 ps between them is more than the miss. The seven slews over 320 ps
(up to 385.9 ps) are on one buffer chain (``place14144`` to
``place14156``) and the input of ``output3901``.

For figures while the ECO's route runs, the final stage ran on a copy of
the unrepaired route (``make top-final-trial``, 3 threads, 10 minutes) and
its picture is ``runs/bowerbird_route_7.png``. Its whole sign-off run (3
threads, in a second checkout at 2744d4b with the copy as its build
folder) had passed lock, design, size, placement, structure, equivalence,
crossings, coverage, bench and rtl and failed grid (6 of 7), lvs (7 of 8)
and routing (6 of 7) when this was written; which items failed was not
yet read, since the run writes its report at its end.

Sign-off run on top-route-7's route before the ECO (trial)
-----------------------------------------------------------

The whole sign-off run on that copy ended (4,583 s on 3 threads)::

    SIGNOFF FAIL bowerbird (not signed off): 19 passed; failed: grid, routing,
    ir, drc, lvs, slack, clocks, levels, record; open: electrical, goals;
    not applicable: frozen, antenna, rebuilt, faults

routing, drc and lvs failed only on their pending rows, since nothing
fails under them any more: no routing violation, short or open, the 258
rules of the deck clean in the 165 windows that it read, and no LVS short
or open over 57,820 nets. What failed besides:

- grid and ir: 889 port cells (the west and east port nets' cells, dont-
  touch from the placement on) had their VDD and VSS pins on no net, since
  ``global_connect`` leaves dont-touch cells alone, and ir could not count
  their current. The final stage now connects them
  (``final_connect.tcl``): on the same copy it connected 889 cells and
  ``signoff run --only grid,ir`` passed grid, 7 of 7;
- setup: -24.6 ps on the one update-router path above (func and bist, SS);
- hold: -6.4 ps at SS, -4.0 ps at TT and -5.2 ps at FF on 8 to 26
  endpoints, ``snoop_rsp_data`` inputs into ``u_response_unit.port_data``,
  which the ECO's hold repair (102 buffers) works on;
- slew: the 7 pins over 320 ps above (electrical, open on its pending row);
- clocks: port-register skew 62.7 ps at SS, 55.6 ps at TT and 52.4 ps at
  FF against 50 ps at 4 of 3,151 port registers
  (``u_ingress.beat_byte_enable[63]`` at 418.2 ps against the mean
  355.4 ps), and clock-pin slew 79.6 ps at TT against 60 ps at 4 pins, the
  same registers;
- levels: the copy's build folder held no sign-off run of the slice;
- record: the figures differ from runs/signoff.csv, which holds
  top-route-2's (setup -24.6 ps recorded as -51.2 ps, wire 821,618 um as
  873,200 um, power 93.4 mW as 95.4 mW, 852 excepted endpoints as 846).

The run is a trial: the flow's own result is the ECO stage's, whose
route of every signal net was still running at this stop.

The drop analysis of that run (``signoff run --only grid,ir`` on the copy
with the supply pins connected, static, the bumps' 90 VDD and 72 VSS
points as sources) passed on the mesh at half the pitch (item 7)::

    drop/VDD pass 1.931 % (at most 2), 13.5 mV at u_write_buffer.data_column[3].u_ram.u_macro (150.682, 90.36)
    drop/VSS pass 1.9229 % (at most 2), 13.5 mV at clkbuf_u_write_buffer_data_column_6_u_ram_u_macro_wclk (173.232, 122.58)

against 3.12% and 3.60% on top-route-2. The margin is 0.07 points, and the
flow's own drop analysis still feeds every M9 strap rather than the bumps.
