Runs
====

One row for each run that decided something. Flow runs use 4 threads
(slice-place-1 and slice-place-2 used 6; the detailed route of slice-route-3
and the top's runs from top-place-9 on used 8, slice-route-6 and
slice-route-7 used 3, slice-route-8, slice-route-9 and the ECO trials used 3, and top-route-2 and the top's runs from top-cts-12 on used 12 (the final stage and sign-off trials of top-route-7 on 3), except the global-route trials top-grt-13 and top-grt-14 on one and the placement trial top-place-12 on 3). WNS and TNS are setup figures
at SS with 5% OCV and the 30 ps uncertainty, read from the flow's own reports at the
stage reached (after the stage's repair); hold is at SS and FF, with ideal
clocks before the clock tree. Overflow is from a global route. Area is the
core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - slice-place-1
     - ``snoop_slice``
     - before 1095ea4
     - placement
     - not kept
     - not kept
     - not kept
     - 460
     - not run
     - not kept
     - :doc:`slice_placement`
   * - slice-place-2
     - ``snoop_slice``
     - 1095ea4
     - placement
     - -1.2
     - -1.9
     - -7.2
     - 0
     - not run
     - 13,998
     - :doc:`slice_placement`
   * - top-place-1
     - ``bowerbird``
     - 00fac6d
     - placement
     - -93.1
     - -2,214
     - -10.8
     - not run
     - not run
     - 81,102
     - :doc:`top_placement`
   * - slice-cts-1
     - ``snoop_slice``
     - eecdd7b
     - clock tree
     - -8.4
     - -8.4
     - 19.8
     - not run
     - not run
     - 13,998
     - :doc:`slice_route`
   * - slice-grt-1
     - ``snoop_slice``
     - eecdd7b
     - global route
     - -12.2
     - -1,682
     - 20.0
     - 0
     - not run
     - 13,998
     - :doc:`slice_route`
   * - slice-route-1
     - ``snoop_slice``
     - 593cee8
     - detailed route, stopped (DRT-0255)
     - -18.1
     - -270
     - 20.0
     - 0
     - stopped
     - 13,998
     - :doc:`slice_route`
   * - slice-route-2
     - ``snoop_slice``
     - 9c97dfd
     - detailed route, stopped in its third pass (1,225 violations at 60%)
     - -9.2
     - -17.5
     - 20.0
     - 0
     - not reached
     - 13,998
     - :doc:`slice_route`
   * - top-place-2
     - ``bowerbird``
     - b678dd2 and the flow's later hooks
     - placement
     - -6.5
     - -25.4
     - -10.2
     - 27 (stock), 0 (M6 and M7 at 10%)
     - not run
     - 81,102
     - :doc:`top_place_repair`, :doc:`top_global_route`
   * - top-place-3
     - ``bowerbird``
     - 593cee8 and the flow's later hooks
     - placement
     - +23.3
     - 0
     - -13.5
     - not run
     - not run
     - 81,102
     - :doc:`top_place_repair`
   * - top-cts-1
     - ``bowerbird``
     - 593cee8 and the flow's later hooks
     - clock tree, stopped
     - -2,339
     - -2,819,177
     - not read
     - not run
     - not run
     - 81,102
     - :doc:`top_clock_tree`
   * - top-cts-2
     - ``bowerbird``
     - 593cee8 and the flow's later hooks
     - clock tree
     - -3.5
     - -3.5
     - -96.9
     - not run
     - not run
     - 81,102
     - :doc:`top_clock_tree`
   * - top-grt-2
     - ``bowerbird``
     - 593cee8 and the flow's later hooks
     - global route (analysis session)
     - -5.9
     - -17.7
     - -92.3
     - 0
     - not run
     - 81,102
     - :doc:`top_global_route`
   * - top-place-4, top-place-5
     - ``bowerbird``
     - 593cee8 and the flow's later hooks
     - placement failed (DPL-0036), then stopped
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 81,102
     - :doc:`top_place_repair`
   * - slice-route-3
     - ``snoop_slice``
     - 6b871fc
     - GDS and views (8 threads for the detailed route); whole sign-off run
     - -17.8
     - -61.2
     - 16.1
     - 0
     - 0 (router); sign-off drc passed
     - 13,998
     - :doc:`slice_route`
   * - slice-route-4
     - ``snoop_slice``
     - ef55824
     - GDS and views (8 threads); whole sign-off run
     - -12.7
     - -19.2
     - 14.8
     - 0
     - 0 (router); sign-off drc passed
     - 13,998
     - :doc:`slice_route`
   * - slice-route-5
     - ``snoop_slice``
     - 74706b3 (RTL freeze)
     - GDS and views (8 threads); whole sign-off run
     - -46.8
     - -343
     - 15.0
     - 0
     - 0 (router); sign-off drc passed
     - 13,998
     - :doc:`slice_route`
   * - slice-eco-1
     - ``snoop_slice``
     - 6b871fc
     - sizing ECO on a copy of slice-route-3; detailed route stopped
     - -15.6 (before rerouting)
     - not kept
     - above 10
     - not run
     - 649,086 at 60% of the first pass
     - 13,998
     - :doc:`slice_route`
   * - slice-route-6
     - ``snoop_slice``
     - 55b1b55 (flow), 74706b3 (RTL)
     - GDS and views (3 threads); sign-off slack, electrical and clocks
     - +0.6
     - 0
     - 15.1
     - 0
     - 0 (router); sign-off drc not run
     - 13,998
     - :doc:`slice_route`
   * - slice-route-7
     - ``snoop_slice``
     - 7722d65 (flow), 74706b3 (RTL)
     - GDS and views (3 threads); sign-off slack and electrical; 14 slew misses at FF, not kept
     - +5.5
     - 0
     - 15.9
     - 0
     - 0 (router); sign-off drc not run
     - 13,998
     - :doc:`slice_route`
   * - top-place-7
     - ``bowerbird``
     - 0e8cf25 (flow), 6b871fc (RTL)
     - global placement diverged (GPL-0304) with blockages over the slice columns
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 81,102
     - :doc:`top_place_repair`
   * - top-place-8
     - ``bowerbird``
     - 0e8cf25 (flow), 6b871fc (RTL)
     - placement, cells clamped into the spine (placed slice's views)
     - -0.8
     - -0.8
     - -12.2
     - not run
     - not run
     - 81,102
     - :doc:`top_place_repair`
   * - top-cts-5
     - ``bowerbird``
     - 0e8cf25 (flow), 6b871fc (RTL)
     - clock tree and repair, outside the stages (routed slice's views)
     - -34.6
     - -34.6
     - -3.3
     - not run
     - not run
     - 81,102
     - :doc:`top_clock_tree`
   * - top-place-9
     - ``bowerbird``
     - 0e8cf25 (flow), 6b871fc (RTL)
     - placement on the routed slice's views
     - +5.6
     - 0
     - -159.7 (ideal clocks)
     - not run
     - not run
     - 81,102
     - :doc:`top_place_repair`
   * - top-grt-3
     - ``bowerbird``
     - 0e8cf25 (flow), 6b871fc (RTL)
     - clock tree in the stages (as top-cts-5); global route stopped in round 27, not converging
     - -34.6 (after the tree)
     - -34.6
     - -3.3
     - 2,063 gcells over capacity at round 25
     - not run
     - 81,102
     - :doc:`top_global_route`
   * - top-grt-4
     - ``bowerbird``
     - 36924a5 (trial script), 6b871fc (RTL)
     - trial outside the stages: port cells at their pins' heights, clock tree, global route
     - -34.7 (after the tree)
     - -34.7
     - -3.3
     - 796 gcells over capacity at round 10 (834 in top-grt-3)
     - not run
     - 81,102
     - :doc:`top_global_route`
   * - top-grt-5
     - ``bowerbird``
     - 2e404d9 (trial script), ef55824 (RTL)
     - trial outside the stages: global route of the placement on the placed slice's views, four layer settings
     - not read
     - not read
     - not read
     - 1,792 with a tenth of M6 and M7 held back; 0 with none
     - not run
     - 81,102
     - :doc:`top_global_route`
   * - top-grt-6
     - ``bowerbird``
     - 2e404d9 (flow), ef55824 (RTL)
     - global route of the clocked top on slice-route-4's views (stage), stopped after 30 rounds
     - -63.2 (after the tree)
     - -14,117
     - 1.3
     - 395 (357 gcells) at round 30
     - not run
     - 81,102
     - :doc:`top_global_route`
   * - top-grt-7
     - ``bowerbird``
     - 67a77dc (trial), ef55824 (RTL)
     - trial outside the stages: port cells at their pins' heights, tree, global route
     - -65.5 (after the tree)
     - -14,091
     - 1.3
     - 0 after four rounds
     - not run
     - 81,102
     - :doc:`top_global_route`
   * - top-grt-8
     - ``bowerbird``
     - bd29aa7 (flow), ef55824 (RTL)
     - the same in the stages, then the stage's repairs; incremental route stopped after 45 minutes
     - -43.4 (global route, before repair)
     - not read
     - -27.9 (global route, before repair)
     - 0 before the repairs
     - not run
     - 81,102
     - :doc:`top_global_route`
   * - top-route-1
     - ``bowerbird``
     - 70a1e6a (flow), ef55824 (RTL)
     - from top-grt-9's clocked database, global route without the repairs after it, then detailed route (8 threads); stopped with its machine in the third round (28,426 violations after the first pass, 8,633 after the first repair round)
     - not read
     - not read
     - not read
     - 0 after four rounds
     - not finished
     - 81,102
     - :doc:`top_global_route`
   * - top-route-2
     - ``bowerbird``
     - d3c03a9 (RTL 74706b3)
     - GDS from an empty build on slice-route-5's views (12 threads); detailed route stopped after ten rounds; whole sign-off run, flat timing and port budgets
     - -51.2 (sign-off)
     - -3,585
     - -24.9 (sign-off, FF)
     - 0 after four rounds
     - 152 (router)
     - 81,102
     - :doc:`top_route`
   * - top-grt-10
     - ``bowerbird``
     - 3e8ca41 (RTL 74706b3)
     - the stages through the global route on slice-route-6's views (8 threads, a build folder of its own)
     - -70.9 (after the tree); -28.7 (global route, before repair)
     - -13,078
     - -1.3 (after the tree); -17.2 (global route)
     - 0 after three rounds
     - not run
     - 81,102
     - :doc:`top_route`
   * - slice-route-8
     - ``snoop_slice``
     - 4ee6b54 (RTL 74706b3)
     - GDS and views from an empty build on the shared scan and clock-pin scripts (3 threads); whole sign-off run, SIGNOFF PASS
     - +0.6 (sign-off)
     - 0
     - +15.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 13,998
     - :doc:`closure`
   * - top-place-11
     - ``bowerbird``
     - 37dc497
     - placement with the north and south port cells padded; the legalizer crashed twice (signal 11)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-cts-12
     - ``bowerbird``
     - 7b1a470
     - the tree on slice-route-8's views (12 threads), M8 and M9 at half the pitch, slices' clock pins buffered
     - -71.6
     - -13,482
     - -1.3
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-grt-11
     - ``bowerbird``
     - 7b1a470
     - global route and repairs on its parasitics; stopped by GRT-0232 during the repairs
     - -13.7 (global route, before repair)
     - not kept
     - not kept
     - 0 (first route)
     - not run
     - 81,102
     - :doc:`closure`
   * - top-grt-12
     - ``bowerbird``
     - 7b1a470 with the overflow allowance that 948b66e committed
     - as top-grt-11 with overflow allowed during the repairs; repairs ended, second whole global route stopped with overflow (GRT-0116)
     - +0.6 (global route, after repair)
     - 0
     - +7.5 (global route, after repair)
     - 345 (second route, 287 on M7)
     - not run
     - 81,102
     - :doc:`closure`
   * - top-place-6
     - ``bowerbird``
     - 6b871fc
     - placement
     - +6.4
     - 0
     - -14.1
     - not run
     - not run
     - 81,102
     - :doc:`top_place_repair`
   * - top-place-10
     - ``bowerbird``
     - 74706b3
     - placement on the placed slice's views (3 threads); rtl check passes
     - -4.0
     - -6.5
     - -14.2 (ideal clocks)
     - not run
     - not run
     - 81,102
     - :doc:`top_rtl_check`

   * - slice-route-9
     - ``snoop_slice``
     - adaed94
     - GDS and views from an empty build (3 threads), the stamps of the shared stage script; whole sign-off run, SIGNOFF PASS, figures equal to slice-route-8's
     - +0.6 (sign-off)
     - 0
     - +15.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 13,998
     - :doc:`closure`
   * - top-cts-13
     - ``bowerbird``
     - 38a6c41
     - the tree on slice-route-9's views (12 threads), slice pins on measured buffers within 3.4 ps of the target, registered ``ports_open``
     - -165.0
     - -45,996
     - +1.1
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-route-3
     - ``bowerbird``
     - 38a6c41
     - first global route on top-cts-13's tree, before the repairs; stopped on GRT-0116 (at c568b95 and f1356c6, with overflow allowed, the flow's power recovery and then its antenna repair stopped the stage; at 130ea17 the repairs ran and setup repair ended at -783 ps on snoop_rsp_data paths, not carried on)
     - -783.0 (global route, after setup repair)
     - -67,860
     - not reached
     - 208 (203 on M7, west slices)
     - not run
     - 81,102
     - :doc:`closure`
   * - top-cts-14
     - ``bowerbird``
     - 4dce3c9
     - the tree with the large clock gates split in the design (12 threads); three slice pins on the root buffer's output
     - -161.5
     - -816
     - -3.0
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-cts-15
     - ``bowerbird``
     - e3a33e5
     - top-cts-14's placement, slice pins with their first buffer at the tree net's driver and the tree's arrival held (12 threads)
     - -146.5
     - -639
     - -3.0
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - slice-eco-2
     - ``snoop_slice``
     - 8654572
     - ECO trial on slice-route-9 (margins 15 and 18 ps, 3 threads): 14 hold buffers, 13 cells sized; detailed route with the touched nets unwired crashed
     - +7.5 (before the route)
     - 0
     - +18.1 (before the route)
     - not run
     - 1,065,274 (first round), then a crash
     - 13,998
     - :doc:`closure`
   * - slice-eco-3
     - ``snoop_slice``
     - f912882
     - as slice-eco-2, every signal net routed again
     - +19.7
     - 0
     - +17.6
     - not run
     - 0 (router); 14 slews over 320 ps
     - 13,998
     - :doc:`closure`
   * - top-grt-13
     - ``bowerbird``
     - working copy before the commit of this row
     - global route of top-cts-13 (trial, pins and port cells as placed), to read the overflow
     - not run
     - not run
     - not run
     - 207
     - not run
     - 81,102
     - :doc:`closure`
   * - top-grt-14
     - ``bowerbird``
     - working copy before the commit of this row
     - as top-grt-13, with pins in clear tile rows and port cells in their pins' rows
     - not run
     - not run
     - not run
     - 538
     - not run
     - 81,102
     - :doc:`closure`
   * - top-grt-15
     - ``bowerbird``
     - 4669975
     - as top-grt-14, at most three pins a tile row over a slice (``trial_port_rows.tcl``)
     - not run
     - not run
     - not run
     - 0
     - not run
     - 81,102
     - :doc:`closure`
   * - top-cts-16
     - ``bowerbird``
     - 3b06a31
     - clock tree with the west and east ports in clear tile rows
     - -168.6
     - -20,140
     - -6.3
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-route-4
     - ``bowerbird``
     - 3b06a31
     - global route of top-cts-16 (first route 0, second 4 tiles over); detailed route stopped in its first round
     - -241.2 (-88.7 before the second route)
     - -44,643
     - -119.2
     - 4
     - not run
     - 81,102
     - :doc:`closure`
   * - top-place-12
     - ``bowerbird``
     - 2352f1c
     - placement with the buffers behind the port cells moved onto them (trial, 3 threads)
     - +13.0
     - 0
     - not run
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-cts-17
     - ``bowerbird``
     - 2352f1c
     - placement and clock tree with the buffers behind the port cells moved onto them
     - +1.9
     - 0
     - -12.8
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-route-5
     - ``bowerbird``
     - 5d7247a
     - global route of top-cts-17 with the repairs inside an incremental route
     - +1.0
     - 0
     - +6.8
     - 0
     - 1,033 after round 10 (route not ended)
     - 81,102
     - :doc:`closure`
   * - slice-route-10
     - ``snoop_slice``
     - 053b4b5
     - GDS and views from an empty build (3 threads, 52 minutes); whole sign-off run, SIGNOFF PASS (29 passed), figures equal to slice-route-9's
     - +0.6 (sign-off)
     - 0
     - +15.1 (sign-off, FF)
     - 0
     - 0 (router)
     - 13,998
     - :doc:`closure`
   * - top-route-6
     - ``bowerbird``
     - 053b4b5
     - the top from an empty build on slice-route-10's views (12 threads), equal to top-cts-17 and top-route-5 to the digit; detailed route stopped in its second round (29,018 after the first)
     - +0.96 (global route)
     - 0
     - +6.8
     - 0
     - 29,018 after round 0 (stopped)
     - 81,102
     - :doc:`closure`
   * - top-cts-18
     - ``bowerbird``
     - 053b4b5 with 88547d2's post_cts.tcl
     - tree-stage trial on top-route-6's placement (3 threads): hold repair after setup repair, with the HB hold cells (6,967 HB4xp67 for 11,536 BUFx2)
     - +2.3
     - 0
     - -3.1
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-route-7
     - ``bowerbird``
     - 88547d2 (final stage on a copy of the route with b5e6fc5's supply connection)
     - placement to detailed route (12 threads) with HB4xp67 hold cells and the north fence 8.1 um in; route 0 violations in 1 h 41 min; ECO stage's route unfinished; trial sign-off run on the route before the ECO: routing, DRC, LVS and IR (1.93%) pass
     - -24.6 (trial sign-off)
     - -24.6
     - -6.4 (trial sign-off, SS)
     - 0
     - 0 (router and deck)
     - 81,102
     - :doc:`closure`
   * - top-eco-8
     - ``bowerbird``
     - b2e7e5b
     - ECO stage on top-route-7's route with the clock-pin step (3 leaf buffers, 2 drivers sized), 225 hold buffers and 22 cells sized; every signal net routed again (12 threads, 2 h 2 min, 0 violations); sign-off: setup, hold and clocks pass, routing, DRC and LVS fail at the router's patches that the stage's extraction dropped, IR 2.45% / 2.75%, 2 slews
     - +8.3 (sign-off)
     - 0
     - +2.4 (sign-off, SS)
     - 0
     - 5,865 (patches dropped)
     - 81,102
     - :doc:`closure`
   * - top-eco-9
     - ``bowerbird``
     - bb517f0
     - as top-eco-8, the database written before the extraction and slew repaired 10% under its limit; its detailed route (21,940 after the first round) was cut off with the session, and the build folder did not survive to the next, so it has no result
     - not run
     - not run
     - not run
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - slice-route-11
     - ``snoop_slice``
     - e077420
     - six fragment credits; GDS and views from an empty build (3 threads, detailed route 56 minutes, 0 violations); whole sign-off run fails setup alone, on the 10-entry head multiplexer (27 passed)
     - -26.0 (sign-off)
     - -166.8
     - +15.9 (sign-off, FF)
     - 0
     - 0 (router)
     - 13,998
     - :doc:`closure`
   * - top-route-8
     - ``bowerbird``
     - 41900fa
     - the top from an empty build on slice-route-11's views (12 threads), M7 at 5.4 um over the slices; placement WNS -176.3 ps (TNS -1,583 ps), stopped after the tree stage
     - -192.8 (tree)
     - -17,986
     - -2.6 (tree)
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-place-13
     - ``bowerbird``
     - 41900fa with the grid of 023768c's parent
     - trial placement on slice-route-11's views (12 threads) with M7 at 10.8 um over the slices
     - +23.2
     - 0
     - -167.7 (ideal clocks)
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - slice-route-12
     - ``snoop_slice``
     - fc2f711
     - head register in the input queue; GDS and views from an empty build (3 threads, detailed route 43 minutes, 0 violations); sign-off passes setup and fails port-register skew (51.6 ps at 4 late count registers), 26 passed
     - +18.9 (sign-off)
     - 0
     - +16.6 (sign-off, FF)
     - 0
     - 0 (router)
     - 13,998
     - :doc:`closure`
   * - top-place-14
     - ``bowerbird``
     - fc2f711
     - the top from synthesis to placement on slice-route-12's views (12 threads), M7 at 5.4 um over the slices
     - +16.0
     - 0
     - not run
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-grt-15
     - ``bowerbird``
     - fc2f711
     - top-place-14 through the tree and the global route with its repairs (12 threads); each slice's registers within 1.0 ps of the target
     - +1.23 (global route)
     - 0
     - +10.0
     - 0 (26.16%)
     - not run
     - 81,102
     - :doc:`closure`
   * - slice-route-13
     - ``snoop_slice``
     - 78d09d1
     - slice-route-12 from its tree stage without the count registers' late clock (3 threads, 0 violations); whole sign-off run, SIGNOFF PASS (28 passed), port-register skew 9.0 ps
     - +16.2 (sign-off)
     - 0
     - +17.0 (sign-off)
     - 0
     - 0 (router)
     - 13,998
     - :doc:`closure`
   * - top-grt-16
     - ``bowerbird``
     - 78d09d1
     - the top from synthesis to the global route on slice-route-13's views (12 threads); placement -58.1 ps on the ready outputs; its route and ECO stage (top-route-9) started and not recorded
     - -27.7 (global route)
     - -58.2
     - +3.6
     - 0 (32.05%)
     - not run
     - 81,102
     - :doc:`closure`
   * - slice-route-14
     - ``snoop_slice``
     - 9b96c8e
     - slice-route-13's RTL from synthesis to its views (3 threads), for the ECO stage's trial and the top's views while the slice's RTL changed
     - +16.2 (ECO stage's extraction)
     - 0
     - +16.5
     - 0
     - not run
     - 13,998
     - :doc:`closure`
   * - slice-eco-3
     - ``snoop_slice``
     - 9909fe8 and 9b96c8e (stage)
     - the ECO stage on slice-route-14's route with the top's margins, nothing to repair; router patches in the database written: 0 of 52,023 with the stage at 9909fe8, 52,023 of 52,023 at 9b96c8e
     - +16.2
     - 0
     - +16.5
     - 0
     - not run
     - 13,998
     - :doc:`closure`
   * - top-grt-17
     - ``bowerbird``
     - 4f0a6ea in the top
     - the top from synthesis to the global route on slice-route-14's views (12 threads); placement -76.3 ps, tree -153.3 ps; fails on ``mem_wr_command`` from egress's first-line lookup
     - -101.2 (global route)
     - -1,482
     - +10.0
     - 0 (30.61%)
     - not run
     - 81,102
     - :doc:`closure`
   * - top-place-18
     - ``bowerbird``
     - ecee17a (taken back in a885ed9)
     - top-grt-17 with egress's line lookups in stage B; stopped in its tree stage
     - -408.2 (placement)
     - -29,221
     - not read
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - slice-route-15
     - ``snoop_slice``
     - 5d74408
     - the slice with held snoops and fragment chains, from synthesis to its views (3 threads); whole sign-off run with ``--record``, SIGNOFF PASS (28 passed), utilization 55.01%, BIST drop 1.035% and 1.171%; signed off again at 4b44681 with the bench's added eviction rounds (29 passed)
     - +11.7 (sign-off)
     - 0
     - +16.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 13,998
     - :doc:`closure`
   * - top-route-10
     - ``bowerbird``
     - 8f8b99a (flow and checks to b027781)
     - the top from synthesis on slice-route-15's views (12 threads) through the ECO stage (333 hold buffers, 16 slew buffers, every signal net routed again) and the final stage; sign-off passes slack, clocks, IR on the new bumps, routing and LVS, DRC found 7 sliver V7 markers, removed at the final stage and signed off again
     - +11.5 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0 (26.08%)
     - 0 (sign-off, 165 of 825 windows)
     - 81,102
     - :doc:`closure`
   * - top-ir-1
     - ``bowerbird``
     - 4ff53ce
     - the top's static drop with each slice's current at its pins, on top-route-10's route before the ECO stage, with three bump plans; decided the bump plan of 35 bumps a rail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 81,102
     - :doc:`closure`
   * - top-place-19
     - ``bowerbird``
     - a164aba before its beat compare was registered
     - the top from synthesis to placement on the mended RTL and slice-route-15's views (12 threads), stopped in its tree stage; fails at ``tracker_update_ready`` from the update router's combinational beat compare
     - -22.5 (placement)
     - -35
     - not read
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-place-20
     - ``bowerbird``
     - a164aba
     - as top-place-19 with the beat compare registered, stopped in its tree stage; fails on ``mem_wr_command`` from egress's first-line lookup, whose 4-bit index fanned out to 544 select inputs
     - -115.3 (placement)
     - -1,668
     - not read
     - not run
     - not run
     - 81,102
     - :doc:`closure`
   * - top-route-11
     - ``bowerbird``
     - a7cb021 (RTL rewritten in equivalent form at 12fa3a8)
     - the top from synthesis on slice-route-15's views (12 threads) with the one-hot first-line select; placement -1.4 ps, tree -40.6 ps (472 endpoints at the west snoop port register), global route -14.3 ps on one endpoint with 784 hold buffers, detailed route to 0 violations (865,251 um, 2 h 37 min beside other runs); the ECO stage was under way when this was written
     - -50.8 (detailed route, ECO stage's extraction)
     - -5,527
     - -11.9
     - 0 (27.63%)
     - 0 (router)
     - 81,102
     - :doc:`closure`
   * - top-route-12
     - ``bowerbird``
     - 2403eed
     - the top from synthesis on slice-route-15's views (12 threads), with the snoop grant and the update router's eviction close registered a cycle ahead and setup repaired to 25 ps; placement +14.2 ps, tree +20.2 ps, global route +24.3 ps (hold +7.3 ps), detailed route to 0 violations in 1 h 56 min (+24.5 ps, hold -14.3 ps, 12 slews); the ECO stage added 286 hold buffers and 17 slew buffers and routed again (1 h 51 min, 0 violations), leaving one slew of 320.14 ps, which failed sign-off's electrical check; the final stage swaps that INVx3 for its SLVT twin; sign-off then failed only its clocks check, 2 clock pins at 105.46 ps against 60 ps at TT on the ECO stage's new clock leaf
     - +20.7 (ECO stage's extraction after its route)
     - 0
     - +4.4
     - 0 (26.67%)
     - 0 (router)
     - 81,102
     - :doc:`closure`
   * - slice-eco-4
     - ``snoop_slice``
     - 98de84e
     - the ECO stage on a copy of the rebuilt slice-route-15's route (3 threads, margins 15 and 18 ps): extraction in a child session, 4 hold buffers, 1 slew buffer, 3 cells sized, the 23 touched nets routed again to 0 violations in six rounds, all 54,755 router patches kept
     - +28.9 (stage's extraction after its route)
     - 0
     - +18.1
     - not run
     - 0 (router)
     - 14,114
     - :doc:`closure`
   * - top-route-13
     - ``bowerbird``
     - 2403eed (flow d25cbaa)
     - both levels from an empty build; the slice repeats slice-route-15 and the top repeats top-route-12 through its detailed route; the ECO stage split the byte-enable leaf's slow pins into two clusters, repaired 95 slice inputs to their hold budget's gap (475 hold buffers, 17 slew buffers), its touched-net route stopped on DRT-1231 and it routed every signal net again (2 h 1 min, 0 violations, hold -7.4 ps); sign-off (10 threads, recorded) failed slack (hold -5.86 ps at SS, one input port path), levels (the rebuilt slice not signed off in this build) and clocks (the stale pending row alone); clock slew 59.7 ps of 60 at TT
     - +22.0 (sign-off)
     - 0
     - -5.86 (sign-off, SS)
     - 0 (26.67%)
     - 0 (router)
     - 81,102
     - :doc:`closure`
   * - top-cts-gates-1
     - ``bowerbird``
     - ec59af7 (branch ``clock-gate-split``)
     - the tree with the large clock gates split (3 threads), with three slice pins on the clock port's net that made every register about 200 ps late
     - -154.8
     - -692
     - -17.3
     - not run
     - not run
     - 81,102
     - :doc:`clock_gates`
   * - top-cts-gates-2
     - ``bowerbird``
     - afb7489 (branch ``clock-gate-split``)
     - the tree of top-cts-gates-1 again on its placement, slice pins kept off the clock port's net
     - -151.8
     - -630
     - -3.0
     - not run
     - not run
     - 81,102
     - :doc:`clock_gates`

The bench's workload run decided the fragment-queue depth and the slice and
top changes for throughput; see :doc:`workload_throughput`.
