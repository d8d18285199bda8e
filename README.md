# Shinyanga-TLR tile binner

`tiler` is the tile-binning unit of a phone GPU. It takes clip-space vertices
and triangles from the front end, bins every visible triangle into 32x32-pixel
tiles on a grid of up to 64x64, and writes per-tile lists of primitive
pointers, the packed vertex data they address, a tail array and a completion
record to the L2 over one AXI4 write port. It is a flat ASAP7 block for
1.0667 GHz (0.9375 ns) with about 166,000 cells, 18 SRAM macros, full scan in
16 chains and memory BIST, on a fixed 218.322 x 326.160 um die.

![Layout of the GDS of run 26](runs/hold_swaps.png)

The picture is the GDS of run 26 (`runs/hold_swaps.rst`), every layer
in the kit's colours (`make layout-picture`). The SRAM macros are the pale
blocks along the north edge, on the west side and in the south-east corner.

## Status

The RTL was repaired for six design faults seen at the ports, each with a
bench test that failed before its repair (`runs/repaired_rtl.rst`, and the
RTL freeze table of the specification):

- a triangle that names a parked vertex's slot could hang the pre-read
  queue. The parked vertex now runs at once on its own copy of the state;
- a triangle held behind a clip could take the record of a newer vertex of
  its slot, which a piece had read. Every queued vertex now belongs to a
  version class, one for each cache write of its slot, and a stale vertex
  carries its class's record from setup, so a triangle held behind any
  number of clips reuses the record of the vertex it read, or appends it
  once (1a5f4cd; the hazards cases of db4ac67 and the 16 random clips of
  a751a44 failed on the held table before it);
- ready and valid outputs stayed high in the first cycle of a `rst_n`
  reset. They are now gated by a port branch of the reset synchroniser;
- fresh tiles binned at 0.42 tiles per clock. Each list bank now keeps up to
  four tail-table misses in flight (0.90);
- a new BIST start showed the previous result for two `test_clk` edges;
- BIST never tested the write mask of the write-combining data macros.

`bist_start`, which the test registers sample on `test_clk` without a
synchroniser, is timed against `test_clk` in func, bist and the flow mode,
with hold checked into those registers (85d838e). The window that the chip
must keep is in `doc/integration.rst` (Port timing), from run 26's
latencies.

Run 26 is the last layout of this RTL (that of c7a3ef0), laid out from an
empty folder with the flow of 1547610 (`runs/hold_swaps.rst`): `SIGNOFF OPEN tiler (not signed off): 27 passed; open: goals`.
The block routes with no violation and meets setup and hold in every mode
and corner in sign-off: setup +8.7 ps at SS in func and bist, hold +4.9 ps
at SS, +4.1 ps at FF in func and bist and +4.0 ps at FF in shift. Signal
slew and capacitance meet their limits, and every register clock pin reads
at most 54.7 ps at TT in the flow's finish check. The finish stage's mode
check, which reads the clock gates' views as sign-off does, gave the same
setup and hold to 0.1 ps in every mode and corner. Before its threshold
swaps it read hold at FF of -7.5 ps on 15 endpoints; one round of 34 swaps
(capturing registers' own clock leaf buffers to SLVT, cells of the worst hold
paths to RVT) brought every endpoint to its 4 ps margin.

`runs/signoff.csv` holds run 26's figures. Every figure in the table below
is run 26's, on the RTL of b5631de.

Open:

- hold is met with little margin (+4.0 ps at FF in shift), the finish
  stage's swap margin. An endpoint that needs more than the threshold swaps
  give (about 10 ps at FF from a launching register, 2 to 3 ps from a gate
  or a leaf buffer) would be left short, since the finish stage inserts no
  routed delay cell. The ECO's round check estimates every rewired net from
  placement: a long net to a delay cell at its load loses its extracted
  wire, and the check then reads too little delay. It also puts a chain at
  the endpoint, which lengthens the endpoint's setup paths too. The finish
  stage reports slew but not capacitance;
- the hand-off views (`flow/views.tcl`) read the kit's clock gate views,
  whose falling clock arc passes no rising edge through a gate held open.
  The Liberty models describe func mode only, and their SS session read
  sign-off's worst setup slack (+8.7 ps); no check compares the views'
  timed endpoints with sign-off's;
- large triangles over open tiles bin at 3.89 tiles per clock, counted up to
  the list write of the last append, against at least 4.0
  (`signoff/pending`). The banks retire four appends per clock, and the
  walker's one group per clock leaves no room for the pipeline's latency at
  either end of the phase;
- large triangles over fresh tiles bin at 0.90 tiles per clock, a miss of
  the requirement of four tiles per clock (`signoff/pending`). The write
  channel and the two tail macros bound this rate at one tile per clock;
