# Shinyanga-TLR tile binner

`tiler` is the tile-binning unit of a phone GPU. It takes clip-space vertices
and triangles from the front end, bins every visible triangle into 32x32-pixel
tiles on a grid of up to 64x64, and writes per-tile lists of primitive
pointers, the packed vertex data they address, a tail array and a completion
record to the L2 over one AXI4 write port. It is a flat ASAP7 block for
1.0667 GHz (0.9375 ns) with about 166,000 cells, 18 SRAM macros, full scan in
16 chains and memory BIST, on a fixed 218.322 x 326.160 um die.

![Layout of the GDS of run 25](runs/mode_hold.png)

The picture is the GDS of run 25 (`runs/mode_hold.rst`), every layer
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
must keep is in `doc/integration.rst` (Port timing), from run 25's
latencies.

Run 25 is the last layout of this RTL (that of c7a3ef0) that reached
sign-off, with the flow of b7d44ba: `SIGNOFF FAIL tiler (not signed off): 24
passed; failed: slack, clocks, electrical; open: goals`
(`runs/mode_hold.rst`). The clocks failure was a stale pending row, since
removed. The block routes with no violation, meets setup in every mode and
corner (+5.5 ps at SS in func), and every register clock pin reads at most
54.7 ps at TT. It misses:

- hold at FF in func, bist and shift into registers behind the clock leaf
  buffers that the ECO adds: a lane's `skid_valid/D` by 10.9 ps (9 endpoints
  in func, 10 in shift); and at SS `prim_data[50]` into
  `queued_state_address[2]` by 1.0 ps in func and bist and 0.5 ps in shift;
- slew and capacitance at three delay cells before write data pins of the
  tail macro `u_tail.u_ram0`, placed at the macro's origin: up to 528.7 ps
  against 320 ps at SS (4 pins), and 31.7 fF against 23.04 fF (2 pins).

The flow of this commit differs from run 25's after the detailed route, and
no layout has run it to the end (`runs/hold_swaps.rst`):

- the ECO puts a delay cell at its load pin, not at the instance origin;
- the flow's mode check reads the clock gates' views as sign-off does,
  without the condition on their falling clock arc. With the kit's views the
  registers behind a gate held open went untimed in the flow's shift
  sessions (on the placed database, 27,900 shift endpoints under 3 ps at FF
  against 46,648 with the mended views);
- the finish stage mends hold in every mode and corner on the extraction by
  threshold swaps, which keep the route: a register's own clock leaf buffer
  to SLVT, and cells of the endpoint's worst hold path to RVT, to a 4 ps
  margin (`flow/README.rst`). In scratch trials on the tree's database a
  launching register's swap gained up to 11.8 ps at FF and a gate's at most
  2.0 ps, so an endpoint that needs much more than 10 ps at FF can be left
  short.

Run 26 lays out this flow from an empty folder. Its groute stage was stopped
by the stage's old 7,200 s limit after its third setup round, and under the
14,400 s limit it ended in 7,470 s with run 25's figures (setup -32.6 ps,
hold +5.6 ps at FF on the router's estimate). Its detailed route had started
and nothing after it had run at this commit.

`runs/signoff.csv` holds run 25's figures. Every figure in the table below
is run 25's, on the RTL of b5631de.

Open:

- the misses of run 25 above, and a layout of this commit's flow through
  sign-off (run 26). The ECO's round check estimates every rewired net from
  placement: a long net to a delay cell at its load loses its extracted
  wire, and the check then reads too little delay (it read -41.3 ps at a
  port register that routes with hold met). It also puts a chain at the
  endpoint, which lengthens the endpoint's setup paths too. The finish
  stage reports slew but not capacitance;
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
| BIST, all 18 macros | under 25,000 cycles | 20,597 | bench `bist`, sign-off, run 25 |
| Mutants | 85% of 30, 70% of 20 | 93%, 95% (28 of 30, 19 of 20) | sign-off, run 25 |
| Line and branch coverage | 90% each | 99.67%, 99.58% | sign-off, run 25 |
| Cells, buffers and ties aside | planned 144,000 | 165,915 | sign-off, run 25 |
| Die area | at most 71,210 um2 | 71,207.9 um2 | sign-off, run 25 |
| Setup at SS, routed | 0 | +5.5 ps | sign-off, run 25 |
| Hold, routed | 0 | -10.9 ps in func, bist and shift at FF (`skid_valid`), -1.0 ps in func and bist at SS (`queued_state_address[2]`); not met | sign-off, run 25 |
| Port registers about the mean arrival | within 46.9 ps | met (clocks, 21 of 22 items; the 22nd asks to remove the pending slew row) | sign-off, run 25 |
| Clock pin slew at TT | at most 60 ps | met; 54.7 ps in the flow's finish check | sign-off, run 25; `reports/finish_modes.txt` |
| Signal slew and capacitance | at most 320 ps at SS, Liberty's capacitance | 528.7 ps on 4 pins, 31.7 fF on 2 pins, at three delay cells; not met (electrical, 4 of 19 items) | sign-off, run 25 |
| Static IR drop | at most 3% per rail | 1.84% on the worse rail | sign-off, run 25 |
| Scan | 16 chains within 10 flops | 1,991 to 1,992 flops, shift simulation passes | run 25, `make scan-sim` |
| Detailed route, DRC, LVS | clean | 0 violations, DRC and LVS pass | sign-off, run 25 |
| Macro path setup slack | at least 30 ps | +263.3 ps in, +470.5 ps out (estimate) | run 25, `make check-routed` |
| SLVT share | at most 35% | 0.1% (216 cells) | run 25, `make check-routed` |
| Power on the workload, TT | no limit | 125.8 mW (estimate) | sign-off, run 25 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (hold, signal slew and capacitance), goal `large_tiles_per_clock` open | run 25 |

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
empty home passed on a clean clone of 3847ed9, whose RTL, tests and flow
equal this commit's, in 24 minutes at low priority beside run 26's global
route.
