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

The routed top of the tree of f06e815 on the outlines of the utilization
targets, from a trial build (`runs/outlines_at_targets.rst`); the picture of
the sixth pass's build has not been committed. Placement
pictures with the memories and pins: `runs/iocu_place.png`,
`runs/iocu_slice_place.png`, `runs/iocu_order_place.png`.

## Status

This is the sixth full pass. `make signoff` ran on a clean clone of 9c10522
in 2 h 3 min (`runs/signoff_sixth_pass.rst`). The slice and the ordering
engine say SIGNOFF PASS. The top says SIGNOFF OPEN: 28 checks pass, among
them DRC, LVS, IR drop, electrical, slack, clocks, crossings and the
constraint audit, and the one open item is the throughput goal, listed in
`signoff/pending`. Our own checks on that build (scan-check, xcheck,
layout-report, clock-report, flat-timing) all pass, and CI passed on
9c10522. The block is not signed off: the top is not at SIGNOFF PASS while
the throughput goal is open, and the release (1.0) has not been run.

| level | run | verdict | open |
|---|---|---|---|
| `iocu_slice` | whole with `--record`, `make signoff` on 9c10522 | SIGNOFF PASS | none |
| `iocu_order` | whole with `--record`, `make signoff` on 9c10522 | SIGNOFF PASS | none |
| `iocu` | whole with `--record`, `make signoff` on 9c10522 | SIGNOFF OPEN | goals: throughput 52.65 GB/s against 54.0 (listed) |

Every figure below is from that run and its build (9c10522).

| target (requirements) | measured | run |
|---|---|---|
| 850 MHz, setup and hold at the slow and fast corners with 5% OCV | slice: setup +62.9 ps, hold +6.1 ps; ordering engine: +22.9 ps, +7.1 ps; top: 0.0 ps, +4.2 ps | sign-off slack check |
| flat timing across the levels | functional: setup 0.0 ps (slow, `scan_in[0]` into its lockup latch), hold +1.9 ps (fast, `rc_req_data[201]`); shift: setup +736.4 ps, hold +1.9 ps; partition-to-partition and partition-to-top setup +9.2 ps or better (`u_order` to `u_slice0`), hold +50.3 ps or better at the fast corner, no hold buffer on any pair's worst hold path | `make flat-timing` |
| H-tree tap spread at most 20 ps | 6.9 ps slow, 3.3 ps fast | `make clock-report` |
| insertion at most 600 ps, flat skew at most 100 ps | 566.0 ps and 89.6 ps slow, 352.2 ps and 53.4 ps fast, over 93,891 registers of all levels | `make clock-report` |
| one 64-byte request per cycle, at least 54.0 GB/s | 52.65 GB/s (workload), open; trials in `runs/queue_depth.rst` | sign-off bench and goals checks |
| non-dependent write's invalidate within 9 cycles | worst 8 cycles | test=bound |
| coverage 90% of lines and branches | slice 99.77% / 99.72%, ordering engine 100% / 100%, top 99.68% / 99.59% | sign-off coverage check |
| mutants 85% (control 70%) | slice 93.3% (control 100%), ordering engine 96.7% (100%), top 96.7% (100%, survivor 5) | sign-off mutants check, `runs/mutants.rst` |
| utilization 52% slice, 55% ordering engine | 51.9% and 54.2% routed | `make layout-report` |
| die area goals (38,000 to 39,600; 10,600 to 11,050; 231,000 to 240,000 um2) | 38,692; 10,846; 236,644 | sign-off goals check |
| channels at most 12 um | 11.94 um (centre), 6.05 and 6.07 um (spine) | `make layout-report` |
| SLVT at most 28% per level | slice 2.0%, ordering engine 5.4%, top 7.0% | `make layout-report` |
| hold buffers under 10% of cell area | slice 3.80%, ordering engine 4.43%, top 6.61% | `make layout-report` |
| static IR drop (1% a partition, 2% the block) | slice 0.31%, ordering engine 0.40%, block 1.91% | sign-off ir check |
| scan chains through every level | 8 chains at the top, 4 in each partition, shift and compare pass | `make scan-check` |
| no control output unknown after reset | 24 outputs known in every cycle | `make xcheck` |
| size ceilings (132,000; 54,000; 70,000 logic cells) | slice 65,935, ordering engine 26,751, top 34,608 | sign-off size check |

Open, with their reasons in `signoff/pending`, `doc/integration.rst` and
`runs/`:

- Throughput is 52.65 GB/s against 54.0, after attempts that each missed
  (`runs/queue_depth.rst`). The mesh request port is busy in 97% of the
  cycles, and its idle cycles follow runs of strict requests to one slice
  through the slice's two-entry buffer in the top. This is the top's only
  open sign-off item.
- Top mutant 5 survives the sign-off mutants check; slice 7 and 19 and
  ordering engine 2 survive too, each with its reason in `runs/mutants.rst`.
- The release (1.0): `make signoff` with `make handoff` on the release
  commit, `signoff run --release` on each level and the tag have not been
  run. `make handoff` built all 37 views on the build of 9c10522.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks on the top, the four-state check, the flow of
`iocu_slice` through placement (synthesis, floorplan, scan swap, power
grid, global placement, scan stitch, placement), the equivalence proof of
its placed netlist against the RTL, `signoff run --early` on every level,
and the floorplan and scan-chain check. Its parts run side by side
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
| `make images-final-LEVEL` | a picture of a routed level |
| `make handoff` | every level's GDS, abstract LEF, timing views and SPEF at the slow, typical and fast corners, final netlists with and without power pins, SDC of both modes and the top's H-tree script, in `build/handoff/` with a sha256 manifest |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then our own checks; passes only on SIGNOFF PASS everywhere |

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
