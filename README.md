# Shinyanga-TLR tile binner

`tiler` is the tile-binning unit of a phone GPU. It takes clip-space vertices
and triangles from the front end, bins every visible triangle into 32x32-pixel
tiles on a grid of up to 64x64, and writes per-tile lists of primitive
pointers, the packed vertex data they address, a tail array and a completion
record to the L2 over one AXI4 write port. It is built flat in ASAP7 for
1.0667 GHz (0.9375 ns), with 18 SRAM macros, scan and memory BIST.

![Layout of the GDS of run 11](runs/fifth_signoff.png)

The picture is the GDS of run 11 in `runs/fifth_signoff.rst` (RTL cf01d66,
flow ab1bd75), every layer in the kit's colours (`make layout-picture`);
the SRAM macros are the pale blocks along the north edge, on the west side
and in the south-east corner. Run 12's GDS differs from it only in the date
fields of its headers.

The specification is [doc/specification.rst](doc/specification.rst), with
every port, packet and memory format in [doc/interface.rst](doc/interface.rst),
the units in [doc/units.rst](doc/units.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Status

Signed off on run 12 (`runs/sixth_signoff.rst`): one clean `make signoff
THREADS=14` of commit bac1b6f, from an empty build folder through synthesis,
layout, GDS and the hand-off views to the complete `signoff run
signoff/tiler.toml` and the own checks, in 4 hours 35 minutes. Sign-off gave
`SIGNOFF PASS tiler: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`. Its rtl check proved the final netlist equal to the RTL, and
gatesim passed the bench on it. Every check that sign-off makes passed:
setup, hold, port skew, clock and signal slew and capacitance in func, shift
and bist at SS, TT and FF, IR drop, DRC, LVS, equivalence, gate-level
simulation, crossings, structure, power, routing, the size check, the
constraint checks and the record. The own checks passed on the same build:
`make xreset`, `make scan-sim`, `make check-routed` and `make check-scan`.
Run 12's netlist and DEF are byte for byte those of run 11
(`runs/fifth_signoff.rst`), which had continued run 10's build.

The current commit is not signed off. After bac1b6f, c38d838 changed the RTL
for the last open case of DR15 (`doc/design_review.rst`): a vertex that
waits behind a vertex-state write when a clip begins now goes into a
one-entry park register and takes the new state. The bench with the new
case, coverage (99.50% of lines, 99.37% of branches), the mutants (29 of 30,
19 of 20, the same survivors) and the lane-count runs pass on it, and its
synthesis has 822 more cells (143 more flops). Its layout (runs 13 to 15,
`runs/park_register.rst`) reached sign-off once: run 14's GDS gave `SIGNOFF
FAIL tiler (not signed off): 26 passed; failed: slack, clocks, record`, with
setup -11.5 ps at SS on four paths from `triangle_slot` into
`u_primblock.entry_index`, clock-pin slew at TT 67.5 ps on one flop against
60, and the exceptions' endpoint count 4,290 against the recorded 4,274.
These three stand in `signoff/pending`. Every other check passed on it,
DRC, LVS, equivalence, gate-level simulation, hold (+6.7 ps) and IR drop
included. 133c33a and 9ab3bf2 changed the ECO stage (no buffer removal,
which stopped it with GRT-0703, and a 30 ps setup margin); run 15 with them
had not finished when these figures were committed. c7b2569 lets `make
unit-timing` synthesise units whose names the speed mapping lists; the
block's synthesis of bac1b6f is byte for byte the same with it. The ECO
changes have not been run on bac1b6f's layout.

The RTL is complete at full size and frozen at commit be0219c
(`doc/specification.rst`, RTL freeze), with later changes whose reasons are
clock-tree, resize and size-check reports and a failing test, listed there.
cf01d66 lets the units accept two and eight lanes, and its four-lane RTL is
proved equal to e62bba4's by `tests/lanes/equiv_rtl.sh e62bba4`. The last of
them is c38d838's park register.

The margins are thin: setup +8.7 ps at SS, hold +4.1 ps in func at FF and
+2.8 ps on the `bist_pass` outputs in shift at FF, and the clock pin slew at TT
is 57.9 ps of its 60 ps limit. A trial with SLVT cells from the resize stage
on reached +23.0 ps of setup at the global route with 0.55% SLVT (run 8); it
is not part of the flow.

Open, beside the sign-off:

- sign-off of c38d838's RTL: setup (-11.5 ps) and one clock pin's slew
  (67.5 ps at TT) on run 14's layout, listed in `signoff/pending`; the flow
  has no fix for the clock pin yet (`runs/park_register.rst`);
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
| Mutants | 85% of 30, 70% of 20 | 96.7%, 95% | sign-off, run 12 |
| Line and branch coverage | 90% each | 99.49%, 99.37% | sign-off, run 12 |
| Cells | 150,000 allowed (planned 100,000), buffers and ties aside | 143,089 (156,757 with buffers) | sign-off, run 12 |
| Setup at SS, routed | 0 | +8.7 ps | sign-off, run 12 |
| Hold, routed | 0 | +4.1 ps (func, shift and bist at FF), +12.2 ps at SS; +2.8 ps on the `bist_pass` outputs in shift at FF | sign-off, run 12 |
| Port registers about the mean arrival | within 5% of the period (46.9 ps) | 28.5 ps (func and bist at SS) | sign-off, run 12 |
| Clock pin slew at TT | at most 60 ps | 57.9 ps | sign-off, run 12 |
| Signal slew at SS | at most 320 ps | 307.9 ps | sign-off, run 12 |
| Static IR drop | at most 3% per rail | VDD 1.51%, VSS 1.77% | sign-off, run 12 |
| Scan | 16 chains within 10 flops | 16 chains of 1,782 to 1,783, one lockup latch; shift simulation passes | run 12, `make scan-sim` |
| Global-route overflow | 0 | 0 | run 12 |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass | run 12 |
| Macro path setup slack | at least 30 ps | +416.6 ps in, +490.9 ps out (extracted) | run 12, `make check-routed` |
| SLVT share | at most 35% | 0.0% (13 of 181,284 cells) | run 12, `make check-routed` |
| Utilization | 56% | 54.9% routed | run 12, `make check-routed` |
| Power on the workload, TT | no limit | 115.8 mW | sign-off, run 12 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 12 (bac1b6f) |

Every figure is sign-off's or an own check's from run 12, the `make signoff`
of bac1b6f (`runs/sixth_signoff.rst`), except the bench's, which every
sign-off run repeats. Macro figures rest on the typical-only macro views and
are estimates. The surviving mutants are listed in `tb/README.rst`. `make
views` gathers the hand-off views (GDS, LEF, Liberty at SS and FF, netlist,
SPEF, SDC and the scan description), and `make signoff` runs it too;
`flow/views.tcl` wrote the LEF and both Liberty models of run 12's build,
each corner in a session of its own. `.ci/run` with an empty home passed on a
clean clone of 4be0d9a in 13 minutes.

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
