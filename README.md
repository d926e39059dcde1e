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

![Placed top](runs/bowerbird_place.png)

The picture is the placed top (run top-place-6): the four slices stand in
the corners, the east pair mirrored so that every slice's pins face the
90 um spine, and the nine write-buffer register files stand in two columns at
mid-height of the spine. The routed slice on the frozen RTL is in
`runs/snoop_slice_route.png` (run slice-route-5) and the placed slice in
`runs/snoop_slice_place.png`.

## Status

The design is **not signed off**.

The RTL is frozen from commit 74706b3 ("Bowerbird-HA specification", section
"Floorplan", RTL freeze): its last two changes, to the slice only, packed
every slice array, so that sign-off's register correspondence passes, and
moved the lookup's reservation count ahead of the issue decision. The slice
outline (118.8 x 118.8 um) and the die (329.76 x 249.76 um) are the die-area
goal from then on, derived in the same section.

The slice on the frozen RTL is routed to GDS (run slice-route-5). Its whole
sign-off run passes every check but setup (-46.8 ps at SS on 18 endpoints of
the lookup's reservation count) and slew (26 pins over 320 ps after the
repair's cloning); both stand in `signoff/pending`.

The top's global route now converges (design review R10): with no capacity
held back on M6 and M7 and with the west and east port cells at their pins'
heights, the clocked top routed globally with no overflow after four rounds
(top-grt-7, and the same in the stages). The repairs that the flow makes
after the global route leave an incremental route that did not end within 45
minutes (top-grt-8 and top-grt-9), so the routed top (top-route-1) skips them;
its detailed route had not finished when these results were written, so the
top has no GDS or whole sign-off run yet. The top is built on the views of
slice-route-4, whose slice RTL predates the freeze (the top's own RTL is
unchanged by it); it has to be rebuilt on slice-route-5's views.

Open, besides the misses in `signoff/pending`:

- the top: its detailed route (top-route-1), GDS and whole sign-off run; the
  hold misses left by skipping the repairs after the global route (1,663
  endpoints, worst -27.9 ps on the global route's parasitics, top-grt-8), for
  an ECO after routing; the rebuild on slice-route-5's views; and flat timing
  and port budgets on extracted parasitics (their last runs read the clocked
  databases of both levels, `FLAT_STAGE=4_cts`);
- the slice's setup miss and slew misses on the frozen RTL, for the flow's
  repairs (a setup margin, or a clock buffer ahead of the count registers);
  a sizing ECO on slice-route-3 gained only 2 ps and its detailed route did
  not converge (`make slice-eco-trial`, not in the stages);
- three mutant survivors change no port and stay listed: in the slice, the
  fragment queue's snoop-index compare for entry 13 with bit 4 stuck at 0
  (only index 29, which never occurs, would match); at the top, the core
  reset synchronizer's input stuck at 1 in the BIST engine's `compare` and in
  the acknowledge unit's `ack_valid` (each differs only in a cycle that the
  synchronizer still holds in reset);
- the scope of functional sign-off: `func` and `bist` hold `scan_enable` and
  `test_mode` at 0 and `shift` holds them at 1, so the scan enable's own
  transition is timed in no mode;
- the scan swap and stitch scripts are near copies between the two levels,
  each level has its own stamp script, and the top's register-file clock
  buffers repeat the slice's macro clock buffers in shape (the two
  `post_cts.tcl` hooks).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fragment throughput (workload run) | at least 1,000 per 1,000 cycles | 999 (seeds 1 to 40: mean 999.0), with at most 64 snoops awaiting answers | bench workload |
