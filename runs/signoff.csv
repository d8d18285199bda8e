name,figure,value
tiler,bench_bist_cycles,20597
tiler,bench_fresh_tiles,448
tiler,bench_fresh_triangle_clocks,434
tiler,bench_large_tiles,4992
tiler,bench_large_triangle_clocks,958
tiler,bench_small_triangle_clocks,191
tiler,bench_small_triangles,191
tiler,bench_vertex_clocks,202
tiler,bench_vertices,101
tiler,cell_area_um2,26120.4
tiler,core_area_um2,68874.4
tiler,die_area_um2,71207.9
tiler,excepted_endpoints,4290
tiler,exceptions,11
tiler,hold_slack_ns,0.004748
tiler,large_tiles_per_clock,5.21086
tiler,max_delays_ns,8.4375
tiler,period_ns,0.9375
tiler,power_mw,115.897
tiler,setup_slack_ns,0.002418
tiler,small_triangle_interval,1
tiler,synth_cells,157579
tiler,timed_endpoints,178087
tiler,vertex_interval,2
tiler,wire_length_um,1.41366e+06
