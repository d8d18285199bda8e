# Shinyanga-TLR tile binner

`tiler` is the tile-binning unit of a phone GPU. It takes clip-space vertices
and triangles from the front end, bins every visible triangle into 32x32-pixel
tiles on a grid of up to 64x64, and writes per-tile lists of primitive
pointers, the packed vertex data they address, a tail array and a completion
record to the L2 over one AXI4 write port. It is built flat in ASAP7 for
1.0667 GHz (0.9375 ns), with 18 SRAM macros, scan and memory BIST.

![Layout of the GDS of run 2](runs/first_signoff.png)

The picture is the GDS of run 2 in `runs/first_signoff.rst` (RTL e2d2395,
flow 4f3cbb4), every layer in the kit's colours (`make layout-picture`);
the SRAM macros are the pale blocks along the north edge, on the west side
and in the south-east corner.

The specification is [doc/specification.rst](doc/specification.rst), with
every port, packet and memory format in [doc/interface.rst](doc/interface.rst),
the units in [doc/units.rst](doc/units.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Not signed off. The RTL is complete at full size and frozen at commit
be0219c (`doc/specification.rst`, RTL freeze), with two later changes
(55f4756 and e2d2395) whose reasons are clock-tree reports. It passes every
bench run, meets every throughput goal and passes the mutation and coverage
bars.

`make signoff` has built the block from a clean checkout to a routed GDS
and run the complete `signoff run signoff/tiler.toml` and the own checks
(run 2 of `runs/first_signoff.rst`, at 4f3cbb4). The detailed route ends
with no violation and no antenna net, and DRC, LVS, equivalence, gate-level
simulation, parasitics, crossings, structure, power, routing and the
constraint checks pass. The verdict is SIGNOFF FAIL, with these open:

- setup at SS in func and bist, -72.4 ps on the triangle slot lookup into
  the primitive block writer (27 endpoints, -0.916 ns in all);
- hold in func and bist, -16.9 ps at SS from a scan input into an SI pin;
- hold in shift, -605.7 ps into the test registers behind the clock mux,
  and their clock 514 ps after the mean; 0796926 moves the mux's `clk`
  input up the tree, not yet confirmed by a full run;
- two memory output registers of the tail table 59 ps before the clock's
  mean (46.9 ps allowed), and clock pin slews up to 103 ps at TT (60 ps
  allowed);
- slew at SS on 54 pins, the worst on the `test_mode` nets, which the flow
  never repaired under its case analysis (10a2884 repairs them, not yet
  confirmed by a full run);
- the feed-point list, which held a row above the core (fixed in the
  configuration since), and the first record of sign-off's figures;
- the cell count, 159,250 against 150,000.

Each is listed in `signoff/pending` with its figure. The scripted ECO stage
(`make eco`) is not yet part of `make signoff`: its routes have not yet
completed on a routed database (`runs/first_signoff.rst`).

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
| Cells | 150,000 allowed (planned 100,000), buffers and ties aside | 159,250, open (172,243 with buffers at synthesis) | sign-off, run 2 |
| Setup at SS, placed (ideal clocks, scan flops, 5% derates) | within about -47 ps | 0.0 ps after the resize stage, hold -15.6 ps before the tree | run 2 |
| Setup at SS, routed | 0 | -72.4 ps, TNS -0.916 ns, open | sign-off, run 2 |
| Hold, routed | 0 | func -16.9 ps (SS), shift -605.7 ps (SS), open | sign-off, run 2 |
| Port registers about the mean arrival | within 5% of the period (46.9 ps) | 58.9 ps at SS, open | sign-off, run 2 |
| Clock pin slew at TT | at most 60 ps | 103.1 ps, open | sign-off, run 2 |
| Scan | 16 chains within 10 flops | 16 chains of 1,777, one lockup latch; shift simulation passes | run 2, `make scan-sim` |
| Global-route overflow | 0 | 0 | run 2 |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass | run 2 |
| Macro path setup slack | at least 30 ps | +420.1 ps in, +387.0 ps out (extracted) | run 2, `make check-routed` |
| SLVT share | at most 35% | 0% (logic in LVT) | run 2, `make check-routed` |
| Utilization | 56% | 54.8% routed | run 2, `make check-routed` |
| Power on the workload, TT | no limit | 116.9 mW | sign-off, run 2 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, open | run 2 |

Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit 6881cee, and passed again in
the sign-off of run 2. Run 2 is `make signoff THREADS=14` at 4f3cbb4, whose
RTL is that of e2d2395 (`runs/first_signoff.rst`). Macro figures rest on
the typical-only macro views and are estimates. Open items are listed in
`signoff/pending`, the surviving mutant in `tb/README.rst`.

Also open: clock gates for the vertex stage and setup; the `LANES`
parameter (the units are written for four lanes); a vertex presented behind
a pending vertex-state write when a clip begins (`doc/interface.rst`, Vertex
port). `.ci/run` with an empty home passed on a clean clone of 4f3cbb4 in
14 minutes 35 seconds, while run 2's placement shared the machine.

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
| `make cts`, `make groute`, `make droute`, `make eco`, `make finish`, `make gds` | Clock tree, global and detailed route, timing ECO on the routed database (not yet completed, and not in `make signoff`), final checks, GDS |
| `make signoff` | Clean build to GDS, `signoff run signoff/tiler.toml`, then the own checks |
| `make unit-timing UNIT=name` | One unit's timing before placement |
| `make check-floorplan`, `make check-grid`, `make early` | Floorplan and scan targets on the placed database; power grid connectivity; `signoff run --early` |
| `make picture`, `make layout-picture` | Placement map of the placed database; picture of the GDS |
| `make xreset`, `make scan-sim`, `make check-routed` | Checks that signoff does not make: control outputs after reset, scan shift through every chain, and the routed block's utilisation, SLVT share, macro setup slack and floorplan rules (`flow/README.rst`) |
| `make cases`, `make cases-check` | Regenerate the test cases from the reference model; check the committed ones |
| `make model` | Murphi models of the write-combining protocol |

`build/` holds every generated file and is not committed.
