Top static drop with the tiles as single loads
==============================================

The top's sign-off reads a static drop of 3.0% on VDD against its 1.5% share, worst at the north-east tile. To see
where the drop lies, OpenROAD's ``analyze_power_grid`` was run on the clock-tree database of trial e1 (runs record
"Closure trials after the first full pass", variant e1 on placed-tile views), with each tile's power set to its own
run's 61 mW, the supply at 0.7 V and the cells at the tool's default activity:

::

    Worstcase IR drop: 2.10e-02 V
    Percentage drop  : 3.00 %

    u_tile_ne,VDD,M1,227.7360,280.8480,0.678970
    u_tile_nw,VDD,M1,69.0720,280.8480,0.682055
    u_tile_se,VDD,M1,227.7360,60.5040,0.685168
    u_tile_sw,VDD,M1,69.0720,60.5040,0.690170
    u_dispatcher/_3413_,VDD,M1,42.1740,172.5300,0.691699

The four worst nodes are the tiles' own terminals, one node per tile at its centre. The next is a spine cell at
8.3 mV (1.19%). With the tiles' power set to 0 the same spine cell is again the worst, at the same voltage, so the
tiles' currents do not reach the spine's part of the grid:

::

    Worstcase IR drop: 8.30e-03 V
    Percentage drop  : 1.19 %

The drop of each tile therefore lies between the M7 supply pins and that one node. A tile draws its current
through 26 M5 straps on each rail and some 570 M5-to-M6 via stacks, spread over 142.6 x 121.0 um, while the
analysis takes all of it at one point. The tile's own run, which loads every cell of the tile on its straps, reads
0.88% on VDD and 0.83% on VSS.

Not checked: the drop with each tile's current spread over its straps, which needs an analysis of its own. Both
figures above use the tool's default activity rather than the sign-off workload, and a placed-tile database rather
than the release layout, so they are estimates.

The drop with each tile's current spread over its straps is now analysed by the project's own check, described in
the run record "Top static drop with the tiles' current spread". On the routed top before its final stage, with
8 x 8 stand-ins a tile, the tiles' worst nodes read 0.55% on either rail. The worst node of each rail is then a
spine cell, at 1.53% on VDD and 1.51% on VSS, whether or not the tiles draw current.
