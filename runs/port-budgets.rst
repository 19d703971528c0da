Flat timing of the port budgets
===============================

The flat timing also times every port group of both levels. Each of its four sessions (SS and FF, func and shift)
takes the worst setup and hold slack through the pins of each tile group on all four instances and from or to each
top group, and the slack at the cell beside every tile pin. Four sessions of the tile alone under its own budgets,
with the same SPEF, give the tile's side of each pin. ``scripts/signoff/port_report.py`` turns both into the table
of the plan (section "Timing budgets", "Port budgets against flat timing"), with ``make port-report``.

Every figure below comes from the final layouts of the earlier clean build (run record "Clean build and sign-off",
commit ``6dc1e79``), with OpenSTA 3.1.0 on two threads:

::

    make port-report FLAT_RESULTS=<the clean build's build/flow/results/asap7> FLAT_DIR=build/flat FLAT_THREADS=2

A flat session took 4.5 to 5 minutes and a tile session about 40 s. Those layouts were built before the drains
were merged per tile column and the sum banks moved to the east end of the spine, so they are not the layouts of
the present top.

First pass
----------

The first pass used the budgets then committed: 707.5 ps on the link and ``ray_in`` inputs, and half the period on
the tile's and the top's scan ports in functional mode. Its functional-mode table, as the port report wrote it (slack and margin in ps, setup at
SS, hold at FF):

::

    ===== ==================== ==== ===== ================== =========== ========== ======= ========== ========= =======
    Level Group                Dir. Ports Budget max / min   Setup alone Setup flat Margin  Hold alone Hold flat Margin
    ===== ==================== ==== ===== ================== =========== ========== ======= ========== ========= =======
    tile  Spine link           in   194   707.5 / 0          -0.7        388.7      373.1   6.9        100.8     87.7
    tile  Spine link           out  194   657.5 / -35        9.7         388.7      330.8   21.3       100.8     70.4
    tile  Row link             in   194   707.5 / 0          2.6         521.0      514.5   3.9        63.9      46.4
    tile  Row link             out  194   657.5 / -35        37.0        521.0      479.9   16.7       63.9      34.2
    tile  ``ray_in``           in   193   707.5 / 0          -11.8       286.8      280.6   9.0        123.5     99.3
    tile  ``ray_in``           out  1     657.5 / -35        60.5        615.5      555.0   30.0       1.2       -28.8
    tile  Fill                 in   265   707.5 / 0          1.8         -153.3     -170.0  6.4        93.9      76.8
    tile  Drain                in   9     707.5 / 0          7.0         146.1      136.8   8.7        133.6     120.0
    tile  Drain                out  257   657.5 / -35        52.4        60.1       -25.4   13.1       -3.0      -24.9
    tile  Result               in   1     707.5 / 0          16.1        553.7      537.6   17.3       67.8      50.6
    tile  Result               out  49    657.5 / -35        22.6        286.4      263.8   29.1       27.0      -6.3
    tile  ``cfg_*``            in   6     707.5 / 0          2.2         39.3       25.8    22.9       109.1     84.9
    tile  ``status_*``         out  66    657.5 / -35        61.6        386.4      314.7   23.4       91.1      64.3
    tile  ``tile_index``       in   2     707.5 / 0          11.5        no path    no path 24.8       no path   no path
    tile  ``rst_n``            in   1     707.5 / 0          17.5        259.6      242.1   20.0       108.3     88.3
    tile  Scan                 in   8     468.75 / 0         191.3       32.0       -159.2  21.1       61.5      38.6
    tile  Scan                 out  8     468.75 / 0         179.6       -18.4      -225.3  56.1       128.6     57.3
    top   ``mrd_*``            in   258   420 / 0                        21.1                          18.2
    top   ``mrd_*``            out  37    420 / 0                        203.7                         74.4
    top   ``mwr_*``            in   3     420 / 0                        161.5                         35.6
    top   ``mwr_*``            out  293   420 / 0                        -22.1                         81.9
    top   ``ahb_*``            in   60    1000 / 0                       370.7                         25.1
    top   ``ahb_*``            out  35    1000 / 0                       -187.6                        56.4
    top   ``rst_n``            in   1     937.5 (max. delay)             907.0                         no path
    top   ``hresetn``          in   1     2000 (max. delay)              1969.8                        no path
    top   Scan, chains 0 to 11 in   12    468.75 / 0                     32.0                          22.3
    top   Scan, chains 0 to 11 out  12    468.75 / 0                     -18.4                         101.3
    top   Scan, chain 12       in   1     1000 / 0                       767.5                         24.1

Three groups stood out at SS in functional mode:

::

    tile fill in setup -153.28 u_brick_loader/fill_data[193]$_SDFF_PP0_/QN u_tile_se/u_control/bank_fill_data[193]$_DFF_P_/D
    tile scan out setup -18.35 u_tile_se/u_link_rx/in_data_q[192]$_DFF_P_/QN scan_out[7]
    tile ray_in in setup 286.83 u_dispatcher/ray_in_valid[2]$_SDFF_PN0_/QN u_tile_ne/u_ray_rx/in_valid_q$_DFF_P_/D

``ray_in`` and the link inputs left at least 281 ps of their outside time unused, while the tile alone missed
``ray_in`` by 11.8 ps. The scan ports' margins were -159 and -225 ps in both modes, because the tile's scan budget
was the top's own and left out the top's route to the first and last tile of each chain. These gave the three
budget changes listed in the plan (section "Budget changes"), each with its reason in ``constraints/jfp_tile.sdc``
or ``constraints/jfp_top.func.sdc``.

