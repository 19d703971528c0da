Tile rebuild with the new port budgets
======================================

The tile was built again from an empty build folder with the link and ``ray_in`` inputs at 300 ps inside (input
delay 607.5 ps), the ``ray_in_data`` hold minimum of 60 ps and the scan ports' 250 ps of top route, at eight
threads. The tile's RTL, floorplan and flow scripts were those of the clean build, with the repair stage of commit
``d02c6dc`` (its fallback keeps the clock nets' wires and repairs setup after a full reroute).

The flow's estimate on the routed tile's extraction, before the repair, was setup -19.85 ps and hold +8.84 ps. The
repair put in 59 delay cells and changed 493 cells, and its incremental route of 5,169 nets lost a pin's access
point again, so the fallback routed every signal net once more around the kept clock tree:

=============================== ==================
Iteration (full reroute)        Violations
=============================== ==================
0                               12,525
1 to 3                          1,274, 840, 238
4 to 64                         209 to 201
=============================== ==================

The router then held at about 200 violations through all 64 iterations, where the same fallback in the clean build,
with the clock nets rerouted too, reached 0 in five. After the full reroute the repair read setup -7.37 ps and hold
+9.70 ps, changed 15 more cells, and routed their 510 nets again, which ended at 209 violations after 64 more
iterations (81 metal spacings, 51 end-of-line keep-outs, 26 shorts, 31 rechecks, 8 end-of-line spacings and 4 cut
spacings, spread over the whole tile; 49 name a clock net and 71 a supply net). The flow's last estimate was setup
-2.14 ps and hold -3.28 ps.

Keeping the clock tree's wires fixed through a full reroute thus left the router unable to clear the last
violations. The repair needs a pin-access fix that avoids the full reroute (the cell beside the pin, not the whole
routing), or a full reroute that frees the clock nets too and repairs the clock slew after it.
