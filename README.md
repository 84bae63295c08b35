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

The routed top of 321b322 (trial 2 in `runs/signoff_fourth_pass.rst`).

## Status

This is the fourth full pass, on the frozen RTL with the changes listed
after freeze (specification, section "Changes after freeze"). The block is
not signed off.

`make signoff` ran in one call for the first time, on a clean clone of
01e7341 (the layout of the third pass) into an empty build folder: every
level from RTL to GDS, the sign-off command whole on each level, then our
own checks, in 4 h 30 min (`runs/signoff_fourth_pass.rst`). The ordering engine says SIGNOFF PASS,
the slice SIGNOFF OPEN on its size alone, and the top SIGNOFF OPEN, its
misses all on that commit's pending list; our own flat timing misses by
25.5 ps, and the other own checks pass.

Four later commits answer the top's misses of that layout: the
partitions' timing views with `scan_mode` free (ac678d0), useful skew on
the port paths (47975a1, 321b322), and power straps on either side of each
partition's centre line (47b2532). They were judged by `--only` runs of
the sign-off command on trial builds, which rebuilt the views and the top
from the committed scripts, and no whole run has judged their layout yet
(`runs/signoff_fourth_pass.rst`). The pending list is that of 321b322:
the rows for IR drop, slack and the
unconstrained lockup latches are gone, since those checks pass there.

| level | run | verdict | misses (all else passes) |
|---|---|---|---|
| `iocu_order` | whole with `--record`, `make signoff` on 01e7341 | SIGNOFF PASS | none |
| `iocu_slice` | whole with `--record`, `make signoff` on 01e7341 | SIGNOFF OPEN | size 65,935 cells (limit 60,000) |
| `iocu` | whole with `--record`, `make signoff` on 01e7341 | SIGNOFF OPEN | IR drop 2.053% on VDD and 2.095% on VSS (limit 2%); 20 lockup latch inputs unconstrained; setup -17.2 ps on 6 port paths; levels (the slice's size); throughput goal |
| `iocu` | `--only` runs on two trial builds (`runs/signoff_fourth_pass.rst`): trial 1 of 47b2532, trial 2 of 321b322 | no verdict | trial 2: slack, electrical and ir pass; trial 1: grid, LVS, crossings, constrained and clocks pass; DRC, power, equivalence and the rest not run on either |

| target (requirements) | measured | run |
|---|---|---|
| 850 MHz, setup and hold at the slow and fast corners with 5% OCV | slice: setup +68.9 ps, hold +9.7 ps; ordering engine: setup +35.8 ps, hold +7.4 ps (`make signoff` on 01e7341); top: setup 0.0 ps, hold +2.8 ps on 321b322 (trial 2), against -17.2 ps and +2.9 ps on 01e7341 | sign-off slack check |
| flat timing across the levels | 321b322 (trial 2): worst setup -35.3 ps (`rc_cpl_data[463]`, functional, slow) and -25.2 ps (`scan_out[2]`, shift, slow), both port paths that sign-off meets; every partition-to-partition and partition-to-top path meets setup (+87.3 ps or better) and hold (+39.4 ps or better); hold everywhere +3.1 ps or better | `make flat-timing`, trial 2 |
| H-tree tap spread at most 20 ps | 14.2 ps slow, 14.4 ps fast | `make clock-report`, trial 2 |
| insertion at most 600 ps, flat skew at most 100 ps | 561.5 ps and 74.9 ps slow, 343.8 ps and 37.9 ps fast, over 93,891 registers of all levels | `make clock-report`, trial 2 |
| one 64-byte request per cycle, at least 54.0 GB/s | 52.65 GB/s (workload) | sign-off bench check |
| non-dependent write's invalidate within 9 cycles | worst 8 cycles | test=bound |
| coverage 90% of lines and branches | top 99.68% / 99.59%, slice 99.77% / 99.72%, ordering engine 100% / 100% | sign-off coverage check, `make signoff` on 01e7341 |
| mutants 85% (control 70%) | top 28 of 30 and 19 of 20; slice 28 of 30 (control 20 of 20); ordering engine 27 of 30 | `runs/mutants.rst` |
| utilization 52% slice, 55% ordering engine | 55.4% and 61.9% routed; the targets give cores of 37,460 and 10,262 um2 (specification, section "RTL freeze") | `make layout-report` |
| channels at most 12 um | 11.99 um (centre), 5.09 and 5.16 um (spine) | `make layout-report` |
| SLVT at most 28% per level | slice 7.9%, ordering engine 2.8%, top 7.4% | `make layout-report` |
| hold buffers under 10% of cell area | slice 4.48%, ordering engine 2.84%, top 6.44% | `make layout-report` |
| static IR drop (1% a partition, 2% the block) | ordering engine 0.41%, slice 0.24%; block 1.54% VDD and 1.38% VSS on 321b322 (trial 2, with the partitions counted at their own runs' power), against 2.053% and 2.095% on 01e7341 | sign-off ir check |
| scan chains through every level | 8 chains at the top, shift and compare pass | `make scan-check` |
| no control output unknown after reset | 24 outputs known in every cycle | `make xcheck` |
| slice about 20,000 cells | 65,935 (limit 60,000) | sign-off size check |
| ordering engine about 19,000 cells | 26,779 | sign-off size check |

Open, with their reasons in `signoff/pending`, `doc/design_review.rst` and
`runs/`:

- No whole run has judged the top's layout at 321b322. Its DRC, power,
  equivalence and the other checks that the trials left out, and the
  record row, wait for the next `make signoff`.
- Flat timing misses on two port paths that sign-off meets, one of them
  behind a scan lockup latch that opens on the falling edge
  (`runs/signoff_fourth_pass.rst`).
- Throughput is 52.65 GB/s against 54.0. The lost cycles are those in
  which the order queue is nearly full, and the strict release order is the
  likely limit (`runs/throughput.rst`).
- The slice is over its locked size limit (`runs/first_synthesis.rst`).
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
