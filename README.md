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

This is the first full pass. Every level is routed to GDS. Both partitions
have had whole runs of the sign-off command in both modes (`func` and
`shift`); the top's whole run had finished most of its checks, but not its
DRC windows and constraint audit, when it was stopped with the session. The
RTL is frozen (specification, section "RTL freeze"), and coverage is over
its bars at every level. Nothing is signed off: no level gives SIGNOFF PASS yet, and
each miss stands in `signoff/pending` with its figure.

The layouts come from commit a340174 (partitions) and 46e82fc (top); the RTL
changed after a340174 only in simulation checks between `translate_off` and
`translate_on`. The sign-off runs are these, their logs under
`build/signoff/LEVEL/`:

| level | run | verdict | real misses (all else passes) |
|---|---|---|---|
| `iocu_order` | whole, layout of commit 4927484 (before the memory clock buffers) | FAIL | mutants 76.7% (bar 85%), gate-level runs failed in cycle 0, clock slew 84.1 ps at 7 pins (limit 60), no `--record` row |
| `iocu_order` | `--only gatesim,clocks` on a340174 | | clocks pass; gate-level runs as above |
| `iocu_order` | `--only mutants`, `--only gatesim` after the new tests and model fixes (85e51ba) | | mutants 90% (27 of 30); gate-level 48 of 48 runs on each netlist |
| `iocu_slice` | whole, a340174 | FAIL | size 65,935 cells (limit 60,000), 4 clock-gate test-enable pins at 257 ps of slew (limit 250), mutants 73.3%, gate-level runs failed in cycle 0 (testbench, fixed since, not rerun), the command's audit of the constraints outlasted its 60 minutes (clocks, sdc, constrained, exceptions), no `--record` row |
| `iocu` | whole, ce1a242 (layout of 46e82fc), `--record` | stopped with the session before DRC and the constraint audit ended; misses until then: | setup -181.2 ps at the slow corner (406 endpoints, on the link stations' paths), the `scan_en` tree's slew (1,319 pins, worst 946 ps) and 104 unbuffered input ports, 20 unlisted crossings from the partitions' scan outputs into lockup latches, equivalence differs at the partitions' `scan_in` pins; bench, coverage, mutants, gate-level runs, size, design and LVS pass |

| target (requirements) | measured | run |
|---|---|---|
| 850 MHz, setup and hold at the slow and fast corners with 5% OCV | slice: setup +64.2 ps, hold +5.6 ps; ordering engine: setup +18.1 ps, hold +8.3 ps; top: setup -181.2 ps, hold met (sign-off, whole runs; the top on the partitions' views); top in the flow, extracted: setup -82.7 ps, hold +2.7 ps | `runs/partition_route.rst`, `runs/top_route.rst` |
| flat timing across the levels | func, slow: worst setup -102.2 ps (top's link input to a station's clock gate); every partition-to-partition and partition-to-top path meets setup (worst +31.5 ps) and hold (worst +35.2 ps fast); hold everywhere +5.0 ps or better | `make flat-timing` |
| H-tree tap spread at most 20 ps | 12.7 ps slow, 13.0 ps fast | `make clock-report` |
| insertion at most 600 ps, flat skew at most 100 ps | 532.2 ps and 71.4 ps slow, 350.3 ps and 61.7 ps fast, over 93,893 registers of all levels | `make clock-report` |
| one 64-byte request per cycle, at least 54.0 GB/s | 49.5 GB/s (workload) | sign-off bench check |
| non-dependent write's invalidate within 9 cycles | worst 8 cycles | test=bound |
| coverage 90% of lines and branches | top 99.68% / 99.58%, slice 99.77% / 99.72%, ordering engine 100% / 100% | `runs/coverage.rst` |
| mutants 85% (control 70%) | top 28 of 30, ordering engine 27 of 30 | `runs/mutants.rst` |
| utilization 52% slice, 55% ordering engine | 55.0% and 62.5% routed; the targets give cores of 37,460 and 10,262 um2 (specification, section "RTL freeze") | `make layout-report` |
| channels at most 12 um | 11.99 um (centre), 5.09 and 5.16 um (spine) | `make layout-report-iocu` |
| SLVT at most 28% per level | slice 2.5%, ordering engine 4.9%, top 8.7% | `make layout-report` |
| hold buffers under 10% of cell area | slice 3.29%, ordering engine 3.05%, top 6.96% | `make layout-report` |
| static IR drop (1% a partition) | ordering engine 0.41%, slice 0.30% | sign-off ir check |
| scan chains through every level | 8 chains at the top, shift and compare pass | `make scan-check` |
| no control output unknown after reset | 24 outputs known in every cycle | `make xcheck` |
| slice about 20,000 cells | 65,935 (limit 60,000) | sign-off size check |
| ordering engine about 19,000 cells | 26,751 | sign-off size check |

Open, with their reasons in `signoff/pending`, `doc/design_review.rst` and
`runs/`:

- Top setup misses: by 181.2 ps in the sign-off run on the partitions'
  views, by 82.7 ps in the flow's extraction and by 102.2 ps flat. The worst
  paths are the links across the die, whose spans between repeaters also
  break the slew limit, the clock gates' enables, which the tree builder
  places about 180 ps ahead of their registers, and the long `mesh_` and
  `rc_` port paths (`runs/top_route.rst`).
- At the top, the `scan_en` tree breaks the slew limit, 104 input ports have
  no buffer, the partitions' scan outputs into the lockup latches need a
  `[[crossing]]` entry, and equivalence differs at the partitions' `scan_in`
  pins, which the chains drive only after layout.
- Throughput is 49.5 GB/s against 54.0; the limit is the response and
  completion path (`runs/throughput.rst`).
- The slice is over its locked size limit (`runs/first_synthesis.rst`).
- The whole runs of the partitions were made without `--record`, so
  `runs/signoff.csv` lacks their rows.
- Three mutants of the ordering engine and two of the top survive, each
  with its reason in `runs/mutants.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks on the top, the four-state check, the flow of
`iocu_slice` through placement (synthesis, floorplan, scan swap, power
grid, global placement, scan stitch, placement), the equivalence proof of
its placed netlist against the RTL, `signoff run --early` on every level,
and the floorplan and scan-chain check. It took about 30 minutes on 15
cores before coverage and the four-state check joined it.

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
