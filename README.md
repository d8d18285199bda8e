# Shinyanga-TLR tile binner

`tiler` is the tile-binning unit of a phone GPU. It takes clip-space vertices
and triangles from the front end, bins every visible triangle into 32x32-pixel
tiles on a grid of up to 64x64, and writes per-tile lists of primitive
pointers, the packed vertex data they address, a tail array and a completion
record to the L2 over one AXI4 write port. It is built flat in ASAP7 for
1.0667 GHz (0.9375 ns), with 18 SRAM macros, scan and memory BIST.

![Layout of the GDS of run 16](runs/park_register.png)

The picture is the GDS of run 16 in `runs/park_register.rst` (RTL c38d838,
flow 7316423), every layer in the kit's colours (`make layout-picture`);
the SRAM macros are the pale blocks along the north edge, on the west side
and in the south-east corner.

The specification is [doc/specification.rst](doc/specification.rst), with
every port, packet and memory format in [doc/interface.rst](doc/interface.rst),
the units in [doc/units.rst](doc/units.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Signed off on run 16 (`runs/park_register.rst`). This is the park-register
RTL of c38d838 with the flow of 7316423, built on a new machine from an
empty build folder with `TILER_DROUTE_KEEP_DIRTY=1 make gds views
THREADS=14`, as `make signoff` runs it. That build went through
synthesis, layout, GDS and the hand-off views, and then to the complete
`signoff run signoff/tiler.toml --record` and the own checks. Sign-off gave
`SIGNOFF PASS tiler: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`. Record is not applicable because `--record`
rewrote `runs/signoff.csv` with this run's figures rather than comparing
them. Every other check passed in func, shift and bist at SS, TT and FF.
Among them were setup (+2.4 ps), hold, port skew, clock-pin slew (55.6 ps of
60), IR drop, DRC, LVS, equivalence and gate-level simulation. The own
checks passed on the same build: `make xreset`, `make scan-sim`, `make
check-routed` and `make check-scan`.

c38d838 changed the RTL after run 12 for the last open case of DR15
(`doc/design_review.rst`). A vertex that waits behind a vertex-state write
when a clip begins now goes into a one-entry park register and takes the
new state. Its synthesis has 822 more cells (143 more flops) than bac1b6f's.

Run 16 was not one uninterrupted `make signoff`. Its checkout moved from
db2e9a7 to a31a67b, 0c40f8a and 7316423 before the stages that those
commits change: the ECO and its route, and nothing earlier. Its first
finish stage stopped on one unrouted ECO net, which 7316423 mends. A clean
`make signoff` of the current commit has not been run. The commits after
run 12 (bac1b6f, the last run signed off before this one) changed the
following:

- 133c33a and 9ab3bf2: the ECO does no buffer removal, which stopped it
  with GRT-0703, and repairs to a 30 ps setup margin.
- a31a67b: the ECO gives a register on a clock branch net, more than 25 um
  from the branch's driver, a leaf buffer of its own. This closes run 14's
  clock-pin slew miss, 67.5 ps at TT.
- 0c40f8a: the ECO route routes every net from the stored global routes at
  its first try.
- 7316423: the ECO route gives guides to a net that has none.

The RTL is complete at full size and frozen at commit be0219c
(`doc/specification.rst`, RTL freeze), with later changes whose reasons are
clock-tree, resize and size-check reports and a failing test, listed there.
cf01d66 lets the units accept two and eight lanes, and its four-lane RTL is
proved equal to e62bba4's by `tests/lanes/equiv_rtl.sh e62bba4`. The last of
them is c38d838's park register.

The margins are thin: setup +2.4 ps at SS, hold +6.3 ps in func at FF and
+4.7 ps on the `bist_pass` outputs in shift at FF, and the clock pin slew at TT
is 55.6 ps of its 60 ps limit (run 16). The ECO route of every net moved
setup by -27.9 ps from the ECO's estimate in run 16. A trial with SLVT cells
from the resize stage on reached +23.0 ps of setup at the global route with
0.55% SLVT (run 8); it is not part of the flow.

Open, beside the sign-off:

- a clean `make signoff` of the current commit, in one uninterrupted run;
- the park register holds one vertex. A front-end rule (`doc/interface.rst`,
  Vertex port) keeps a second vertex of the front end's own off the port
  until the clips ahead of the pending writes have been answered; the block
  does not check that rule, and the testbench's front end never breaks it;
- clock gates for the vertex stage and setup;
- the DRC deck runs on a sample of 146 of the die's 726 windows in each draw.
  On the layout of runs 11 and 12 the default draw, `--seed 3` and `--seed 5`
  passed; the windows that no draw took are unchecked. Macro figures rest on the typical-only macro views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Vertex interval | at most 2.0 clocks | 2.000 | bench `workload` |
| Small-triangle interval | at most 1.0 clock | 1.000 | bench `workload` |
| Large triangles, open tiles | at least 4.0 tiles per clock | 5.21 (accept to accept) | bench `workload` |
| Large triangles, 32 tiles filling in step | at least 4.0 tiles per clock | 4.00 (walker's limit) | bench `workload`, phases 7 and 8 |
| Large triangles, fresh tiles | no limit | 1.03 tiles per clock | bench `workload` |
| BIST, all 18 macros | under 25,000 cycles | 20,597 | bench `bist` |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 95% | sign-off, run 16 |
| Line and branch coverage | 90% each | 99.50%, 99.37% | sign-off, run 16 |
| Cells | 150,000 allowed (planned 100,000), buffers and ties aside | 143,897 (157,579 with buffers) | sign-off, run 16 |
| Setup at SS, routed | 0 | +2.4 ps | sign-off, run 16 |
| Hold, routed | 0 | +6.3 ps (func and bist at FF), +6.7 ps (shift at FF), +8.4 ps at SS; +4.7 ps on the `bist_pass` outputs in shift at FF | sign-off, run 16 |
| Port registers about the mean arrival | within 5% of the period (46.9 ps) | 41.5 ps (func at SS) | sign-off, run 16 |
| Clock pin slew at TT | at most 60 ps | 55.6 ps | sign-off, run 16 |
| Signal slew at SS | at most 320 ps | 289.0 ps | sign-off, run 16 |
| Static IR drop | at most 3% per rail | VDD 1.88%, VSS 1.68% | sign-off, run 16 |
| Scan | 16 chains within 10 flops | 16 chains of 1,791 to 1,792, one lockup latch; shift simulation passes | run 16, `make scan-sim` |
| Global-route overflow | 0 | 0 | run 16 |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass | run 16 |
| Macro path setup slack | at least 30 ps | +415.1 ps in, +445.9 ps out (extracted) | run 16, `make check-routed` |
| SLVT share | at most 35% | 0.1% (112 of 181,795 cells) | run 16, `make check-routed` |
| Utilization | 56% | 54.9% routed | run 16, `make check-routed` |
| Power on the workload, TT | no limit | 115.9 mW | sign-off, run 16 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 16 (c38d838 RTL, 7316423 flow) |

Every figure is sign-off's or an own check's from run 16
(`runs/park_register.rst`), except the bench's, which every sign-off run
repeats. The figures were committed together with run 16's record. Macro
figures rest on the typical-only macro views and are estimates. The
surviving mutants are listed in `tb/README.rst`. `make views` gathers the
hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the
scan description), and `make signoff` runs it too.
`flow/views.tcl` wrote the LEF and both Liberty models of run 16's build,
each corner in a session of its own. `.ci/run` with an empty home passed on a
clean clone of 93f168c in 14 minutes.

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5,
SymbiYosys with Yices for the count proof, Python 3, KLayout's Python module (`$PYTHON_EXE`) for the placement map, and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The Debian
package `rumur` runs the protocol models, outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with coverage, the count proof and the lane-count runs and then the mutants, beside the flow through placement with the floorplan check and `signoff run --early`, and the power-grid check |
| `make bench` | `signoff run signoff/tiler.toml --only lock,design,bench,coverage` |
| `make mutants` | `signoff run signoff/tiler.toml --only mutants` |
| `make lanes` | The bench at two and eight lanes on the model's cases for those lane counts (`tests/cases/lanes2`, `tests/cases/lanes8`) |
| `tests/lanes/equiv_rtl.sh COMMIT` | Yosys proof that the four-lane RTL equals that of an earlier commit |
| `make count-proof` | SymbiYosys proof of `tiler_count`, the split 32-bit status count, against a plain counter |
| `make place` | Synthesis, floorplan, power grid, scan flop swap, global and detailed placement |
| `make resize` | Timing repair after placement |
| `make cts`, `make groute`, `make droute`, `make eco`, `make eco-route`, `make finish`, `make gds` | Clock tree, global and detailed route, timing ECO on the routed database and its detailed route, final checks, GDS |
| `make signoff` | Clean build to GDS, `signoff run signoff/tiler.toml`, then the own checks |
| `make unit-timing UNIT=name` | One unit's timing before placement |
| `make check-floorplan`, `make check-grid`, `make early` | Floorplan and scan targets on the placed database; power grid connectivity; `signoff run --early` |
| `make picture`, `make layout-picture` | Placement map of the placed database; picture of the GDS |
| `make xreset`, `make scan-sim`, `make check-routed` | Checks that signoff does not make: control outputs after reset, scan shift through every chain, and the routed block's utilisation, SLVT share, macro setup slack and floorplan rules (`flow/README.rst`) |
| `make cases`, `make cases-check` | Regenerate the test cases from the reference model; check the committed ones |
| `make model` | Murphi models of the write-combining protocol |

`build/` holds every generated file and is not committed.
