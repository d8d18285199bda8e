# Shinyanga-TLR tile binner

`tiler` is the tile-binning unit of a phone GPU. It takes clip-space vertices
and triangles from the front end, bins every visible triangle into 32x32-pixel
tiles on a grid of up to 64x64, and writes per-tile lists of primitive
pointers, the packed vertex data they address, a tail array and a completion
record to the L2 over one AXI4 write port. It is built flat in ASAP7 for
1.0667 GHz, with 18 SRAM macros, scan and memory BIST.

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and memory formats in [doc/interface.rst](doc/interface.rst).

## Status

Not signed off. The RTL, the reference model and the testbench are in place;
the flow runs through placement. The table below gives each target against
the latest measured figure and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 0.9375 ns at SS | not yet measured | |
| Vertex interval | at most 2.0 clocks | not yet measured | bench `workload` |
| Small-triangle interval | at most 1.0 clock | not yet measured | bench `workload` |
| Large triangles, open tiles | at least 4.0 tiles per clock | not yet measured | bench `workload` |
| BIST, all 18 macros | under 25,000 cycles | not yet measured | bench `bist` |
| Cells | about 50,000 | not yet measured | first synthesis |

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `rumur` (Debian package) runs the
protocol models outside CI.

## Test command

    make ci

This runs `signoff run signoff/tiler.toml --only lock,design,bench`, the flow
through placement, `signoff run --early` on the placed database and the
floorplan check.
