# Bowerbird-HA

Bowerbird-HA is the write splitter of one home agent on a 12-channel server die.
It takes coherent and noncoherent posted I/O writes of up to 4 KB from the mesh,
cuts them into 64-byte line fragments, looks every coherent fragment up in a
snoop filter of peer-socket holders, invalidates the holders that the filter
records, merges any dirty line returned under the write's byte enables, and
writes the lines to the channel's memory controller. It runs on the channel's
1.0 GHz controller clock in ASAP7. The filter is split over four hardened
`snoop_slice` partitions of eight 256x34 SRAMs each, around a top level
`bowerbird` that holds the ingress, the write buffer (nine 128x64 two-port
register files), egress, completions, the APB registers, memory BIST and the
pass-through of the I/O stack's inbound channel.

![Routed top, top-eco-8](runs/bowerbird_eco_8.png)

The picture is the last routed top (run top-eco-8, commit b2e7e5b): the four
slices stand in the corners, the east pair mirrored so that every slice's
pins face the 90 um spine, and the nine write-buffer register files stand in
two columns at mid-height of the spine. It was built on the RTL before the
six fragment credits.

## Status

The design is **not signed off**, and release 1.0 has not been made. No run
of `make signoff` from a clean checkout has been recorded.

- The RTL now has six fragment credits a slice and a 10-entry input queue
  (commit e077420), for the throughput goal, and a head register in that
  queue (commit fc2f711), for the setup miss that the larger queue caused.
  The register crossing's answer registers have no core reset (commit
  4f0a6ea), so that an APB access that ends during a core reset carries the
  core's answer. The specification's "Floorplan" section lists these with the
  two earlier changes made after the RTL freeze.
- The slice, `snoop_slice`, is **signed off** on the current RTL
  (`SIGNOFF PASS`, 28 passed, run slice-route-13 at commit 78d09d1, 3
  threads): setup +16.2 ps, hold +17.0 ps, port-register skew 9.0 of 50 ps,
  worst slew 277.4 of 320 ps, utilization 53.40%. slice-route-11 (6 credits,
  without the head register) had failed on setup alone, -26.0 ps through the
  10-entry head multiplexer, and slice-route-12 on the port-register skew of
  four count registers that the flow still clocked late (`runs/closure.rst`).
- The top has not been routed on the current RTL. Built on slice-route-11's
  views, its placement ended at -176.3 ps and its tree at -192.8 ps
  (top-route-8, stopped), where a trial placement on the same views with the
  former grid over the slices reached +23.2 ps (top-place-13). The two
  differ only in the M7 straps over the slices, which moved the placer's
  routability estimate a little, and the placements diverged from there.
  On slice-route-12's views the top placed at +16.0 ps and reached the end
  of its global route with no overflow at setup +1.2 ps and hold +10.0 ps
  (top-grt-15). On slice-route-13's views, which replace them, it placed at
  -58.1 ps, on the combinational ready outputs `mesh_req_ready` and
  `tracker_update_ready` (top-grt-16). Its global route ended at setup -27.7 ps and hold +3.6 ps
  with no overflow, and its route and ECO stage were started (top-route-9),
  with no result recorded yet.
- The last routed top, top-eco-8 (on slice-route-10's views), passed setup
  (+8.3 ps), hold (+2.4 ps) and the clocks in its sign-off run and failed
  routing, DRC and LVS at router patches that its ECO stage dropped (fixed in
  bb517f0, not yet rebuilt), the supply drop at the bumps (2.45% on VDD and
  2.75% on VSS against 2%) and two slews. Each miss stands in
  `signoff/pending` with its figures.

Each level's flow runs on a thread count pinned in its own flow file (the
slice on 3, the top on 12), since the detailed route's result depends on it.

### Targets