The fill path was traced in a flat session of its own at SS:

::

     Cap   Slew  Delay   Time   Description
           36.3    9.2  356.6 ^ u_brick_loader/fill_data[193]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     1.5   40.8   96.3  452.9 v u_brick_loader/fill_data[193]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     2.3   59.8  133.1  586.0 v u_brick_loader/hold13002/Y (HB4xp67_ASAP7_75t_R)
    37.8  257.0  162.1 1020.8 ^ place9424/Y (BUFx2_ASAP7_75t_L)
     0.9   47.9  266.2 1287.0 ^ u_tile_se/hold7468/Y (HB4xp67_ASAP7_75t_R)
                       -153.3   slack (VIOLATED)

The top alone, with the tile's slow view in place of its netlist and the same top SPEF and constraints, reads
-13.0 ps on the same path and -41.4 ps at worst into SE's fill pins (``fill_data[212]``). The view gives one setup
value per pin, so it cannot see the 266 ps that the tile's hold buffer takes behind a pin with 257 ps of slew.

The mean clock arrival at the top's own registers, midway between early and late, was 322.9 ps at SS and 227.4 ps
at FF for ``clk`` (2,986 registers) and 208.6 ps and 143.8 ps for ``hclk`` (928 registers), from the flat
sessions' sink lists in functional mode.

Findings that kept their budgets
--------------------------------

* Fill into SE misses by 153.3 ps, a margin of -170 ps, while the tile alone meets its budget. The tile's side
  already uses its 200 ps, so no division of the period closes the path. The top's route from the brick loader at
  the west end takes 664 ps from the register's clock to SE's pin, a hold buffer of 133 ps included, and its last
  ``BUFx2`` leaves the pin 257 ps of slew where the budget assumes a ``BUFx4``. The fix belongs to the top, with
  stronger drivers toward the east tiles' fill pins or a register on the way.
* The output minimum of -35 ps left margins of -28.8 ps on ``ray_in_ready``, -24.9 ps on ``drain_data`` and
  -6.3 ps on ``result_*`` at FF. It covers OCV on the H-tree's branches, and for outputs that face the spine it
  also counts on the top's tree to clock those registers within about 35 ps of the tiles' mean. Two registers were
  later than that, ``u_dispatcher/ready_q[2]`` by 40 ps and ``u_result_writer/mwr_data[38]`` by 72 ps. A wider
  budget would put hold delay on every tile output for two late registers, so the budget stays and the top's tree
  is to be repaired. The flat hold read +1.2 ps on ``ray_in_ready`` and -3.0 ps on ``drain_data[38]``.
* The drain outputs left a setup margin of -25.4 ps, but the flat path passed by 60.1 ps on the tile's own slack.
  The drain data now goes to the drain merge register of its column, so this finding must be checked again.
* ``mwr_*`` outputs (-22.1 ps) and ``ahb_*`` outputs (-187.6 ps) missed inside the top, from the port registers to
  the west edge and through the read multiplexer. These budgets come from the specification's limits.
* The result input, status, reset and drain inputs kept margins of 137 to 538 ps.
* ``tile_index`` has no timed path in the cluster, since the top ties it.
* In shift mode ``test_mode`` opens the reset synchronizers' bypass, so ``rst_n`` reaches every synchronous reset
  directly, and its 937.5 ps bound kept 105.9 ps at SS.

Second pass
-----------

After the changes, the flat sessions were repeated on the same layouts under the new top constraints. The SS
sessions in both modes and the FF session in functional mode agree with the first pass except at the scan ports.
During the second pass the build folder that holds the finished layouts received a new tile netlist and SPEF, so
the FF shift session and the four tile sessions read a different tile and were set aside. The rows marked derived
follow from the change of the maximum delay, which moves every path of a group by the same amount.

======================================================= ================= ===================================
Figure (SS, functional mode)                            First pass        After the changes
======================================================= ================= ===================================
Flat setup into the tile scan ports                     +32.0 ps          +125.8 ps (second pass)
Flat setup out of the tile scan ports (``scan_out[7]``) -18.4 ps          +75.4 ps (second pass)
Tile alone, ``ray_in`` inputs                           -11.8 ps          +88.3 ps (derived)
Tile alone, spine link inputs                           -0.7 ps           +99.3 ps (derived)
Tile alone, scan inputs and outputs                     +191.3, +179.6 ps +35.0, +23.3 ps (derived)
Least margin, link and ``ray_in`` inputs                280.6 ps          180.6 ps (derived)
Least margin, scan ports (either mode)                  -225.5 ps         +24.5 ps (derived)
======================================================= ================= ===================================

Since then the tile's constraints also give ``ray_in`` a minimum input delay of 60 ps in place of 0, and the
sign-off configurations carry the new port budgets.

The port report refuses a set that is cut short, lacks a pin, a group or a file, mixes two budgets in one group, or
holds an unreadable number (``make port-report-selftest``, six cases, each refused for its own reason).

Not yet run
-----------

* The new budgets have not yet been through a flat run. No layout has been built under them, and the second pass
  timed layouts that were built under the earlier ones. The table in the plan gets its figures from the next
  release run (``make signoff``, which runs ``make port-report``). Until then it says so and holds no figure.
* The tile alone has not been timed under its new budgets, and neither level's sign-off has run with them.
* The fill miss and the two late top registers behind the output hold margins are left to the top's repair, and
  the drain findings to the next release run.
* The tile alone ran on the flow's SPEF and not on sign-off's own extraction. It read -11.8 ps on ``ray_in`` where
  sign-off read -11.6 ps, and -0.7 ps on the spine link where sign-off passed.