| BIST over all 41 macros | at most 4,000 cycles, pass/fail per macro | 2,565 cycles, all pass | bench bist, slice-route-5 sign-off run (commit 8a4dc07) |
| No-snoop latency | at most 7 cycles | 6 cycles at every slice | `make latency`, commit 59dcbd1 |
| Setup at SS, 5% OCV, 30 ps uncertainty, slice | 0 ps | -46.8 ps routed (18 endpoints of the lookup's reservation count, in func and bist); -12.7 ps on the RTL before the freeze | slice-route-5 and slice-route-4, sign-off runs |
| Setup at SS, 5% OCV, 30 ps uncertainty, top | 0 ps | -65.5 ps after the clock tree (TNS -14.1 ns, placement estimates); -43.4 ps on 24 endpoints on the global route's parasitics, before repair | top-grt-7, top-grt-8 |
| Hold at SS and FF | 0 ps | slice +15.0 ps routed; top +1.3 ps after the clock tree (14,569 hold buffers, placement estimates), -27.9 ps on the global route's parasitics | slice-route-5, top-grt-7, top-grt-8 |
| Slice utilization, routed | 54% | 53.08% (7,430.0 um2 on a 13,998 um2 core) | `make slice-utilization`, slice-route-5 |
| SLVT share | at most 25% of cells | 0% (LVT only) at both levels | `make slvt-share`: slice-route-5, clocked top (top-cts-5) |
| Scan chains | at most 360 flops, none crossing a partition | slice 16 chains of at most 305; top 36 of 326 or 327 and one `apb_clk` chain of 10; every chain flushed | `make scan-shift`: slice-route-5, clocked top (top-cts-5) |
| Functional macro paths in `func` | at least 60 ps of setup slack | slice 146.1 ps routed (`addr_in[0]` of way 0); top 62.2 ps (clocked, placement estimates) | `make macro-margin`: slice-route-5, top-cts-5 |
| Flat timing across both levels | 0 ps in every mode and corner | func and bist at SS: setup -34.2 ps (9 endpoints); hold -0.5 ps at SS and -3.3 ps at FF; shift setup met (placement estimates on both clocked databases, not sign-off figures) | `make flat-timing FLAT_STAGE=4_cts` |
| Slice port budgets against the top | within the slice's budgets, and the slice's side within 10 ps of the slice alone | 3 misses (`response_valid` 20.9 ps against a 25 ps minimum, in each mode) and 87 pins whose slice side differs by more than 10 ps (the clocked slice's placement estimates against its routed views) | `make port-budgets FLAT_STAGE=4_cts` |
| Control outputs after reset | never unknown | none unknown, each reset alone | `make reset-xcheck` |
| Static IR drop | 1.0% in the slice, 2.0% in the top | slice: sign-off `ir` passes; top not run | slice-route-5 sign-off run |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 29 and 20; top 28 and 20 (the three survivors change no port; they are listed above) | CI function checks, commit cb88742 |
| Coverage | 90% of lines and branches | top 99.8% and 99.3%; slice 99.5% and 98.8% | `signoff run --only coverage`, commit cb88742 |
| Top spine wire cut | no global-route overflow | 0 overflows after four rounds on the clocked top, with port cells at their pins' heights and no M6 or M7 capacity held back | top-grt-7 and its staged repeat |
| Slice size | 23,000 cells planned | 28,381 cells at synthesis | slice-route-5 |
| Top size | 18,000 cells planned | 38,644 cells at synthesis | top-place-6 |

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
| `make slice-place`, `make slice-abstract` | the slice through placement, and through routing to its LEF and per-corner Liberty |
| `make slice-placed-views` | the placed slice's LEF and Liberty, for the top's early stages |
| `make top-place TOP_SLICE_DIR=build/snoop_slice/placed_views` | the top through placement on the placed slice's views |
| `make top-final` | the top on the routed slice's views, through the clock tree, routing and GDS |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and every own check with its failing case (`build/signoff/summary.txt`) |
| `make slice-utilization`, `make slice-lef-check` | utilization of the routed slice against 54%, and the slice's LEF |
| `make slice-eco-trial` | the ECO script on a copy of the routed slice (a trial, not part of the stages) |
| `make reset-xcheck`, `make latency` | the four-state reset check and the no-snoop latency script |
| `make scan-shift`, `make slvt-share`, `make macro-margin`, `make ownership-map` | scan flush through every chain, SLVT share, macro margin, and the BIST and chain ownership map |
| `make flat-timing`, `make port-budgets` | flat timing across both levels in all modes and corners, and the slice port budgets against the top |
| `make model` | the two Murphi models and their expected counterexamples (outside CI, about 22 minutes) |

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