Each figure names the run that made it. Misses that a sign-off run or an
own check has measured stand in `signoff/pending`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Fragment throughput (workload: writes of about 4 KB, every seventh request a write of 1 to 128 bytes, peers answering after 260 to 463 cycles, memory after 10 to 60) | at least 1,000 per 1,000 cycles, at most 64 snoops awaiting answers | 1,000 on the default seed; seeds 1 to 40 mean 999.83, lowest 994 (seed 1, a fragment behind an older one of its line awaiting peer answers) | bench workload at e077420 and fc2f711; `make workload-seeds` | met in simulation; not yet in a routed top |
| No-snoop latency | at most 7 cycles | 6 cycles at every slice | `make latency` at fc2f711 | met |
| BIST over all 41 macros | at most 4,000 cycles | 2,565 cycles, all pass | bench bist at fc2f711 | met |
| Setup at SS, 5% OCV, 30 ps uncertainty, slice | 0 ps | slice-route-13 +16.2 ps; slice-route-11 -26.0 ps | sign-off runs | slice signed off |
| Setup at SS, top | 0 ps | top-eco-8 +8.3 ps (before the six credits); on slice-route-13's views -27.7 ps at the global route (top-grt-16) | sign-off of top-eco-8; flow report of top-grt-16 | open |
| Hold at SS and FF | 0 ps | slice-route-13 +17.0 ps; top-eco-8 +2.4 ps at SS, +3.5 ps at FF | sign-off runs | slice signed off; top open |
| Threshold voltage | SLVT at most 25% of cells | 0% (LVT only) | `make slvt-share` on slice-route-6 and top-route-2 | met on those runs |
| Macro margin in `func` | at least 60 ps | slice 164.4 ps, top 107.6 ps | `make macro-margin` on slice-route-6 and top-route-2 | met on those runs |
| Scan | at most 360 flops a chain, none crossing a slice | slice 16 chains of 313 or 314 flops planned (5,012), top 36 of 326 or 327; every chain flushed on slice-route-6 and top-route-2 | `make scan-shift` | not yet run on the current RTL |
| Slice utilization, routed | 54% +/- 2 | 53.40% (slice-route-13); 55.83% on slice-route-11 | `make slice-utilization` | met |
| Static IR drop, workload | 1.0% in the slice, 2.0% in the top | slice 0.46% (slice-route-13); top 2.45% on VDD and 2.75% on VSS (top-eco-8, before the M7 straps over the slices) | sign-off `ir` | slice met; top open |
| Static IR drop, every macro in BIST | as above | slice-route-13 0.84% on VDD and 1.09% on VSS; top fed at its bumps on a floorplanned copy with no standard cells 3.28% and 3.44% (not a routed result) | `make bist-ir` | open |
| Die area (goal) | slice 14,114 um2, die 82,361 um2 | slice 14,113.4 um2; die 82,360.9 um2 | slice sign-off runs; top-route-2 | met |
| Flat timing | 0 ps in every mode and corner | setup +0.57 ps, hold +2.43 ps at SS and +3.51 ps at FF in func, bist and shift | `make flat-timing` on top-eco-8 and slice-route-10 | met on those runs |
| Slice port budgets | within the slice's budgets, slice side within 10 ps of the slice alone | 30 pins of `u_slice_nw` at SS off by 10.1 to 13.2 ps in hold, `rst_n` by 41.1 ps | `make port-budgets` on top-eco-8 and slice-route-10 | open |
| Control outputs after reset | never unknown | none unknown | `make reset-xcheck` at fc2f711 | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | slice 29 and 20, top 28 and 20 | sign-off `mutants` (slice-route-13 run; top at e077420) | met |
| Coverage | 90% of lines and branches | slice 99.5% and 99.0% (slice-route-13), top 99.8% and 99.3% (e077420) | sign-off `coverage` | met |
| Slice size | 23,000 cells planned | 28,427 cells at synthesis | slice-route-13 sign-off run (size check passes against the locked 46,000) | over the plan |
| Top size | 18,000 cells planned | 38,727 cells at synthesis | top-grt-16 (locked limit 36,000, judged by sign-off's size check, which the top has not yet run on this RTL) | over the plan |

Figures of the SRAM macros' power rest on typical-only models and the
specification's estimates, so every power and IR figure is an estimate.

### Open

- the top's detailed route, ECO stage and sign-off on slice-route-13's
  views;
- the top's placement, which swings with small changes of its input: on
  slice-route-11's views from +23.2 ps to -176.3 ps with a change of the
  grid over the slices alone, and from +16.0 ps on slice-route-12's views to
  -58.1 ps on slice-route-13's. The worst paths are the combinational ready
  outputs (`mesh_req_ready`, `tracker_update_ready`), whose cones start at
  the core reset and at registers far up the spine and end at pins on the
  die's edges. A register or a shorter cone behind these outputs is the
  next change. The placer's own timing reads a worst slack of -4 ns in
  every run, which we have not traced;
- the supply drop at the bumps in the workload (2.45% and 2.75% on
  top-eco-8) and with every macro in BIST. The BIST case on a floorplanned
  top fed at every M9 strap reads 1.87% and 1.60%, and fed at the bumps
  3.28% and 3.44%, so most of the drop lies in the mesh between the bumps.
  The M8 and M9 straps are at their widest for their spacing, so the next
  step is the M7 straps (over the slices in 023768c, which perturbed the
  placement as above) and the feed model of a bump pad, which now takes one
  point on each strap under the 16 um pad. The worst node of the BIST case
  lies at a slice's centre, and sign-off's worst on top-eco-8 on the east
  slices' centre line (x = 269.2 um), which suggests that both take a
  slice's current at one point rather than over its M6 supply pins; this is
  to be read from sign-off's own voltage table on the next routed top;
- the port budgets of `u_slice_nw` (hold 10.1 to 13.2 ps off the slice
  alone) on top-eco-8;
- two slews over 320 ps on top-eco-8, which the slew margin of bb517f0
  addresses and no routed top has yet shown;
- `credits_owed` in the input queue is 3 bits wide whatever the credit
  count (design review R27; harmless at 6), and a comment in the lookup
  still says that the head's kind comes from the queue entries;
- mutant survivors: in the slice's run on slice-route-13, the fragment
  queue's snoop-index compare for entry 5 with bit 4 stuck at 0, which also
  matches index 21. Unlike the earlier survivor of this kind (entry 13,
  whose twin index 29 never occurs), index 21 is a real entry, so the bench
  lacks a case with entries 5 and 21 both waiting when the answer for 21
  arrives; that test is still to be written. At the top, the core reset
  synchronizer's input stuck at 1 in the BIST engine's `compare` and in the
  acknowledge unit's `ack_valid` (each differs only in a cycle that the
  synchronizer still holds in reset);
