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

![Routed top, top-route-10](runs/bowerbird_route_10.png)

The picture is the last routed top (run top-route-10, commit 8f8b99a, as
the detailed router left it, before its ECO stage): the four slices stand in
the corners, the east pair mirrored so that every slice's pins face the 90 um
spine, and the nine write-buffer register files stand in two columns at
mid-height of the spine.

## Status

The design is **not signed off**, and release 1.0 has not been made. No run
of `make signoff` from a clean checkout has been recorded.

- The RTL has six fragment credits a slice with a 10-entry input queue and a
  head register (commits e077420 and fc2f711). A hit whose line has an
  eviction or an older fragment ahead of it in its slice holds its snoop
  back until nothing of the line is ahead, and a fragment behind an older
  one of its line takes a fragment-queue entry at once instead of waiting
  at the head of the input queue (commits 83ab487 and 3d86e2d). The first
  mends a deadlock of the west response port, the second a stall of the
  mesh port for a whole peer round trip. The register crossing's answer
  registers have no core reset and the crossing offers no access while the
  core is in reset (commit 4f0a6ea), so that an APB access that ends in a
  core reset carries the core's answer. The specification's "Floorplan"
  section lists every change made after the RTL freeze.
- The slice, `snoop_slice`, is **signed off** on the current RTL
  (`SIGNOFF PASS`, 28 passed, run slice-route-15 at commit 5d74408, 3
  threads, recorded in `runs/signoff.csv`): setup +11.7 ps, hold +16.3 ps,
  port-register skew 10.7 of 50 ps, worst slew 305.3 of 320 ps, utilization
  55.01%, IR drop 0.39%. Its drop with every macro in BIST (1.035% and
  1.171% against 1.0%) is a miss of the project's own check.
- The ECO stage no longer writes a database after an extraction (commit
  9b96c8e). With nothing to repair it copies the routed database on, which
  kept all 52,023 router patches of a routed slice where the stage at
  9909fe8 kept none (slice-eco-3). After a repair it routes every signal
  net again. The earlier touched-nets mode, which slice-eco-2 and top-eco-8
  ran, is at commit 9909fe8. `make eco-patches` checks a top's stage.
- The top on the current RTL and slice-route-15's views (top-route-10, 12
  threads) placed at -1.6 ps, ended its tree stage at -1.8 ps (hold -1.2 ps)
  and its global route at setup +14.5 ps and hold +10.0 ps with no overflow
  (26.08% of the resources, 920,484 um of wire). The detailed route ended at
  0 violations, with setup -11.5 ps, hold -9.2 ps and 22 slews at the ECO
  stage's extraction. The ECO stage's repair and second route were cut off,
  so the top has no signed-off layout on this RTL. Sign-off of the route as
  the router left it (a trial final stage) passes routing and LVS, which
  shows the router's patches kept, and fails slack, slew and the VSS drop
  (2.05%). The drop is taken at one node at each slice's centre, which we
  read as a limit of sign-off's analysis (`signoff/pending`, a 'tool:' row);
  no own check stands in for it yet.
- The last routed and signed-off top, top-eco-8 (on slice-route-10's views,
  before the six credits), passed setup, hold and the clocks and failed
  routing, DRC and LVS at the router patches that its ECO stage dropped, the
  supply drop at the bumps (2.45% on VDD and 2.75% on VSS against 2%) and two
  slews. Its misses stand in `signoff/pending` until a routed top replaces
  them.

Each level's flow runs on a thread count pinned in its own flow file (the
slice on 3, the top on 12), since the detailed route's result depends on it.

### Targets

