# Kongur-IOCU

Kongur-IOCU is the DMA I/O coherence unit between one PCIe x16 root complex and
the mesh of a 64-core server processor. It takes one 64-byte request per cycle
at 850 MHz, keeps PCIe order in two ordering queues, keeps the cores' caches
coherent with a snoop filter of four slices, and sends memory requests and
invalidates north to its mesh stop. It is built in ASAP7 as a top level with
an H-tree clock, four hardened coherence slices (`iocu_slice`, placed as
`u_slice0` to `u_slice3`) and one hardened ordering engine (`iocu_order`,
placed as `u_order`), with 26 SRAMs.

![Placed top level](runs/iocu_place.png)

## Status

This is the trial netlist: every unit exists at full size in RTL, the
protocol is model-checked, every level is synthesized and placed, and the
testbench's twelve runs pass and catch 26 of 30 mutants (16 of 20 in control
logic, `runs/mutants.rst`). Nothing is routed yet, so nothing is signed
off.
The figures come from commit 5b7fb0b and the runs that followed it, each
named in the table.

| target (requirements) | measured | run |
|---|---|---|
| 850 MHz at the slow corner (trial target after placement: worst setup slack of -59 ps or better, ideal clocks) | slice +80.4 ps, ordering engine +59.2 ps, top -58.05 ps | `*-release-buffers` in `runs/runs.csv` |
| one 64-byte request per cycle, at least 54.0 GB/s | 49.5 GB/s (workload, seeds 1 to 3) | `runs/throughput.rst` |
| non-dependent write's invalidate within 9 cycles | worst 8 cycles: 53 qualifying writes in the bound run and 154 to 175 in the workload run, seeds 1 to 3 | testbench on commit 3cb1d40 |
| 26 SRAMs | 26 (six in each slice, two in the ordering engine) | |
| slice about 20,000 cells | 64,809 cells (synthesis) | `runs/first_synthesis.rst` |
| ordering engine about 19,000 cells, queue depth 24 to 48 | 23,314 cells at depth 36 | `runs/first_synthesis.rst` |
| top about 14,000 cells of its own | 35,201 cells (synthesis estimate) | `runs/throughput.rst` |
| utilization 52% slice, 55% ordering engine | 52%, 54% | `runs/outline_by_design.rst` |
| 2:1 outline, channels at most 12 um | die 646.9 x 323.5 um, centre channel 11.99 um | floorplan check, `top-release-buffers` |
| layers: partitions M1-M5, top M1-M7, power M8-M9 | as required | floorplan check |
| SLVT at most 28% per level | slice 6.5%, ordering engine 9.1%, top 1.5% | placement and synthesis reports |
| static IR drop within 3% (2% top, 1% partition) | top 1.07% VDD, 0.98% VSS, an estimate with assumed partition powers; partitions not measured on their real placement | `top-release-buffers` |
| top global route without overflow | 9,549 tracks over | `runs/top_congestion.rst` |
| H-tree tap spread 20 ps, insertion 600 ps, skew 100 ps | not built yet | |
| hold at the fast corner, hold buffers under 10% | not run yet | |
| flat extracted timing across the levels | not run yet | |

Open, with their reasons in `signoff/pending` and `doc/design_review.rst`:

- Throughput is 49.5 GB/s against 54.0. The release path was widened
  (`runs/throughput.rst`); the limit is now the response and completion path.
- A deadlock was seen in the fill_stall run with seed 2 before the request
  buffers went in: a parked write holds its slice while the row it waits for
  needs an older strict write of the same slice that cannot be dispatched.
  The run passes on the current RTL (seeds 1 to 5), but the sequence is
  still possible; the protocol models, which keep one line per slice, do
  not reach it.
- The slice is more than three times its estimated size, and above the
  locked size limit (`runs/first_synthesis.rst`); the top's global route
  overflows.
- No clock tree, routing, GDS or whole sign-off run exists yet, so every
  layout, timing and deck check of `signoff run` is still open.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `mutants` checks
on the top, the flow of `iocu_slice` through placement (synthesis,
floorplan, scan swap, power grid, global placement, scan stitch,
placement), the equivalence proof of its placed netlist against the RTL,
`signoff run --early` on every level, and the floorplan and scan-chain
check. It takes about 35 minutes on 15 cores.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two protocol models (needs Debian's `rumur`; outside CI) |
| `make place-LEVEL` | the flow of `iocu_slice`, `iocu_order` or `iocu` up to placement |
| `make equiv-LEVEL` | the placed netlist of a level against its RTL |
| `make check-floorplan-LEVEL` | the placed level against its floorplan targets |
| `make scan-check` | a shift through every scan chain of every level |
| `make xcheck` | a four-state simulation of the top from an unknown start; no control output may be unknown after reset (`runs/xcheck.rst`) |
| `make views-iocu_slice views-iocu_order` | partition abstracts and one Liberty view per corner |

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