- functional sign-off holds `scan_enable` and `test_mode` constant in each
  mode, so the enable's own transition is timed in no mode; the slice's flow
  times its paths at the 10 ns shift period, which the scan shift run
  asserts around one capture (integration notes, section "Test");
- the release run, the hand-off views from it, and the integration notes'
  figures from it.

Run records are in `runs/` (`runs/runs.rst` is the table).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from it is signed off. It also uses OpenROAD-flow-scripts with
OpenROAD, Yosys (with its built-in `read_slang`), OpenSTA, Verilator, Icarus
Verilog, KLayout and the ASAP7 kit as installed, and Debian's `rumur` for the
protocol models.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks (also run by `.ci/run`): locked limits, the four-state reset check and the latency script (each with its failing case), design description, bench, mutants and coverage at both levels, the slice through placement with its early sign-off and floorplan check (and the check's failing case), the top's synthesis on the placed slice's views and its early sign-off |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make workload-seeds` | the workload run over seeds 1 to 40 on the bench that `make bench` leaves, with the mean, the lowest and the seeds below 1,000 |
| `make slice-place`, `make slice-abstract` | the slice through placement, and through routing to its LEF and per-corner Liberty |
| `make slice-placed-views` | the placed slice's LEF and Liberty, for the top's early stages |
| `make top-place TOP_SLICE_DIR=build/snoop_slice/placed_views` | the top through placement on the placed slice's views |
| `make top-final` | the top on the routed slice's views, through the clock tree, routing, the ECO stage and GDS |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and every own check with its failing case (`build/signoff/summary.txt`) |
| `make slice-utilization`, `make slice-lef-check` | utilization of the routed slice against 54%, and the slice's LEF |
| `make slice-eco-trial` | the ECO script on a copy of the routed slice, with margins above the flow's so that it repairs (a trial, not part of the slice's stages) |
| `make reset-xcheck`, `make latency` | the four-state reset check and the no-snoop latency script |
| `make scan-shift`, `make slvt-share`, `make macro-margin`, `make ownership-map` | scan flush through every chain with one capture under the scan-enable assertion, SLVT share, macro margin, and the BIST and chain ownership map, which must match the netlists' flops, chains and 41 macros |
| `make bist-ir` | static IR drop with every macro in BIST at once, on each level's final database, the top fed at its bump points |
| `make handoff`, `make pin-order` | the hand-off views of both levels with their manifest (`build/handoff`), and the pin order per edge, checked against each routed database |
| `make flat-timing`, `make port-budgets` | flat timing across both levels in all modes and corners, and the slice port budgets against the top |
| `make model` | the two Murphi models, six runs that must pass and eighteen that must find their counterexample (outside CI) |

Each own check has a `-bad` target that must fail on a known bad input.
Build outputs go to `build/`, which is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for the SRAMs, clock gates and synchronizers |
| `models/` | simulation models of the two SRAM macros and the clock-gate cell |
| `tb/` | the self-checking top-level testbench and its reference model |
| `murphi/` | message and slice-pipeline models |
| `constraints/` | SDC for each level, by mode (`func`, `bist`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks for each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interfaces, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks are tested with |
