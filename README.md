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

This is the second full pass. Every level is routed to GDS again, on the
frozen RTL (specification, section "RTL freeze"). The ordering engine is
signed off: its whole run of the sign-off command in both modes says
SIGNOFF PASS. The slice passes every check but its size in `--only` runs,
and has had no whole run on its new layout. The top's whole run was
stopped, so that the session could land, before its DRC windows and constraint audit
ended; until then it missed only setup and slew, on the link spans above
all. Each miss stands in `signoff/pending` with its figure.

The layouts come from commit 7f4b414 (partitions) and 49e6246 (top). The
runs of this pass are recorded in `runs/signoff_second_pass.rst`, their
logs under `build/signoff/`:

| level | run | verdict | misses (all else passes) |
|---|---|---|---|
| `iocu_order` | whole, e3aaf66 | SIGNOFF PASS | none; the row in `runs/signoff.csv` comes from the whole run with `--record` on 7f4b414 |
| `iocu_slice` | `--only` runs of every check on the layout of 7f4b414, the mutants on b6d193b | no whole run on this layout | size 65,935 cells (limit 60,000), no `--record` row |
| `iocu` | whole, 10002df (layout of 49e6246), `--record` | stopped before its DRC windows, constraint audit, routing, macros and IR checks ended (no verdict, no `runs/signoff.csv` row) | setup -91.0 ps at the slow corner (77 endpoints: link spans, `rc_cpl_ready` and `mesh_rsp_header` paths), 1,041 pins over the slew limit (994 at the link spans' ends) and `rc_req_valid` without a pin buffer; size, structure, design, equivalence, rtl, bench, coverage, crossings, gate-level runs, LVS, placement, power, grid, parasitics, corners and mutants pass |

| target (requirements) | measured | run |
|---|---|---|
| 850 MHz, setup and hold at the slow and fast corners with 5% OCV | slice: setup +68.9 ps, hold +9.7 ps; ordering engine: setup +35.8 ps, hold +7.4 ps; top: setup -91.0 ps, hold +4.1 ps (sign-off, on the partitions' views); top in the flow, extracted: setup -54.6 ps, hold +3.1 ps | sign-off runs above, `runs/signoff_second_pass.rst` |
| flat timing across the levels | func, slow: worst setup -59.9 ps (a link span into the e2w station); every partition-to-partition and partition-to-top path meets setup (worst +40.4 ps) and hold (worst +29.1 ps fast); hold everywhere +6.6 ps or better | `make flat-timing` |
| H-tree tap spread at most 20 ps | 12.1 ps slow, 12.4 ps fast | `make clock-report` |
| insertion at most 600 ps, flat skew at most 100 ps | 537.3 ps and 52.6 ps slow, 345.0 ps and 45.4 ps fast, over 93,893 registers of all levels | `make clock-report` |
| one 64-byte request per cycle, at least 54.0 GB/s | 49.3 GB/s (workload) | sign-off bench check |
| non-dependent write's invalidate within 9 cycles | worst 8 cycles | test=bound |
| coverage 90% of lines and branches | top 99.68% / 99.58%, slice 99.77% / 99.72%, ordering engine 100% / 100% | `runs/coverage.rst` |
| mutants 85% (control 70%) | top 28 of 30, slice 28 of 30 (control 20 of 20), ordering engine 27 of 30 | `runs/mutants.rst` |
| utilization 52% slice, 55% ordering engine | 55.4% and 61.9% routed; the targets give cores of 37,460 and 10,262 um2 (specification, section "RTL freeze") | `make layout-report` |
| channels at most 12 um | 11.99 um (centre), 5.09 and 5.16 um (spine) | `make layout-report-iocu` |
| SLVT at most 28% per level | slice 7.9%, ordering engine 2.8%, top 10.9% | `make layout-report` |
| hold buffers under 10% of cell area | slice 4.48%, ordering engine 2.84%, top 6.87% | `make layout-report` |
| static IR drop (1% a partition) | ordering engine 0.41%, slice 0.24% | sign-off ir check |
| scan chains through every level | 8 chains at the top, shift and compare pass | `make scan-check` |
| no control output unknown after reset | 24 outputs known in every cycle | `make xcheck` |
| slice about 20,000 cells | 65,935 (limit 60,000) | sign-off size check |
| ordering engine about 19,000 cells | 26,779 | sign-off size check |

Open, with their reasons in `signoff/pending`, `doc/design_review.rst` and
`runs/`:

- The top's link spans miss setup and break the slew limit. Each runs about
  315 um on M6 between its repeaters at the die edge and in the centre
  channel, with no top cell allowed over the slices between them, and
  sign-off's extraction puts a span's coupling at its far end. Wider or
  wider-spaced wires did not route (`runs/signoff_second_pass.rst`); a
  fix changes the plan. The `mesh_rsp_header` decode misses by about 50 ps.
- Throughput is 49.3 GB/s against 54.0; the limit is the response and
  completion path (`runs/throughput.rst`).
- The slice is over its locked size limit (`runs/first_synthesis.rst`), and
  has no whole run with `--record` on its current layout.
- The top's whole run did not finish (DRC windows, constraint audit,
  routing, macros, IR), and `make signoff` has not been run end to end from
  a clean checkout: at the pace of its DRC windows (about 3 a minute, 429
  in all), the top's run alone needs about four hours. The top's constraint
  audit now has three times the time-outs.
- `rc_cpl_ready` into the response merge misses by 23.7 ps, and
  `rc_req_valid` lacks a pin buffer.
- Two mutants of the slice, three of the ordering engine and two of the top
  survive, each with its reason in `runs/mutants.rst`.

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