Each figure names the run that made it. Misses that a sign-off run or an
own check has measured stand in `signoff/pending`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Fragment throughput (workload: writes of about 4 KB, every seventh request a write of 1 to 128 bytes, peers answering after 260 to 463 cycles, memory after 10 to 60) | at least 1,000 per 1,000 cycles, at most 64 snoops awaiting answers | 1,000 on the default seed; seeds 1 to 40 mean 999.98, lowest 999 (seed 2, a slice's fragment credits while a fill holds its issue); 65 beats behind a write awaiting a 300-cycle answer taken in 65 cycles (bench `line_waits`) | bench at 5d74408; `make workload-seeds` | met in simulation; sustained writes over regions written again while a write of them awaits answers not run; not yet in a routed top |
| No-snoop latency | at most 7 cycles | 6 cycles at every slice | `make latency` at 3d86e2d | met |
| BIST over all 41 macros | at most 4,000 cycles | 2,565 cycles, all pass | bench bist at fc2f711 | met |
| Setup at SS, 5% OCV, 30 ps uncertainty, slice | 0 ps | slice-route-15 +11.7 ps | sign-off run | slice signed off |
| Setup at SS, top | 0 ps | top-eco-8 +8.3 ps (before the six credits); on the current RTL +14.5 ps at the global route (top-route-10), -101.2 ps on slice-route-14's views (top-grt-17) | sign-off of top-eco-8; flow reports of top-route-10 and top-grt-17 | open |
| Hold at SS and FF | 0 ps | slice-route-15 +16.3 ps; top-eco-8 +2.4 ps at SS, +3.5 ps at FF | sign-off runs | slice signed off; top open |
| Threshold voltage | SLVT at most 25% of cells | 0% (LVT only) | `make slvt-share` on slice-route-6 and top-route-2 | met on those runs |
| Macro margin in `func` | at least 60 ps | slice 164.4 ps, top 107.6 ps | `make macro-margin` on slice-route-6 and top-route-2 | met on those runs |
| Scan | at most 360 flops a chain, none crossing a slice | slice 16 chains of 326 or 327 flops planned (5,226), top 36 of 326 or 327; every chain flushed on slice-route-6 and top-route-2 | `make scan-shift` | not yet run on the current RTL |
| Slice utilization, routed | 54% +/- 2 | 55.01% (slice-route-15) | `make slice-utilization` | met |
| Static IR drop, workload | 1.0% in the slice, 2.0% in the top | slice 0.38% on VDD, 0.39% on VSS (slice-route-15); top 2.45% on VDD and 2.75% on VSS (top-eco-8, before the M7 straps over the slices) | sign-off `ir` | slice met; top open |
| Static IR drop, every macro in BIST | as above | slice-route-15 1.035% on VDD and 1.171% on VSS; top fed at its bumps on a floorplanned copy with no standard cells 3.28% and 3.44% (not a routed result) | `make bist-ir` | open |
| Die area (goal) | slice 14,114 um2, die 82,361 um2 | slice 14,113.4 um2; die 82,360.9 um2 | slice sign-off runs; top-route-2 | met |
| Flat timing | 0 ps in every mode and corner | setup +0.57 ps, hold +2.43 ps at SS and +3.51 ps at FF in func, bist and shift | `make flat-timing` on top-eco-8 and slice-route-10 | met on those runs |
| Slice port budgets | within the slice's budgets, slice side within 10 ps of the slice alone | 30 pins of `u_slice_nw` at SS off by 10.1 to 13.2 ps in hold, `rst_n` by 41.1 ps | `make port-budgets` on top-eco-8 and slice-route-10 | open |
| Control outputs after reset | never unknown | none unknown | `make reset-xcheck` at 4f0a6ea and 3d86e2d | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | slice 29 and 20 (slice-route-15), top 28 and 20 (bench of 464b14b) | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | slice 99.6% and 98.2% (slice-route-15), top 99.8% and 98.9% (bench of 464b14b) | sign-off `coverage` | met |
| Slice size | 23,000 cells planned | 29,770 cells at synthesis | slice-route-15 sign-off run (size check passes against the locked 46,000) | over the plan |
| Top size | 18,000 cells planned | 38,551 cells at synthesis | top-route-10 (locked limit 36,000, judged by sign-off's size check, which the top has not yet run on this RTL) | over the plan |

Figures of the SRAM macros' power rest on typical-only models and the
specification's estimates, so every power and IR figure is an estimate.

### Open

- the top's ECO stage, final stage and whole sign-off on the current RTL
  (top-route-10's route needs its repair: setup -11.5 ps, hold -9.2 ps, 22
  slews), and DRC of a routed top since the ECO stage's mend;
- an own check of the top's supply drop with each slice's current spread
  over its supply pins, to stand in for sign-off's one-node model;
- the top's placement, which swings with small changes of its input. On
  slice-route-14's views (slice-route-13's RTL) its global route ended at
  -101.2 ps on the south port's command register, behind egress's lookup of
  the request's first line across the spine (top-grt-17); on
  slice-route-15's views the same flow reached +14.5 ps (top-route-10).
  Moving that lookup one stage earlier made it far worse (-408.2 ps at
  placement, top-place-18) and was taken back. The lookup and the
  combinational ready outputs (`mesh_req_ready`, `tracker_update_ready`,
  whose cones start at `rst_n` on the south edge) stay the top's fragile
  paths;
- the supply drop at the bumps (2.45% and 2.75% on top-eco-8) and with
  every macro in BIST. The BIST case on a floorplanned top fed at every M9
  strap reads 1.87% and 1.60%, and fed at the bumps 3.28% and 3.44%, so most
  of the drop lies in the mesh between the bumps. The worst node of the BIST
  case lies at a slice's centre, and sign-off's worst on top-eco-8 on the
  east slices' centre line (x = 269.2 um), which suggests that both take a
  slice's current at one point rather than over its M6 supply pins; this is
  to be read from sign-off's own voltage table on a routed top;
- the BIST drop of the slice (1.035% and 1.171% on slice-route-15);
- the port budgets of `u_slice_nw` (hold 10.1 to 13.2 ps off the slice
  alone) on top-eco-8, not run again;
- `credits_owed` in the input queue is 3 bits wide whatever the credit
  count (design review R27; harmless at 6), and a comment in the lookup
  still says that the head's kind is read from the queue's entries;
- an eviction that a sharer's owned fill has passed can take a merge line
  with the new owner's dirty answer while its stale target's clean answer
  waits, and four such evictions stop the west response port (design
  review R38). The message model finds this deadlock, and its passing run
  takes that dirty answer last;
- a core reset shorter than 40 ns during an APB access to a core register
  can let the core serve the access twice (design review R37); the
  interface asks the chip for the longer reset instead;
- the bench owes back-invalidates only at eviction entry 0, so two branch
  arms of the eviction buffer's held snoops are not reached;
- mutant survivors. At the top, the core reset synchronizer's input stuck
  at 1 in the BIST engine's `compare` and in the acknowledge unit's
  `ack_valid`: by reading, both registers are cleared or unused for at
  least two reset edges, so no input tells them apart, but sign-off did not
  prove them equivalent. In the slice, the fragment queue's snoop-index
  compare with bit 4 stuck at 0; the report does not name the entry, which
  matters because for entries 0 to 7 the twin index (16 to 23) is a real
  entry and the bench has no case with both waiting;
- the sustained workload of 256-byte to 4 KB writes over regions written
  again while a write of them awaits answers, which read 986 to 996
  fragments per 1,000 cycles before commit 3d86e2d, has not been run again;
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
| `make eco-patches` | the router patches of the top's ECO stage result against its source or its own route |
| `make handoff`, `make pin-order` | the hand-off views of both levels with their manifest (`build/handoff`), and the pin order per edge, checked against each routed database |
| `make flat-timing`, `make port-budgets` | flat timing across both levels in all modes and corners, and the slice port budgets against the top |
| `make model` | the two Murphi models, six runs that must pass and twenty-two that must find their counterexample (outside CI) |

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
