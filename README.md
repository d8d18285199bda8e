# Shinyanga-TLR tile binner

`tiler` is the tile-binning unit of a phone GPU. It takes clip-space vertices
and triangles from the front end, bins every visible triangle into 32x32-pixel
tiles on a grid of up to 64x64, and writes per-tile lists of primitive
pointers, the packed vertex data they address, a tail array and a completion
record to the L2 over one AXI4 write port. It is a flat ASAP7 block for
1.0667 GHz (0.9375 ns) with about 156,000 cells, 18 SRAM macros, full scan in
16 chains and memory BIST, on a fixed 218.322 x 326.160 um die.

![Layout of the GDS of run 21](runs/held_table.png)

The picture is the GDS of run 21 (`runs/held_table.rst`), every layer in
the kit's colours (`make layout-picture`). The SRAM macros are the pale
blocks along the north edge, on the west side and in the south-east corner.

## Status

The RTL was repaired for six design faults seen at the ports, each with a
bench test that failed before its repair (`runs/repaired_rtl.rst`, and the
RTL freeze table of the specification):

- a triangle that names a parked vertex's slot could hang the pre-read
  queue. The parked vertex now runs at once on its own copy of the state;
- a triangle held behind a clip could take the record of the vertex that
  the clipper wrote into its slot. It now carries a stale bit, and the
  block writer finds its vertex in a held table of the records that the
  clip's pieces overtook, so it reuses the record of the vertex it read;
- ready and valid outputs stayed high in the first cycle of a `rst_n`
  reset. They are now gated by a port branch of the reset synchroniser;
- fresh tiles binned at 0.42 tiles per clock. Each list bank now keeps up to
  four tail-table misses in flight (0.90);
- a new BIST start showed the previous result for two `test_clk` edges;
- BIST never tested the write mask of the write-combining data macros.

The completion record's link count also goes through a register now, since
it was the worst path of the repaired RTL's clock tree (-93.4 ps). The
floorplan band moved to 52% to 61% for the larger design, on the same fixed
outline. The bench, coverage and lane-count figures below come from the RTL
with the held table (2eac363, cases of b04e14b), and the mutant draw from
b04e14b.

Run 21 laid out the RTL with the held table (2eac363) from an empty build
folder at 14 threads with the settings of `make signoff`, and ran sign-off
with `--record` and the own checks on it (`runs/held_table.rst`). The
bench, coverage, mutants, gate simulation, equivalence, crossings, setup
+24.8 ps at SS and hold +5.2 ps at FF in every mode, port skew, signal
slew, IR drop, power, routing, DRC and LVS passed. The verdict is
`SIGNOFF FAIL tiler (not signed off): 25 passed; failed: clocks; open:
goals`:

- clocks failed on one register clock pin,
  `u_testctl.gen_result[0].u_pass_sync.d`, whose slew is 84.2 ps at TT against at most 60 ps in each mode. The
  register sits 87 um from the driver of its `bist_clock` leaf, and the ECO
  stage's leaf rule skips leaf nets that drive no buffer, so it did not move
  it. The miss stands in `signoff/pending`;
- the large-triangle goal stays open (`signoff/pending`).

The block is not signed off. The own checks passed (`make xreset`,
`scan-sim`, `check-routed`, `check-scan`, `read-views`). `runs/signoff.csv`
holds run 21's figures. Run 20 had run sign-off on run 19's layout of the
RTL before the held table, with `SIGNOFF OPEN` on the goal alone
(`runs/repaired_rtl.rst`).

The layout rows of the table come from run 21 and its sign-off, at the RTL
of 2eac363.

Open:

- large triangles over open tiles bin at 3.89 tiles per clock, counted up to
  the list write of the last append, against at least 4.0
  (`signoff/pending`). The banks retire four appends per clock, and the
  walker's one group per clock leaves no room for the pipeline's latency at
  either end of the phase;
- large triangles over fresh tiles bin at 0.90 tiles per clock, a miss of
  the requirement of four tiles per clock (`signoff/pending`). The write
  channel and the two tail macros bound this rate at one tile per clock;
- release 1.0, and one uninterrupted `make signoff` of the final commit
  (run 21 ran its steps from an empty folder, with sign-off beside the
  views);
- one order of a clip answer is not covered by the held table: two held
  triangles that read different vertices of one slot, a piece that takes
  over the newer one's first read, and a later piece that reads a vertex
  that the clipper wrote into that slot. The older held triangle then lists
  the newer vertex's record. The interface allows the order, and the bench
  does not produce it (`doc/units.rst`, Held table);
- clock gates for the vertex stage and setup;
- the DRC deck runs on a sample of 146 of the die's 726 windows in each
  draw, and the windows that no draw took are unchecked;
- every macro figure rests on the typical-only SRAM views and is an
  estimate;
