Top placement with setup repair (top-place-2 and top-place-3)
=============================================================

The top was placed again from a clean build folder with ``make top-place``
(4 threads), against a copy of the slice's placed abstract whose M6
obstruction was taken out, so that the west and east ports can cross the
slices. Against top-place-1 the flow adds one setup repair after detailed
placement (``place_repair.tcl``), with the placed wires estimated, and the
west and east pins take up to every fourth free M6 track instead of every
other one.

The run was repeated on the same inputs and gave the same database, bit for
bit. From the flow's log after the repair::

    [INFO RSZ-0094] Found 34 endpoints with setup violations.
    final |  2 |  34 |  5 |  0 |  12 |  +0.0% |  -0.530 | ...
    worst slack max -6.53
    tns max -25.41

The repair resized 34 cells, inserted 5 buffers and removed 2, and left the
area unchanged. All 34 endpoints are in the snoop arbiter's map of top
eviction ids, fed from its per-slice buffer pointer, the RTL path named in
top-place-1::

    Startpoint: u_snoop_arbiter.read_pointer[0]$_SDFF_PN0_
    Endpoint: u_snoop_arbiter.eviction_map[17]$_DFFE_PP_
                    -6.5   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure at SS after detailed placement
     - top-place-1
     - top-place-2
   * - Setup WNS (ps)
     - -93.1
     - -6.5
   * - Setup TNS (ps)
     - -2,214
     - -25.4
   * - Hold WNS, ideal clock (ps)
     - -10.8
     - -10.2
   * - Hold TNS, ideal clock (ps)
     - not kept
     - -284.9
   * - Standard-cell area (um2)
     - not kept
     - 7,401

The setup miss is 0.7% of the period, inside the 5% (50 ps) allowed at this
stage. The hold misses are at the write-buffer macros' data inputs (50 ps
hold time in the macro's Liberty, ``u_ingress.beat_data[486]`` to
``data_column[7]`` at -10.2 ps), which are repaired once the tree is built.

Stage times with 4 threads: synthesis 1.5 minutes, floorplan 2 minutes,
global placement 11 minutes, resizing 7 minutes, detailed placement and
repair 9 minutes.

The top's 11,701 scan flops on ``clk`` fill 32 chains of 365 or 366 flops,
over the limit of 360 (the package's ``TOP_SCAN_CHAINS`` is 32). The
``apb_clk`` chain holds 10 flops.

top-place-3
-----------

The RTL then changed (36 top scan chains, the snoop arbiter's heads loaded a
cycle early, and other fixes), and ``make top-place`` rebuilt from
synthesis on its own, since the hashes of ``bowerbird_pkg.sv``,
``snoop_arbiter.sv`` and ten more files had changed. The flow now takes the
top's chains from the netlist's scan ports::

    Scan chains: 64 in the slices, 36 on clk with 11750 flops, 1 on apb_clk
    (scan_in[100]) with 10 flops, 3 synchronizers kept in pairs, 327 flops at
    most in one chain.

.. list-table::
   :header-rows: 1

   * - Figure at SS after detailed placement
     - top-place-3
   * - Setup WNS (ps)
     - +23.3
   * - Setup TNS (ps)
     - 0
   * - Hold WNS, ideal clock (ps)
     - -13.5
   * - Hold TNS, ideal clock (ps)
     - -496.7
   * - Longest top chain (flops)
     - 327

The 36 core chains hold 326 or 327 flops, inside the planned 330. The
``apb_clk`` chain (``scan_in[100]``) holds 10 flops and ends on the second
stage of the core reset's synchronizer into ``apb_clk``.

top-place-4 and top-place-5
---------------------------

With the slices moved onto the M4 pitch (see :doc:`top_global_route`), the
placement was rebuilt from the same synthesis. Detailed placement failed::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_update_router.update_line\[31\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

After resizing, 1,627 cells lay outside the spine, over the slices and in
the channels, most of them buffers on the west and east port nets. This
register stood over ``u_slice_ne`` at x = 234.5 um, 24.6 um (455 sites) east
of the spine, and found no row within the legalizer's window. top-place-3,
with the slices 24 and 30 nm away from where they now stand, legalized
without a failure, so the outcome hangs on where global placement happens to
leave a few registers.

top-place-5 gave the legalizer ``-max_displacement {2500 100}``, which it
reads in microns. It had not finished after 18 minutes and was stopped, and
the setting was taken out again. The next attempt keeps cells off the slice
columns and channels with placement blockages from the start of global
placement, so that the port registers and buffers stand at the spine's
edges, as the plan has them.

Not checked here: the global route, which is in :doc:`top_global_route`.
Figures rest on the slice's placed abstract, whose clock pin has no insertion
delay yet, and on the register file's single Liberty view, so they are
estimates for the paths that meet the slices and the macros.

top-place-6
-----------

The slices went back to the positions of top-place-3, and the top was rebuilt
from synthesis at commit 6b871fc on the placed slice's views
(``make top-place TOP_SLICE_DIR=build/snoop_slice/placed_views``, 4 threads).
Synthesis gives 38,644 cells with 11,767 flops. Detailed placement legalized
every cell in 473 s, and the flow's report after placement repair reads::

    worst slack max 6.43
    tns max 0.00
    worst slack min -14.14
    tns min -283.56

The 36 top chains hold 326 or 327 flops and the ``apb_clk`` chain 10. The
early sign-off run on this database passes lock, placement, exceptions,
constrained and sdc. The picture in this folder, ``bowerbird_place.png``, is
of this run. The legalizer's outcome still hangs on where global placement
leaves the port registers, as top-place-4 showed, so the placement blockages
over the slice columns remain to be added.


top-place-7 and top-place-8: M4 tracks on the slices' pins, cells into the spine
---------------------------------------------------------------------------------

Two floorplan changes went in together, on the placed slice's views with the
clock pin's load set to the routed tree's (10.2 fF; a development copy outside
the repository):

- ``tracks.tcl`` moves the top's M4 grid to 0.036 um plus multiples of
  0.048 um, which puts every pin of the south slices on a track without
  moving them, and ``macros.tcl`` stands the north pair a whole number of M4
  pitches above the south pair (y = 129.864 um, 6 nm lower than before).
- Placement blockages over the slice columns. With them, global placement
  diverged at its first step::

      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  The placer already treats the rowless columns as filled (4,511 dummy
  instances), so the blockages over the slices counted them twice. A
  blockage over only the channels between the slices was not tried.

top-place-8 left the blockages out and instead moves, just ahead of the
legalizer, every movable cell that lies outside the spine onto the spine's
nearer edge at the same height (``spine_clamp.tcl``, PRE_DETAIL_PLACE_TCL).
It moved 1,489 cells, and the legalizer then placed every cell within 9.8 um
(mean 0.5 um)::

    Spine: 1489 cells moved onto the spine's edges before legalization.
    max displacement            9.8 u
    worst slack max -0.80
    worst slack min -12.23

top-place-9: the routed slice's views
-------------------------------------

The top was rebuilt from synthesis on the routed slice's views
(slice-route-3; ``make top-final TOP_CORES=8``). Before the tree, the SDC
gives the slices' clock pins the slice's own latency (180.7 ps at SS) as a
negative ideal latency, since the views count the slice's tree into every
arc and the top's tree will hang the slices that much early. After placement
repair, setup reads +5.6 ps (TNS 0), and hold with ideal clocks -159.7 ps
(not repaired before the tree).
