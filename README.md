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

![Routed top, top-route-13 after its ECO and final stages](runs/bowerbird_route_13.png)

The picture is the routed top of run top-route-13 after its ECO and final
stages (commit 2403eed's RTL): the four slices stand in the corners, the east pair
mirrored so that every slice's pins face the 90 um spine, and the nine
write-buffer register files stand in two columns at mid-height of the
spine.

## Status

The design is **not released**. The RTL at this commit mends two faults found
at the ports of the signed-off design: the west response port's deadlock
behind an eviction whose dirty answer came before a stale target's clean one
(design review R38), and the mesh port's stall behind an update that starved
behind a write of its line awaiting its peer answers (R43). Egress now writes
a dirty answer to a back-invalidate south as soon as it is in the merge
buffer, and the splitter parks up to two beats of a starving update's partial
tag beside the mesh port instead of holding them in it (commits a164aba and
a7cb021). For the top's timing, the west snoop port now registers its grant
and the update router compares an eviction with the update a cycle ahead,
with the same behaviour cycle for cycle (commit 2403eed). The slice's RTL did
not change, so slice-route-15 stands; the top's layout on this RTL is
top-route-13 (below). The layouts signed off before the mends are those of
commit 945b52b.

- The slice, `snoop_slice`, is **signed off** on this RTL and bench
  (`SIGNOFF PASS`, 28 passed, recorded; layout slice-route-15 of commit
  5d74408's slice RTL, 3 threads, sign-off run at 9e36bde): setup +11.7 ps,
  hold +16.3 ps, port-register skew 10.7 of 50 ps, utilization 55.01%, IR
  drop 0.385%, mutants 28 of 30 and 20 of 20 in control logic, 99.59% of
  lines and 99.10% of branches. Its drop with every macro in BIST (1.035%
  and 1.171% against 1.0%) is a miss of the project's own check.
- The top, `bowerbird`, is **not signed off** on this RTL, so the layout
  that is signed off (top-route-10, commit 8f8b99a's RTL, before the mends)
  still has the west response port's deadlock. The top's layout on this
  RTL, top-route-13 (slice-route-15's views, 12 threads, flow at d25cbaa
  with an empty SLVT swap list), failed sign-off (`SIGNOFF FAIL`, 26
  passed, recorded) on three checks: hold at SS misses by 5.86 ps on
  one endpoint, the input port `mesh_req_byte_enable[50]` to its ingress
  register (item in `signoff/pending`); `levels`, since the slice's GDS,
  rebuilt in this folder, has had no sign-off run of its own there (the
  rebuild repeats slice-route-15, whose recorded sign-off stands); and
  `clocks`, on the pending row of top-route-12's clock slew alone, which
  now fails nothing and has been removed. Every other check passed: setup
  +22.0 ps, clock slew 59.7 of 60 ps at TT (top-route-12: 105.46 ps),
  port-register skew 48.2 of 50 ps, IR drop 1.887%, 0 routing violations
  and 836,906 um of wire, LVS, DRC in the windows read, mutants and
  coverage as before (99.82% of lines and 99.42% of branches).
- The fragment throughput target is met on the workload (1,000 fragments
  per 1,000 cycles on the default seed; seeds 1 to 40 mean 999.95, lowest
  999) but **missed** on the rewrite workload (`make rewrite-workload`, mean
  982.38, lowest 1,000-cycle window 475), where a third beat of a starving
  update's partial tag still waits in the ingress register (R45).
- The top's supply drop is judged by sign-off at the bumps and by the own
  check `make top-ir`, which takes each slice's current at its pins as the
  slice's own solution spreads it, since sign-off takes it at the centre of
  each slice pin. The bumps alternate up each column, 35 a rail (`make
  top-bumps`).
- The ECO stage extracts the routed source in a child session, so its own
  wires keep the router's patches, and routes again only the nets that its
  repair touched; if that route fails or leaves a violation, the stage runs
  again with every signal net routed again. On top-route-13 the touched
  route stopped on DRT-1231 (a register pin without access point) and the
  whole route ran. The stage also repairs hold at each slice input up to
  the slice's 25 ps budget, and splits the pins that its clock step moves
  into clusters of at most 40 um. The SLVT swap of one INVx3 that
  top-route-12's final stage needed ran at commit 55e6648; the mechanism
  (`TOP_VT_SWAP`) stays, with an empty list.

Each level's flow runs on a thread count pinned in its own flow file (the
slice on 3, the top on 12), since the detailed route's result depends on it.

### Targets

Each figure names the run that made it. Misses that a sign-off run or an
own check has measured stand in `signoff/pending`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Fragment throughput (workload: writes of about 4 KB, every seventh request a write of 1 to 128 bytes, peers answering after 260 to 463 cycles, memory after 10 to 60; rewrite workload: writes of 256 bytes to 4 KB over four regions written again while older writes of them await answers, fills of their lines on offer in about 30% of cycles) | at least 1,000 per 1,000 cycles, at most 64 snoops awaiting answers | workload 1,000 on the default seed, seeds 1 to 40 mean 999.95, lowest 999 (seeds 4 and 27); 66 beats behind a starving update taken in 66 cycles (bench `line_waits`); rewrite workload mean 982.38 over seeds 1 to 8, lowest 1,000-cycle window 475 | bench and `make workload-seeds` at 9e36bde; `make rewrite-workload` at 2403eed | met on the workload, **missed** on the rewrite workload (R45) |
| No-snoop latency | at most 7 cycles | 6 cycles at every slice | `make latency` at 3d86e2d | met |
| BIST over all 41 macros | at most 4,000 cycles | 2,565 cycles, all pass | bench bist | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | slice-route-15 +11.7 ps; top-route-13 +22.0 ps | sign-off runs | met |
| Hold at SS and FF | 0 ps | slice-route-15 +16.3 ps; top-route-13 -5.86 ps at SS on one input port path | sign-off runs | **missed** at the top |
| Port-register skew | 50 ps | slice 10.7 ps; top 48.2 ps (top-route-13) | sign-off `clocks` | met |
| Threshold voltage | SLVT at most 25% of cells | slice 0 of 32,872 cells; top 0 (top-route-13) | `make slvt-share` on slice-route-15 and top-route-13 | met |
| Macro margin in `func` | at least 60 ps | slice 173.3 ps, top 65.9 ps | `make macro-margin` on slice-route-15 and top-route-13 | met |
| Scan | at most 360 flops a chain, none crossing a slice | 101 chains, at most 330 flops, every chain flushed with one capture | `make scan-shift` on slice-route-15 and top-route-13 | met |
| Slice utilization, routed | 54% +/- 2 | 55.01% (slice-route-15) | `make slice-utilization` | met |
| Static IR drop, workload | 1.0% in the slice, 2.0% in the top | slice 0.38% and 0.39% (slice-route-15); top 1.887% (sign-off, top-route-13); 1.900% and 1.833% with each slice's current at its pins (`make top-ir` on top-route-12; not run on top-route-13, whose build holds no slice sign-off report) | sign-off `ir`, `make top-ir` | met at sign-off |
| Static IR drop, every macro in BIST | as above | slice 1.035% and 1.171% (slice-route-15); top 2.368% and 2.258% (top-route-13; top-route-10 2.107% and 2.269%) | `make bist-ir` | open |
| Die area (goal) | slice 14,114 um2, die 82,361 um2 | slice 14,113.4 um2; die 82,360.9 um2 | sign-off runs | met |
| Flat timing | 0 ps in every mode and corner | hold -5.86 ps at SS in func, bist and shift (the endpoint that sign-off fails) | `make flat-timing` on slice-route-15 and top-route-13 | **missed** |
| Slice port budgets | within the slice's budgets, slice side within 10 ps of the slice alone | one top-side input hold budget of 25 ps missed (`frag_valid` of `u_slice_ne`, 16.0 ps; four on top-route-12); slice side of every slice off by up to 24.8 ps (`rst_n`) | `make port-budgets` on slice-route-15 and top-route-13 | open |
| Control outputs after reset | never unknown | none unknown | `make reset-xcheck` at 4f0a6ea and 3d86e2d | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | slice 28 and 20, top 28 and 20 | slice sign-off and top function run at 9e36bde | met |
| Coverage | 90% of lines and branches | slice 99.59% and 99.10%, top 99.82% and 99.42% | slice sign-off and top function run at 9e36bde | met |
| Slice size | 23,000 cells planned | 29,770 cells at synthesis | slice sign-off (size check passes against the locked 46,000) | over the plan |
| Top size | 18,000 cells planned | 39,091 cells at synthesis | top-route-13 sign-off (size check passes against the locked limit) | over the plan |

Figures of the SRAM macros' power rest on typical-only models and the
specification's estimates, so every power and IR figure is an estimate.

### Open

- the top's hold on top-route-13 (-5.86 ps at SS, one input port path):
  the ECO stage's hold repair, judged on the source's parasitics with its
  new buffers' nets estimated, left +8.0 ps, and its route of every signal
  net took 15.4 ps back. The ECO stage must repair with more margin, or a
  second ECO round must follow, then the final stage and sign-off of both
  levels. Until then the top has no signed-off layout on this RTL, and the
  signed-off layout (top-route-10) still has the west response port's
  deadlock;
- the rewrite workload's throughput (R45): a third beat of a starving
  update's partial tag waits in the ingress register, and parked beats keep
  their requests live, so the 16 request entries can run out. Probes in
  scratch copies, not kept, read 990.13 with 4 park entries and 997.63 with
  32 request entries as well (`runs/workload_throughput.rst`);
- an eviction's writeback can reach memory before or after a noncoherent
  write of its line that does not follow the eviction (R42); the interface
  states that order as free, and no bench case or model run checks it;
- DRC of the top reads 165 of its 825 windows in each sign-off run; the
  other windows of top-route-13 have not been read;
- the BIST drop of the slice (1.035% and 1.171%) and of the top (2.368% and
  2.258% on top-route-13, above top-route-10's 2.107% on VDD), each over its share, though each worst node
  lies where the other level's drop is small;
- the port budgets: on top-route-13 one top input hold budget of 25 ps
  (`frag_valid` of `u_slice_ne`, 16.0 ps), which the ECO stage had met
  before its route, and the slice-side timing of every slice, off the
  slice alone by up to 24.8 ps at `rst_n` (top-route-10: `u_slice_nw`
  alone, 23.2 ps);
- the top's placement, which swings with small changes of its input. On
  slice-route-14's views its global route ended at -101.2 ps behind
  egress's lookup of the request's first line across the spine
  (top-grt-17), and on slice-route-15's views the same flow reached
  +14.5 ps (top-route-10). The lookup and the combinational ready outputs
  (`mesh_req_ready`, `tracker_update_ready`) stay the top's fragile paths,
  and the worst slew (318.9 of 320 ps) has little room;
- `credits_owed` in the input queue is 3 bits wide whatever the credit
  count (design review R27; harmless at 6), and a comment in the lookup
  still says that the head's kind is read from the queue's entries;
- eviction-buffer entry 3 is never allocated from this top (design review
  R41), so its 49 flops serve nothing and its owed back-invalidate is not
  tested;
- a core reset shorter than 40 ns during an APB access to a core register
  can let the core serve the access twice (design review R37); the
  interface asks the chip for the longer reset instead;
- mutant survivors. At the top, the core reset synchronizer's input stuck
  at 1 in the BIST engine's `compare` and in the acknowledge unit's
  `ack_valid`: by reading, both registers are cleared or unused for at
  least two reset edges, so no input tells them apart, but sign-off did not
  prove them equivalent. In the slice, the fragment queue's snoop-index
  compare with bit 4 stuck at 0 at entry 13, which changes no output by a
  SAT and a k-induction proof that are not kept (design review R40), and
  the eviction buffer's dirty flag of entry 1 stuck at 1, which no port of
  the top shows since egress no longer reads an eviction result's dirty
  flag (R46);
- the bench case for freed top eviction ids (R47) takes all four ids of
  each slice, but the fault that frees a used id leaves ids 1 and 2 of
  slice 1, id 2 of slice 2 and id 1 of slice 0 untested, because one of
  the first three victims of each round is clean;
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
| `make rewrite-workload` | the rewrite workload (writes of 256 bytes to 4 KB over four regions written again while older writes of them await answers, with fills of their lines) over seeds 1 to 8 on the same bench, with each seed's figure, lowest 1,000-cycle window and longest mesh port stall, and the mean; it fails only on a failed run |
| `make slice-place`, `make slice-abstract` | the slice through placement, and through routing to its LEF and per-corner Liberty |
| `make slice-placed-views` | the placed slice's LEF and Liberty, for the top's early stages |
| `make top-place TOP_SLICE_DIR=build/snoop_slice/placed_views` | the top through placement on the placed slice's views |
| `make top-final` | the top on the routed slice's views, through the clock tree, routing, the ECO stage and GDS |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and every own check with its failing case (`build/signoff/summary.txt`) |
| `make slice-utilization`, `make slice-lef-check` | utilization of the routed slice against 54%, and the slice's LEF |
| `make slice-eco-trial` | the ECO script on a copy of the routed slice, with margins above the flow's so that it repairs (a trial, not part of the slice's stages) |
| `make reset-xcheck`, `make latency` | the four-state reset check and the no-snoop latency script |
| `make scan-shift`, `make slvt-share`, `make macro-margin`, `make ownership-map` | scan flush through every chain with one capture under the scan-enable assertion, SLVT share, macro margin, and the BIST and chain ownership map, which must match the netlists' flops, chains and 41 macros |
| `make bist-ir` | static IR drop with every macro in BIST at once, on each level's final database, the top fed at its bump points with each slice's current at its pins |
| `make top-ir`, `make top-bumps` | the top's static drop at sign-off's power with each slice's current at its pins (stands in for sign-off's model of a slice's current), and the bump feed points for sign-off's settings |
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