- the surviving mutants (`tb/README.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Vertex interval | at most 2.0 clocks | 2.000 | bench `workload` |
| Small-triangle interval | at most 1.0 clock | 1.000 | bench `workload` |
| Large triangles, open tiles, from the first acceptance to the list write of the last append | at least 4.0 tiles per clock | 3.89, not met (5,760 tiles in 1,482 clocks) | bench `workload`, phases 3 and 4 |
| Large triangles, fresh tiles, over a 64x64 grid from the first list write to the last | at least 4.0 tiles per clock | 0.90, a miss (4,218 writes in 4,695 clocks) | bench `workload`, phases 5 and 6 |
| Large triangles, 32 tiles filling in step | at least 4.0 tiles per clock | 4.00 | bench `workload`, phases 7 and 8 |
| BIST, all 18 macros | under 25,000 cycles | 20,597 | bench `bist`, run 21 |
| Mutants | 85% of 30, 70% of 20 | 96.7%, 90% | sign-off, run 21 |
| Line and branch coverage | 90% each | 99.56%, 99.12% | sign-off, run 21 |
| Cells, buffers and ties aside | planned 144,000 | 156,294 | sign-off, run 21 |
| Die area | at most 71,210 um2 | 71,207.9 um2 | sign-off, run 21 |
| Setup at SS, routed | 0 | +24.8 ps | sign-off, run 21 |
| Hold, routed | 0 | +5.2 ps in func, shift and bist at FF | sign-off, run 21 |
| Port registers about the mean arrival | within 46.9 ps | 39.8 ps in func and bist at SS | sign-off, run 21 |
| Clock pin slew at TT | at most 60 ps | 84.2 ps, not met on one pin | sign-off, run 21 |
| Signal slew at SS | at most 320 ps | met (electrical, 19 of 19 items) | sign-off, run 21 |
| Static IR drop | at most 3% per rail | 1.86% on the worse rail | sign-off, run 21 |
| Scan | 16 chains within 10 flops | 1,934 to 1,935 flops, shift simulation passes | run 21, `make scan-sim` |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass | sign-off, run 21 |
| Macro path setup slack | at least 30 ps | +415.4 ps in, +440.6 ps out (estimate) | run 21, `make check-routed` |
| SLVT share | at most 35% | 0.1% (264 cells) | run 21, `make check-routed` |
| Power on the workload, TT | no limit | 122.4 mW (estimate) | sign-off, run 21 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (one clock pin's slew), goal `large_tiles_per_clock` open | run 21 |

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  the RTL freeze and the outline;
- [doc/interface.rst](doc/interface.rst): every port, packet and memory
  format, and the rules that the front end and the L2 must keep;
- [doc/integration.rst](doc/integration.rst): outline, pins, power, clocks,
  resets and budgets for the chip's engineers;
- [doc/test.rst](doc/test.rst): scan chains and BIST for the chip test
  integrator;
- [doc/units.rst](doc/units.rst), [doc/design_review.rst](doc/design_review.rst)
  and [doc/protocol_models.rst](doc/protocol_models.rst);
- `flow/README.rst` for the flow, `tb/README.rst` for the testbench and
  `runs/README.rst` for the table of runs.

## Hand-off views

`make views`, which `make signoff` runs, writes them to `build/tiler/views/`,
and `make read-views` reads each of them once as the chip's tools would.

| View | Files |
|---|---|
| Layout and abstract | `tiler.gds`, `tiler.lef` |
| Timing models, each written in a session of its corner | `tiler_SS.lib`, `tiler_FF.lib` |
| Netlist and parasitics | `tiler.v`, `tiler.spef` |
| Constraints, standalone, one for each mode | `tiler_func.sdc`, `tiler_shift.sdc`, `tiler_bist.sdc` |
| Clock latency at SS, TT and FF | `clock_latency.txt` |
| Scan chains, traced on the routed database | `tiler_scan_chains.json` |
| BIST groups and handshake | `tiler_bist.json` |

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, SymbiYosys with Yices for the count proof, Python 3, KLayout's
Python module (`$PYTHON_EXE`) for the pictures and the GDS, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The Debian package
`rumur` runs the protocol models, outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with coverage, the count proof, the lane-count runs, the vertex port rule and then the mutants, beside the flow through placement with the floorplan check and `signoff run --early`, and the power-grid check |
| `make signoff` | Clean build to GDS and views at 14 threads, `signoff run signoff/tiler.toml`, then the own checks (`xreset`, `scan-sim`, `check-routed`, `check-scan`, `read-views`) |
| `make bench`, `make mutants` | `signoff run --only lock,design,bench,coverage`, and `--only mutants` |
| `make lanes`, `make count-proof`, `make vertex-rule` | The bench at two and eight lanes; the proof of the split status count; the bench with the vertex port rule bound |
| `make place`, `make cts`, `make groute`, `make droute`, `make eco`, `make eco-route`, `make finish`, `make gds`, `make views` | The flow, stage by stage |
| `make check-floorplan`, `make check-grid`, `make early` | Floorplan and scan targets on the placed database; power grid connectivity; `signoff run --early` |
| `make clock-branches` | Register clock arrival by gated branch at SS and TT |
| `make picture`, `make layout-picture` | Placement map; picture of the GDS |
| `make cases`, `make cases-check`, `make model` | Test cases from the reference model; the Murphi protocol models |

`build/` holds every generated file and is not committed. `.ci/run` with an
empty home passed on a clean clone of b841896 merged with the held-table
branch, whose RTL, tests and flow equal this commit's, in 52 minutes at low
priority beside a detailed route.
