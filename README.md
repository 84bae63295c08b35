# Kongur-IOCU

Kongur-IOCU is the DMA I/O coherence unit between one PCIe x16 root complex and
the mesh of a 64-core server processor. It takes one 64-byte request per cycle
at 850 MHz, keeps PCIe order in two ordering queues, keeps the cores' caches
coherent with a snoop filter of four slices, and sends memory requests and
invalidates north to its mesh stop. It is built in ASAP7 as a top level with
an H-tree clock, four hardened coherence slices (`iocu_slice`, placed as
`u_slice0` to `u_slice3`) and one hardened ordering engine (`iocu_order`,
placed as `u_order`), with 26 SRAMs.

![Routed top level](runs/iocu_final.png)

The routed top of the release build of bcaea89, whose layout is that of
c104c18 (`make images-final-iocu`).
Placement pictures with the memories and pins: `runs/iocu_place.png`,
`runs/iocu_slice_place.png`, `runs/iocu_order_place.png`.

## Status

The figures below are from a plain `make signoff` on a clean clone of
bcaea89, with build/ linked to an empty folder (9,701 s,
`runs/signoff_release.rst`). The layout of every level is the same as in the
earlier build of c104c18, down to the top's `final.def`. The later commits
change only the documents. `make signoff` exits with status 2 while any
level is short of SIGNOFF PASS or an own check fails, as the top's
throughput goal and the memory estimate below do.

The block is not signed off, and release 1.0 has not been made:

- the top is at SIGNOFF OPEN, not PASS, while the throughput goal is open;
- paths through the SRAMs are timed on typical-only views, and an estimate
  at the slow corner misses by 67.3 ps (below);
- `signoff run --release` has not been run, and `make handoff` was not run
  on this build.

| level | run | verdict | open |
|---|---|---|---|
| `iocu_slice` | whole with `--record`, `make signoff` on bcaea89 | SIGNOFF PASS | none |
| `iocu_order` | whole with `--record`, `make signoff` on bcaea89 | SIGNOFF PASS | none |
| `iocu` | whole with `--record`, `make signoff` on bcaea89 | SIGNOFF OPEN | goals: throughput 52.24 GB/s against 54.0 (listed) |

Figures of paths that start or end at an SRAM are estimates. The kit's
`fakeram_256x64`, `fakeram7_64x256` and `fakeregfile_128x64` views are
characterized at one typical point only, and the constraints give them 10%
of cell-delay derate, which leaves their setup and hold checks at typical.
`make memory-timing` scales their delays and setup checks by the kit's
spread of a flop's clock-to-output (x1.49 slow, x0.71 fast) and then finds
setup at -67.3 ps from the ordering engine's header memory and -13.2 ps and
-9.1 ps into the directory addresses of `u_slice0` and `u_slice2` at the
slow corner, and hold at +12.6 ps at the fast corner. The slack, flat-timing
and hold figures below hold for typical memories only. The miss is listed in
`signoff/pending` as `memory-timing`.

| target (requirements) | measured | run |
|---|---|---|
| 850 MHz, setup and hold at the slow and fast corners with 5% OCV (estimates on paths through SRAMs) | slice: setup +73.3 ps, hold +6.0 ps; ordering engine: +27.1 ps, +5.1 ps; top: 0.0 (scan lockup latches, which borrow) ps, +3.5 ps | sign-off slack check |
| flat timing across the levels (estimates on paths through SRAMs) | functional: setup 0.0 ps at the scan lockup latches, which borrow, and +10.8 ps over flops (slow, `u_order` to `u_slice0`), every `mesh_rsp_` input +189.9 ps or more; hold +3.2 ps (fast, `mesh_rsp_data[231]` into `u_steer.rsp_data_q[231]`); shift: setup +718.9 ps, hold +3.2 ps, every scan pin timed against its own chain's clock; partition pairs setup +10.8 ps or better, hold +34.0 ps or better at the fast corner | `make flat-timing` |
| H-tree tap spread at most 20 ps | 6.1 ps slow, 3.7 ps fast | `make clock-report` |
| insertion at most 600 ps, flat skew at most 100 ps | 550.3 ps and 61.5 ps slow, 349.9 ps and 43.3 ps fast, over 94,950 registers of all levels | `make clock-report` |
| port skew within 5% of the period | top 33.4 ps against 58.8 | sign-off clocks check |
| one 64-byte request per cycle, at least 54.0 GB/s | 52.24 GB/s (test=workload, seed 1; 51.98 to 53.27 on seeds 1 to 10), open; workload in `doc/specification.rst`, section "Throughput"; trials in `runs/queue_depth.rst` | sign-off bench and goals checks |
| non-dependent write's invalidate within 9 cycles | worst 8 cycles over 166 writes | test=bound |
| coverage 90% of lines and branches | slice 100% / 100%, ordering engine 100% / 100%, top 99.79% / 99.73% | sign-off coverage check |
| mutants 85% (control 70%) | slice 90.0% (control 100%), ordering engine 96.7% (100%), top 96.7% (100%), survivor 5 | sign-off mutants check, `runs/mutants.rst` |
| utilization 52% slice, 55% ordering engine | 52.1% and 54.3% routed | `make layout-report` |
| die area goals (38,000 to 39,600; 10,600 to 11,050; 231,000 to 240,000 um2) | 38,831; 10,846; 238,133 | sign-off goals check |
| channels at most 12 um | 11.92 um (centre), 6.58 and 6.64 um (spine) | `make layout-report` |
| SLVT at most 28% per level | slice 6.6%, ordering engine 5.6%, top 5.5% | `make layout-report` |
| hold buffers under 10% of cell area | slice 3.82%, ordering engine 4.27%, top 5.89% | `make layout-report` |
| static IR drop (1% a partition, 2% the block) | slice 0.28%, ordering engine 0.40%, block 1.25% | sign-off ir check |
| scan chains through every level | 8 chains at the top, 4 in each partition, shift and compare pass | `make scan-check` |
| no control output unknown after reset | 24 outputs known in every cycle | `make xcheck` |
| size ceilings (132,000; 54,000; 70,000 logic cells) | slice 67,533, ordering engine 26,751, top 35,834 | sign-off size check |

