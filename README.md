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

## Status

This is the third full pass, on the frozen RTL with the changes listed
after freeze (specification, section "Changes after freeze"). Every level
was rebuilt to GDS from a clean clone of b456e03 into an empty build
folder, with the links in the spine (`runs/link_spine.rst`). The partitions'
flows and RTL have not changed since 7f4b414, and their layouts are
identical to those of the second pass. The block is not signed off. The
ordering engine's whole run on this layout says SIGNOFF PASS, the slice's
says SIGNOFF OPEN on its size alone, and the top's first whole run to
reach a verdict says SIGNOFF FAIL, on IR drop and on the constraints of 20
scan lockup latches. Each miss stands in `signoff/pending` with its
figure, and the runs are recorded in `runs/signoff_third_pass.rst`.

| level | run | verdict | misses (all else passes) |
|---|---|---|---|
| `iocu_order` | whole, e3aaf66 (layout of 7f4b414, the same as now); bench figures renewed with `--only bench --record` on 651ae13 | SIGNOFF PASS | none |
| `iocu_slice` | whole with `--record`, clean build of b456e03 | SIGNOFF OPEN | size 65,935 cells (limit 60,000) |
| `iocu` | whole with `--record`, clean build at 4ef8fe9 (layout of 28ae80b) | SIGNOFF FAIL | IR drop 2.053% (limit 2%); 20 lockup latch inputs unconstrained; setup -17.2 ps on 6 port paths; levels (the slice is OPEN, and the clean build holds no run of the ordering engine); throughput goal |

| target (requirements) | measured | run |
|---|---|---|
| 850 MHz, setup and hold at the slow and fast corners with 5% OCV | slice: setup +68.9 ps, hold +9.7 ps; ordering engine: setup +35.8 ps, hold +7.4 ps; top: setup -17.2 ps (6 endpoints), hold +2.9 ps (sign-off, on the partitions' views) | sign-off runs above |
| flat timing across the levels | func, slow: worst setup -25.5 ps (`mesh_rsp_header[3]` into the merge's write pointer); every partition-to-partition and partition-to-top path meets setup (worst +4.4 ps, `u_slice1` to the top) and hold (worst +29.0 ps, fast); hold everywhere +4.2 ps or better | `make flat-timing` on the clean build of b456e03 |
| H-tree tap spread at most 20 ps | 13.6 ps slow, 13.7 ps fast | `make clock-report`, same build |
| insertion at most 600 ps, flat skew at most 100 ps | 528.7 ps and 56.8 ps slow, 334.7 ps and 41.2 ps fast, over 93,891 registers of all levels | `make clock-report`, same build |
| one 64-byte request per cycle, at least 54.0 GB/s | 52.65 GB/s (workload) | sign-off bench check |
| non-dependent write's invalidate within 9 cycles | worst 8 cycles | test=bound |
| coverage 90% of lines and branches | top 99.68% / 99.59%, slice 99.77% / 99.72% | sign-off coverage check, whole runs above |
| mutants 85% (control 70%) | top 28 of 30 and 19 of 20 with the cases of d42d3d1; slice 28 of 30 (control 20 of 20); ordering engine 27 of 30 | `runs/mutants.rst` |
| utilization 52% slice, 55% ordering engine | 55.4% and 61.9% routed; the targets give cores of 37,460 and 10,262 um2 (specification, section "RTL freeze") | `make layout-report` |
| channels at most 12 um | 11.99 um (centre), 5.09 and 5.16 um (spine) | `make layout-report` |
| SLVT at most 28% per level | slice 7.9%, ordering engine 2.8%, top 7.4% | `make layout-report` |
| hold buffers under 10% of cell area | slice 4.48%, ordering engine 2.84%, top 6.44% | `make layout-report` |
| static IR drop (1% a partition, 2% the block) | ordering engine 0.41%, slice 0.24%, block 2.053% (VDD) | sign-off ir check |
| scan chains through every level | 8 chains at the top, shift and compare pass | `make scan-check` |
| no control output unknown after reset | 24 outputs known in every cycle | `make xcheck` |
| slice about 20,000 cells | 65,935 (limit 60,000) | sign-off size check |
| ordering engine about 19,000 cells | 26,779 | sign-off size check |

Open, with their reasons in `signoff/pending`, `doc/design_review.rst` and
`runs/`:

- The top's static IR drop on VDD is 2.053% against 2%, inside
  `u_slice1`. The M5 to M8 connections were limited to
  six via rows in 28ae80b to clear the M6 width rule, and that raised it.
- 20 scan lockup latches between the partitions' chains are unconstrained,
  because the partitions' timing views are written with `scan_mode` held
  at 0, which leaves `scan_out` without an arc. The views need that case
  analysis left out.
- Six port paths of the top miss setup by up to 17.2 ps: the link inputs
  `link_w2e_out_ready` and `link_e2w_in_valid` into the stations'
  clock-gate enables, and `mesh_rsp_header[3]` into the response merge's
  write pointer. Flat timing shows the merge path at -25.5 ps. In two
  trials, one buffer on each of these clock pins took sign-off setup to
  -1.0 ps on one endpoint with hold and slew still passing; it is not in
  the flow until the clocks check has judged it
  (`runs/signoff_third_pass.rst`).
- Throughput is 52.65 GB/s against 54.0. The lost cycles are those in
  which the order queue is nearly full, and the strict release order is the
  likely limit (`runs/throughput.rst`).
- The slice is over its locked size limit (`runs/first_synthesis.rst`).
- `make signoff` has not yet run in one call. In this pass its parts ran
  from a clean clone: every level's build, the slice's whole run, the
  top's whole run (three hours) and our own checks. The ordering engine's
  whole run was left out for time. The clock report and flat timing did
  not build the top's extraction first, which 3f623b3 mends.
- Three mutants of the top (5, 11, 111), two of the slice and three of the
  ordering engine survive, each with its reason in `runs/mutants.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks on the top, the four-state check, the flow of
`iocu_slice` through placement (synthesis, floorplan, scan swap, power
grid, global placement, scan stitch, placement), the equivalence proof of
its placed netlist against the RTL, `signoff run --early` on every level,
and the floorplan and scan-chain check. It took about 40 minutes on 15
shared cores.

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
| `make layout-report clock-report flat-timing` | our own checks of the routed levels: utilization, SLVT, hold buffers, channels; tap spread, insertion and skew; flat timing with every level's parasitics |
| `make images-final-LEVEL` | a picture of a routed level |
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
