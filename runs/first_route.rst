First detailed route
====================

``make signoff THREADS=12`` was started on a clean build at commit 862dd36,
which holds the RTL of 393c64a. Every stage up to the global route passed as
in ``first_clock_tree.rst``:

=========  ========  ===============================================
Stage      Time      Result
=========  ========  ===============================================
synth      282 s     171,927 cells
floorplan  43 s      core 215.1 x 324.0 um
pdn        277 s     grid checked on VDD and VSS
gpl        524 s
place      172 s
resize     285 s     setup +0.1 ps (ideal clocks)
cts        860 s     setup -178.6 ps, hold +4.4 ps
groute     556 s     overflow 0, setup -189.2 ps, hold -12.7 ps
=========  ========  ===============================================

The detailed-route stage then stopped after 7 s::

    [ERROR DPL-0050] No fillers found for RVTN.

The filler placer matches each gap's implant, and the rows hold RVT cells
(the clock gates and the clock mux) beside LVT logic, while the fill list
named LVT fillers only. Commit b27d1da fills with the RVT twins as well. A
trial on the saved global route placed 252,235 fillers and passed
``check_placement``.

That commit also carried a change to the flow's SDC, which every stage reads,
so its first resume started the floorplan again and was stopped. Commit
08f7322 took the SDC change back, so that every stage before the detailed
route kept its saved result. The floorplan's stamp, which the stopped attempt
had removed, was restored from its hash, which the pdn stamp (computed from
it) confirmed. The build then went on from the global route with
``TILER_DROUTE_KEEP_DIRTY=1``, as ``make signoff`` sets it.

Detailed route
--------------

Pin access took 11 minutes. The router's passes, at 12 threads, with a peak of
33 GB:

=========  ===========  ============  =====================================
Iteration  Violations   Elapsed       Left at the end
=========  ===========  ============  =====================================
0          61,782       35 min        spacing on M1 to M5, cut spacing
1          9,780        46 min
2          7,289        31 min
3          566          13 min
4          284          2.4 min
5 to 11    248 to 174   1.2 to 2 min
12 to 22   174 to 250   2 to 5 min    RECTONLY on M5 (177 of 177 at 22)
=========  ===========  ============  =====================================

From iteration 6 on, the violations left were RECTONLY on M5 but for one to
four metal-spacing ones, and from iteration 11 the count no longer fell. The passes grew to about 5 minutes each, so the 41 passes
left to the limit of 64 would have taken over three hours. The run was
stopped during iteration 23, and no routed database, GDS or sign-off run came
from it. The router writes its violation markers only at the end, so their
places were not seen.

Cause and fix
-------------

M4 to M7 allow only rectangles (``LEF58_RECTONLY``) and the widths of their
width tables (M5: 0.024, 0.12, 0.216 um and so on). The clock trunk carried a
non-default rule of double width, 0.048 um on M5, which is not in the table,
and a via pad of 0.024 um at the end of such a wire makes a shape that is not
a rectangle. The trunk is the only signal wiring of that width, and M5 is the
lowest layer of the rule, which fits violations on M5 alone. Commit 7c8a2cc
keeps double spacing on the trunk at the default width. This is the likely
cause, and the next routed run will show whether it is the whole one.

Next
----

* ``make signoff`` from a clean build at the start of the next session, since
  the route alone takes about three hours at 12 threads.
* The eco stage on its routed database.