Open, with their reasons in `signoff/pending`, `doc/integration.rst` and
`runs/`:

- Throughput is 52.24 GB/s on the sign-off bench's seed 1 against 54.0
  (51.98 to 53.27 on seeds 1 to 10), after attempts that each missed
  (`runs/queue_depth.rst`). The mesh request port is busy in 97% of the
  cycles, and its idle cycles follow runs of strict requests to one slice
  through the slice's two-entry buffer in the top.
- Memory paths at the sign-off corners: estimated -67.3 ps at the slow
  corner (above).
- Mutants: top 5, slice 7, 19 and 28 (caught only by random traffic) and ordering engine 2 survive or are weakly caught, each with its reason in `runs/mutants.rst`.
- The case "requests of one slice in consecutive cycles" (test=request_pairs)
  fails only when no request of a slice follows another of the same slice at
  `mesh_req_`. A slower credit return, or a third credit, passes it, and
  the workload judges its throughput only through the open goal
  (`runs/mutants.rst`, section "Request buffer credits").
- Weaknesses of the repairs' tests are listed in `runs/port_repairs.rst`.
- The release: `signoff run --release` on each level, `make handoff` on
  this build, and the v1.0 tag.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks on the top, the four-state check, the flow of
`iocu_slice` through placement (synthesis, floorplan, scan swap, power
grid, global placement, scan stitch, placement), the equivalence proof of
its placed netlist against the RTL, `signoff run --early` on every level,
the floorplan and scan-chain check, and dry runs of the flow into an empty
build folder (`scripts/check_stage_order.py`), in which every file that a
stage hashes or a sign-off configuration names must be made by that goal's
own prerequisites before it is read. Its parts run side by side
(`make -k -j 4`).

Other targets:

| target | what it does |
|---|---|
| `make model` | the two protocol models (needs Debian's `rumur`; outside CI) |
| `make place-LEVEL` | the flow of `iocu_slice`, `iocu_order` or `iocu` up to placement |
| `make equiv-LEVEL` | the placed netlist of a level against its RTL |
| `make check-floorplan-LEVEL` | the placed level against its floorplan targets |
| `make scan-check` | a shift through every scan chain of every level |
| `make xcheck` | a four-state simulation of the top from an unknown start; no control output may be unknown after reset (`runs/xcheck.rst`) |
| `make gds-LEVEL` | a level from RTL to its routed GDS; the partitions' timing views with `views-iocu_slice views-iocu_order` |
| `make eco-LEVEL` | the ECO stage alone, restarted from the routed database: last repairs with slew, capacitance and setup margins, incremental routing, fill and the final database |
| `make layout-report clock-report flat-timing` | our own checks of the routed levels: utilization, SLVT, hold buffers, channels; tap spread, insertion and skew; flat timing with every level's parasitics |
| `make memory-timing` | flat timing with the SRAMs' typical views scaled to the slow and fast corners, an estimate of their paths |
| `make images-final-LEVEL` | a picture of a routed level |
| `make handoff` | every level's GDS, abstract LEF, timing views and SPEF at the slow, typical and fast corners, final netlists with and without power pins, SDC of both modes and the top's H-tree script, in `build/handoff/` with a sha256 manifest |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then our own checks (scan-check, xcheck, layout-report, clock-report, flat-timing, memory-timing); passes only on SIGNOFF PASS everywhere and a pass of every own check |

Results go to `build/`, which may be a link to a cache folder.

## What it needs

- The sign-off command `signoff`, which judges every level
  (`signoff/*.toml`; the locked limits are `signoff/*.limits.toml`).
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each runs.
- OpenROAD (pictures, views), Verilator, Yosys, and the ASAP7 platform of
  OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the SRAM models |
| `tb/` | the self-checking testbench and the reference model |
| `model/` | the Murphi models of the messages and the ordering pipeline |
| `constraints/` | one SDC per level and mode |
| `flow/` | the layout scripts, one per stage, and each level's settings |
| `tools/` | everything that names the flow's tools |
| `signoff/` | the sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records and layout pictures |
