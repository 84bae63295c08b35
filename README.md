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
targets, from a trial build (`runs/outlines_at_targets.rst`). Placement
pictures with the memories and pins: `runs/iocu_place.png`,
`runs/iocu_slice_place.png`, `runs/iocu_order_place.png`.

## Status

This is the fifth full pass. Every outline was redrawn to the utilization
targets on the frozen netlists (specification, section "Outlines at the
utilization targets"), the H-tree's arms moved to equal wire lengths, the
flow gained an ECO stage on each level's routed database, and the scan
chains that end in a partition lost their last lockup latch. The block is
not signed off.

`make signoff` ran on a clean clone of 701272b, the new outlines before the
useful skew was measured again, in 5 h 15 min (`runs/signoff_fifth_pass.rst`).
The slice and the ordering engine say SIGNOFF PASS. The top says SIGNOFF
FAIL: 26 checks pass, among them DRC, LVS, IR drop, electrical, clocks,
levels and the constraint audit; crossings fails on a stale entry for the
scan outputs, and slack and goals are open. Our own checks on that build:
scan-check, xcheck, layout-report and clock-report pass, and flat-timing
misses on the same paths as the top's slack. The fixes of both top misses
came after the run and pass `--only` runs on a trial build of the final
tree.

| level | run | verdict | misses (all else passes) |
|---|---|---|---|
| `iocu_slice` | whole with `--record`, `make signoff` on 701272b | SIGNOFF PASS | none |
| `iocu_order` | whole with `--record`, `make signoff` on 701272b | SIGNOFF PASS | none |
| `iocu` | whole with `--record`, `make signoff` on 701272b | SIGNOFF FAIL | crossings (stale static entry for the scan outputs); slack: setup -33.7 ps on 11 endpoints (mesh response decode into `u_steer`, dispatch to `u_slice0`, listed) and hold -0.6 ps at `scan_in[2]`; goals: throughput 52.65 GB/s (listed) |
| `iocu` | `--only slack,electrical` and `--only crossings` on a trial build of the final tree (a9a7ed2) | no verdict | none: slack (setup 0.0 ps, hold +4.3 ps), electrical and crossings pass; the rest not run |

HEAD's pending list is that of the final tree: the throughput goal, and our
own flat timing, which misses by 18.4 ps on one output port on the trial
build (`runs/outlines_at_targets.rst`).

| target (requirements) | measured | run |
|---|---|---|
| 850 MHz, setup and hold at the slow and fast corners with 5% OCV | slice: setup +62.9 ps, hold +6.1 ps; ordering engine: +22.9 ps, +7.1 ps (`make signoff` on 701272b); top: -33.7 ps on 11 endpoints and hold -0.6 ps at a scan input on 701272b; 0.0 ps and +4.3 ps on a trial build of the final tree (`--only slack`) | sign-off slack check |
| flat timing across the levels | final tree (a9a7ed2, trial): worst setup -18.4 ps on `mesh_req_data[184]` (functional, slow), hold +3.7 ps; partition-to-partition and partition-to-top setup +6.1 ps or better (`u_order` to `u_slice0`), hold +53.8 ps or better at the fast corner; shift mode passes. f06e815 (trial) passed everywhere | `make flat-timing` |
| H-tree tap spread at most 20 ps | 8.8 ps slow, 5.2 ps fast (f06e815, trial) | `make clock-report` |
| insertion at most 600 ps, flat skew at most 100 ps | 562.7 ps and 89.5 ps slow, 350.2 ps and 53.6 ps fast, over 93,891 registers of all levels (f06e815, trial) | `make clock-report` |
| one 64-byte request per cycle, at least 54.0 GB/s | 52.65 GB/s (workload); 53.2 GB/s at 44 entries and up to 54.22 on one seed with three credits per slice buffer, in trials (`runs/queue_depth.rst`) | sign-off bench check |
| non-dependent write's invalidate within 9 cycles | worst 8 cycles | test=bound |
| coverage 90% of lines and branches | top passes (701272b), slice 99.77% / 99.72%, ordering engine 100% / 100% | sign-off coverage check |
| mutants 85% (control 70%) | on 701272b: slice 93.3% (control 100%), ordering engine 90% (85%), top passes (survivor 5); with the new cases, ordering engine 29 of 30 (control 20 of 20) and top 29 of 30 (20 of 20) | sign-off mutants check, `runs/mutants.rst` |
| utilization 52% slice, 55% ordering engine | 51.9% and 54.2% routed | `make layout-report` (cf1378c) |
| die area goals (38,000 to 39,600; 10,600 to 11,050; 231,000 to 240,000 um2) | 38,692; 10,846; 236,644 | sign-off goals check (701272b) |
| channels at most 12 um | 11.94 um (centre), 6.05 and 6.07 um (spine) | `make layout-report` |
| SLVT at most 28% per level | slice 2.0%, ordering engine 5.4%, top 5.0% | `make layout-report` |
| hold buffers under 10% of cell area | slice 3.80%, ordering engine 4.43%, top 6.68% | `make layout-report` |
| static IR drop (1% a partition, 2% the block) | slice 0.31%, ordering engine 0.40%; block 1.91% VDD, 1.14% VSS, the partitions counted at their own runs' power | sign-off ir check (701272b) |
| scan chains through every level | 8 chains at the top, shift and compare pass | `make scan-check` |
| no control output unknown after reset | 24 outputs known in every cycle | `make xcheck` |
| size ceilings (132,000; 54,000; 70,000 logic cells) | slice 65,935, ordering engine 26,751; the top passes | sign-off size check (701272b) |

Open, with their reasons in `signoff/pending`, `doc/design_review.rst` and
`runs/`:

- Throughput is 52.65 GB/s against 54.0, after attempts that each missed
  (`runs/queue_depth.rst`). The mesh request port is busy in 97% of the
  cycles, and its idle cycles follow runs of strict requests to one slice
  through the slice's two-entry buffer in the top. Three credits per slice
  came close in a trial and need the pipeline model run again.
- No whole run has judged the final tree. Its fixes of the top's misses on
  701272b (setup, the stale crossing entry) pass `--only` runs on a trial
  build (`runs/signoff_fifth_pass.rst`).
- Flat timing misses by 18.4 ps on `mesh_req_data[184]` on that trial: the
  routed repair left about 120 ps of BUFx2 chains on the path while it met
  the top's own port budget, which counts from the mean of the top's
  registers rather than of every level's.
- Top mutant 5 is caught by a new case on a hand-mutated copy, not yet by the
  sign-off mutants check. Slice 7 and 19 and ordering engine 2 survive, each
  with its reason in `runs/mutants.rst`.
- The throughput trial's three-credit buffers, the partitions' budgets
  against the placed crossings (doc/integration.rst) and the release (1.0)
  are for the next pass.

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
