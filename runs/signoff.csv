name,figure,value
tiler,bench_bist_cycles,20597
tiler,bench_fresh_tile_clocks,4695
tiler,bench_fresh_tiles,4218
tiler,bench_large_tiles,5760
tiler,bench_large_triangle_clocks,1482
tiler,bench_small_triangle_clocks,191
tiler,bench_small_triangles,191
tiler,bench_vertex_clocks,202
tiler,bench_vertices,101
tiler,cell_area_um2,29743.7
tiler,core_area_um2,68874.4
tiler,die_area_um2,71207.9
tiler,excepted_endpoints,5858
tiler,exceptions,13
tiler,hold_slack_ns,0.004041
tiler,large_tiles_per_clock,3.88664
tiler,max_delays_ns,19.375
tiler,period_ns,0.9375
tiler,power_mw,125.767
tiler,setup_slack_ns,0.008734
tiler,small_triangle_interval,1
tiler,synth_cells,181229
tiler,timed_endpoints,197281
tiler,vertex_interval,2
tiler,wire_length_um,1.65351e+06