- release 1.0, and one uninterrupted `make signoff` of the final commit;
- clock gates for the vertex stage and setup;
- the DRC deck runs on a sample of 146 of the die's 726 windows in each
  draw, and the windows that no draw took are unchecked;
- every macro figure rests on the typical-only SRAM views and is an
  estimate;
- the surviving mutants (`tb/README.rst`). A wrong class join that changes
  no record only miscounts the class, which the ports never show, so most
  single-class variants of the class compare would survive a draw.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Vertex interval | at most 2.0 clocks | 2.000 | bench `workload` |
| Small-triangle interval | at most 1.0 clock | 1.000 | bench `workload` |
| Large triangles, open tiles, from the first acceptance to the list write of the last append | at least 4.0 tiles per clock | 3.89, not met (5,760 tiles in 1,482 clocks) | bench `workload`, phases 3 and 4 |
| Large triangles, fresh tiles, over a 64x64 grid from the first list write to the last | at least 4.0 tiles per clock | 0.90, a miss (4,218 writes in 4,695 clocks) | bench `workload`, phases 5 and 6 |
| Large triangles, 32 tiles filling in step | at least 4.0 tiles per clock | 4.00 | bench `workload`, phases 7 and 8 |
| BIST, all 18 macros | under 25,000 cycles | 20,597 | bench `bist`, sign-off, run 26 |
| Mutants | 85% of 30, 70% of 20 | 93%, 95% (28 of 30, 19 of 20) | sign-off, run 26 |
| Line and branch coverage | 90% each | 99.67%, 99.58% | sign-off, run 26 |
| Cells, buffers and ties aside | planned 144,000 | 165,915 | sign-off, run 26 |
| Die area | at most 71,210 um2 | 71,207.9 um2 | sign-off, run 26 |
| Setup at SS, routed | 0 | +8.7 ps | sign-off, run 26 |
| Hold, routed | 0 | +4.0 ps (shift at FF), +4.1 ps in func at FF, +4.9 ps at SS | sign-off, run 26 |
| Port registers about the mean arrival | within 46.9 ps | met (clocks, 21 of 21 items) | sign-off, run 26 |
| Clock pin slew at TT | at most 60 ps | met; 54.7 ps in the flow's finish check | sign-off, run 26; `reports/finish_modes.txt` |
| Signal slew and capacitance | at most 320 ps at SS, Liberty's capacitance | met (electrical, 19 of 19 items) | sign-off, run 26 |
| Static IR drop | at most 3% per rail | 1.84% on the worse rail (VSS) | sign-off, run 26 |
| Scan | 16 chains within 10 flops | 1,991 to 1,992 flops, shift simulation passes | run 26, `make check-scan`, `make scan-sim` |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass | sign-off, run 26 |
| Macro path setup slack | at least 30 ps | +437.6 ps in, +472.2 ps out (estimate) | run 26, `make check-routed` |
| SLVT share | at most 35% | 0.1% (194 cells) | run 26, `make check-routed` |
| Power on the workload, TT | no limit | 125.8 mW (estimate) | sign-off, run 26 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, goal `large_tiles_per_clock` open (27 passed) | run 26 |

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
| `make ci` | The test command: the bench with coverage, the count proof, the lane-count runs, the vertex port rule, the flow's mode check on hand-written reports (`make mode-check-cases`) and then the mutants, beside the flow through placement with the floorplan check and `signoff run --early`, and the power-grid check |
| `make signoff` | Clean build to GDS and views at 14 threads, `signoff run signoff/tiler.toml`, then the own checks (`xreset`, `scan-sim`, `check-routed`, `check-scan`, `read-views`) |
| `make bench`, `make mutants` | `signoff run --only lock,design,bench,coverage`, and `--only mutants` |
| `make lanes`, `make count-proof`, `make vertex-rule` | The bench at two and eight lanes; the proof of the split status count; the bench with the vertex port rule bound |
| `make place`, `make cts`, `make groute`, `make droute`, `make eco`, `make eco-route`, `make finish`, `make gds`, `make views` | The flow, stage by stage |
| `make check-floorplan`, `make check-grid`, `make early` | Floorplan and scan targets on the placed database; power grid connectivity; `signoff run --early` |
| `make clock-branches` | Register clock arrival by gated branch at SS and TT |
| `make picture`, `make layout-picture` | Placement map; picture of the GDS |
| `make cases`, `make cases-check`, `make model` | Test cases from the reference model; the Murphi protocol models |

`build/` holds every generated file and is not committed. `.ci/run` with an
empty home passed on a clean checkout of 1547610, whose RTL, tests and flow
equal this commit's, in 1,507 s.
