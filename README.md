# Shinyanga-TLR tile binner

`tiler` is the tile-binning unit of a phone GPU. It takes clip-space vertices
and triangles from the front end, bins every visible triangle into 32x32-pixel
tiles on a grid of up to 64x64, and writes per-tile lists of primitive
pointers, the packed vertex data they address, a tail array and a completion
record to the L2 over one AXI4 write port. It is built flat in ASAP7 for
1.0667 GHz (0.9375 ns), with 18 SRAM macros, scan and memory BIST.

![Placement map after the clock tree of 55f4756](runs/clock_gate_enables.png)

The picture is the placement after the clock tree of commit 55f4756
(`runs/clock_gate_enables.rst`, made by `make picture`; units in colour,
macros dark grey, cells whose names Yosys did not keep in light grey).

The specification is [doc/specification.rst](doc/specification.rst), with
every port, packet and memory format in [doc/interface.rst](doc/interface.rst),
the units in [doc/units.rst](doc/units.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Not signed off. The RTL is complete at full size and frozen at commit
be0219c (`doc/specification.rst`, RTL freeze), with two later changes
(55f4756 and e2d2395) whose reasons are clock-tree reports. It passes every bench run,
meets every throughput goal and passes the mutation and coverage bars. Every
clock-gate enable now comes from registers, so no path ends at a gate after
the clock tree (`runs/clock_gate_enables.rst`). Two port paths behind the
west-edge inputs (`clip_ready` to `prim_ready`, and `vertex_hold`) missed
setup after the tree of 55f4756. Commit e2d2395 brings each port within
three gates of those registers, which is not yet confirmed after a clock
tree. The global-route estimate loses about 100 ps more on long wires,
which the flow does not yet repair.

The first routed run of the block (the RTL of 393c64a, a clean build by
`make signoff` at 862dd36) stopped at the detailed route on missing RVT
fillers. With the fix (b27d1da), the same build went on from its saved
global route at 08f7322, whose earlier stages are unchanged. The detailed
router then held 166 to 250 RECTONLY violations on M5 from its sixth pass
on, with passes of up to 5 minutes, and was stopped at pass 23
(`runs/first_route.rst`). The clock trunk's double-width rule most likely
causes them, and 7c8a2cc keeps the default width. No routed database, GDS
or complete sign-off run exists yet, and the block is larger than the size
check allows.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Vertex interval | at most 2.0 clocks | 2.000 | bench `workload` |
| Small-triangle interval | at most 1.0 clock | 1.000 | bench `workload` |
| Large triangles, open tiles | at least 4.0 tiles per clock | 5.21 (accept to accept) | bench `workload` |
| Large triangles, 32 tiles filling in step | at least 4.0 tiles per clock | 4.00 (walker's limit) | bench `workload`, phases 7 and 8 |
| Large triangles, fresh tiles | no limit | 1.03 tiles per clock | bench `workload` |
| BIST, all 18 macros | under 25,000 cycles | 20,597 | bench `bist` |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 100% | `make mutants` |
| Line and branch coverage | 90% each | 99.49%, 99.25% | `make bench` |
| Cells | 150,000 allowed (planned 100,000), buffers and ties aside | 159,311, open (172,422 with buffers) | RTL freeze, be0219c |
| Setup at SS, placed | WNS within about -47 ps | -52.1 ps after the resize stage | 55f4756 |
| Setup at SS, clock tree | 0 | -127.0 ps, TNS -0.17 ns, open | runs/clock_gate_enables.rst, dff0e20 |
| Hold at FF, clock tree | 0 | +5.7 ps | runs/clock_gate_enables.rst, dff0e20 |
| Port registers about the mean arrival | within 5% of the period (46.9 ps) | 27.4 ps at SS, 22.6 ps at FF | runs/clock_gate_enables.rst |
| Setup at SS, global route | 0 | -120.6 ps, TNS -2.9 ns, open | runs/clock_gate_enables.rst, dff0e20 |
| Hold at FF, global route | 0 | -4.6 ps, open | runs/clock_gate_enables.rst, dff0e20 |
| Scan | 16 chains within 10 flops | 16 chains of 1,777, one lockup latch | 55f4756 |
| Global-route overflow | 0 | 0 | runs/clock_gate_enables.rst |
| Macro path setup slack | at least 30 ps | +492 ps in, +474 ps out (placed estimate) | 55f4756 |
| SLVT share | at most 35% | 0% (logic in LVT) | all runs |
| Utilization | 56% | 51.6% placed | 55f4756 |
| Detailed route, DRC, GDS, sign-off run | clean, SIGNOFF PASS | not reached, open | `signoff/pending` |

Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit 6881cee. On e2d2395 the same checks passed again, with 29 of 30
and 20 of 20 mutants caught. The rows marked
55f4756 come from `make cts THREADS=3` at that commit with the flow of
c416bee, and the rows marked dff0e20 from `make groute THREADS=6` at that
commit, whose RTL is that of 55f4756. Commit e2d2395 changes setup's port
paths after these runs. Macro figures
rest on the typical-only macro views and are estimates. Open items are
listed in `signoff/pending`, the surviving mutant in `tb/README.rst`.

Also open: the cell count; the two port paths and repair after global
routing; the scripted ECO stage (`make eco`), which is written and not yet
run on a routed database; a complete `make signoff` with the routed block's
own checks (`make check-routed`, `make check-scan`, `make scan-sim` on the
final netlist); clock gates for the vertex stage and setup; the `LANES`
parameter (the units are written for four lanes); a vertex presented behind
a pending vertex-state write when a clip begins (`doc/interface.rst`, Vertex
port); and the CI time. `.ci/run` with an empty home passed on a clean clone of
19c93cc in 29 minutes 20 seconds against an aim of 20, while a 12-thread
route shared the machine for its first 12 minutes, so global placement took
768 s against 511 s alone.

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Python 3, KLayout's Python module (`$PYTHON_EXE`) for the placement map, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The Debian
package `rumur` runs the protocol models, outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with coverage and then the mutants, beside the flow through placement with the floorplan check and `signoff run --early`, and the power-grid check |
| `make bench` | `signoff run signoff/tiler.toml --only lock,design,bench,coverage` |
| `make mutants` | `signoff run signoff/tiler.toml --only mutants` |
| `make place` | Synthesis, floorplan, power grid, scan flop swap, global and detailed placement |
| `make resize` | Timing repair after placement |
| `make cts`, `make groute`, `make droute`, `make eco`, `make finish`, `make gds` | Clock tree, global and detailed route, timing ECO on the routed database, final checks, GDS (the last four not yet completed on this design) |
| `make signoff` | Clean build to GDS, `signoff run signoff/tiler.toml`, then the own checks (not yet run) |
| `make unit-timing UNIT=name` | One unit's timing before placement |
| `make check-floorplan`, `make check-grid`, `make early` | Floorplan and scan targets on the placed database; power grid connectivity; `signoff run --early` |
| `make picture` | Placement map of the placed database |
| `make xreset`, `make scan-sim`, `make check-routed` | Checks that signoff does not make: control outputs after reset, scan shift through every chain, and the routed block's utilisation, SLVT share, macro setup slack and floorplan rules (`flow/README.rst`) |
| `make cases`, `make cases-check` | Regenerate the test cases from the reference model; check the committed ones |
| `make model` | Murphi models of the write-combining protocol |

`build/` holds every generated file and is not committed.
