Jackfruit-FP hand-off views
===========================

The chip takes ``jfp_top`` as a hardened block, and ``jfp_top`` holds four copies of the hardened ``jfp_tile``. Each
level is handed on as a set of views that are written from the final database that sign-off signs, with sign-off's
own extraction. ``make handoff`` writes them to ``build/handoff/<level>/``, and ``make signoff`` runs it after both
sign-off runs. The views are build products and are never committed.

Views
-----

Every level gets the same files. A corner is ``slow`` (sign-off's SS) or ``fast`` (FF), and a mode is ``func`` or
``shift``.

================================= ======== ======================================================================
File                              Stage    Made from
================================= ======== ======================================================================
``<level>.gds``                   gds      copy of ``6_final.gds``
``jfp_tile.lef``                  abstract the tile's abstract that the top was built and signed with
``jfp_tile_<corner>.lib``         abstract the tile's model of the corner that the top was built and signed with
``jfp_top.lef``                   final    ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
``jfp_top_<corner>.lib``          final    ``write_timing_model`` on ``6_final.odb``, one session for each corner
``<level>.v``                     final    copy of ``6_final.v``
``<level>_<corner>.spef``         signoff  copy of sign-off's ``parasitics/SS.spef`` or ``FF.spef``
``<level>_<mode>_<corner>.sdc``   final    the mode's constraints, expanded on ``6_final.odb`` with the corner's SPEF
``manifest.tsv``                           file, level, stage, SHA-256 checksum and what each view was made from
``logs/``                                  each session's log, the readback figures and ``readback.txt``
================================= ======== ======================================================================

ASAP7 has one set of extraction rules, so the slow and fast SPEF files of a level are the same file.

Both levels' timing models are written from constraints without a driving cell on the clock ports, because
``write_timing_model`` would count that cell into every arc. The top's model is written from the flow's own
``6_final.sdc``, as the tile's is, with the driving cells of ``clk`` and ``hclk`` left out, the clocks propagated and
their source latency set to zero. The flow's constraints leave ``scan_en`` and ``test_mode`` free, so the models keep
the arcs of the scan ports.

Note that the tile's models are written by ORFS's ``generate_abstract``, which reads a SPEF named after the source
database, so the abstract rule copies the flow's extraction to ``6_final_view.spef`` beside ``6_final_view.odb``.
Views written before that copy was made carried parasitics estimated from placement.

Standalone constraints
----------------------

The committed SDC files count the port budgets from the register nearest the mean clock arrival
(``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which only a session that holds the layout and its parasitics can
find. The hand-off files are therefore written by OpenSTA's ``write_sdc`` in an OpenROAD session that reads the
corner's cell views, ``6_final.odb`` and sign-off's extraction, sets ``::clock_tree_built``, sources
``constraints/<level>.<mode>.sdc`` from the project's root and propagates the clocks. The file then names every
port, pin and value, starts with ``set_units -time ps -capacitance fF``, and needs no project or sign-off Tcl.

The register is found at each corner alone, as sign-off finds it, so the two files of one mode differ only in the
reference pin. The pins of the runs below are the ones that sign-off's own sessions chose.

========= ===== ======= =========================================================================
Level     Clock Corner  Reference pin (both modes)
========= ===== ======= =========================================================================
jfp_tile  clk   slow    ``u_sample_datapath/u_interpolator/partial_low[122]$_DFF_P_/CLK``
jfp_tile  clk   fast    ``u_ray_context/g_slot[3].position[5]$_DFF_P_/CLK``
jfp_top   clk   slow    ``u_job_control/det_base[17]$_DFFE_PP_/CLK``
jfp_top   clk   fast    ``u_job_control/desc_base[18]$_DFFE_PP_/CLK``
jfp_top   hclk  slow    ``u_ahb_registers/counters[1][48]$_SDFFCE_PN0P_/CLK``
jfp_top   hclk  fast    ``u_ahb_registers/brick_base[3][21]$_SDFFCE_PN0P_/CLK``
========= ===== ======= =========================================================================

Each file is read by ``scripts/handoff/standalone_sdc.tcl`` in a Tcl interpreter that knows only SDC commands, object
queries and ``list`` (which ``write_sdc`` uses to group objects). A variable, a procedure, an expression or a
``source`` line stops it.

Clock-gate views
----------------

The kit's ICG views time the enabled clock arc under a ``when`` condition on ``ENA`` and ``SE``. OpenSTA then passes
no edge through a gate that ``test_mode`` holds open, and the registers behind the tile's eight clock gates go untimed
in shift mode. Sign-off times them, so every hand-off session reads copies of the sequential views
(``asap7sc7p5t_SEQ_*``) without that condition, written to ``build/handoff/liberty/``. You must time the tile's shift
mode with such views too. With the kit's views, the tile's shift-mode readback chose other reference registers and
came out 0.46 ps (setup) and 0.99 ps (hold) away from sign-off.

Readback
--------

Each view is read once by the tool that uses it.

* The LEF and each corner's Liberty are loaded in OpenROAD (``read_lef`` after the kit's technology LEF, then
  ``read_liberty``). The macro's and the cell's signal pins must equal the netlist's ports, bit by bit. The supply
  pins are left out, since ``write_timing_model`` writes them as plain inputs.
* The netlist is timed in OpenSTA (``sta``) with its SPEF and standalone SDC, once for each mode and corner. Every
  instance must link to a Liberty cell, and reading the SDC must give no message, since a name that the netlist lacks
  or units that differ from the library's only warn.
* The worst setup slack at the slow corner and the worst hold slack at the fast corner of each mode must equal
  sign-off's figures in ``build/signoff/<level>/report.json`` (``setup_slack_<mode>_SS_ns``,
  ``hold_slack_<mode>_FF_ns``) within the tolerance below.
* The GDS, the database and the committed constraints, and for the top the tile's abstract and models, must carry the
  checksums that sign-off recorded for its inputs.

A level whose readback fails keeps its views and logs but gets no ``manifest.tsv``, and the target exits non-zero.

The tolerance is 0.1 ps (``HANDOFF_TOLERANCE``). The readback repeats sign-off's analysis on the same netlist,
parasitics, cell views and constraint values, so it should agree exactly. The remaining error is rounding, which is
at most 0.001 ps, since both figures are given to 1 fs and the constraint values to 0.000001 ps. A real difference
in the analysis can be small: the clock-gate case above moved the slack by 0.46 ps, which a tolerance of 1 ps would
have passed.

The tile's figures below come from ``make handoff-tile`` on the signed-off tile, whose sign-off run ends in PASS.
The top's come from ``make handoff`` on the clean build's final database and sign-off run, which ends in FAIL. Every
slack is in ns.

======== ===== ============ ============ ============ ============ =====
Level    Mode  Setup, slow  Sign-off     Hold, fast   Sign-off     Apart
======== ===== ============ ============ ============ ============ =====
jfp_tile func  0.004507     0.004507     0.006478     0.006478     0 ps
jfp_tile shift 0.004507     0.004507     0.006478     0.006478     0 ps
jfp_top  func  -0.187597    -0.187597    -0.013706    -0.013706    0 ps
jfp_top  shift 0.105885     0.105885     -0.013706    -0.013706    0 ps
======== ===== ============ ============ ============ ============ =====

``make handoff-selftest`` spoils copies of the tile's views, and each copy must be rejected for its own reason.

==================================================== ===============================================================
Spoiled copy                                         Rejected with
==================================================== ===============================================================
setup uncertainty 32 ps instead of 30 (func, slow)   setup at slow 2.000 ps apart from sign-off
a port budget counted from ``{*}$outside``           does not stand alone: can't read "outside"
sign-off report without ``hold_slack_func_FF_ns``    sign-off's report has no figure hold_slack_func_FF_ns
==================================================== ===============================================================

Rebuilding the views
--------------------

After ``make signoff``, the views are rebuilt from the project's root with::

    make handoff                 # both levels
    make handoff-tile            # or one level
    make handoff-selftest        # after the tile's views

To hand off another tree's build, point the inputs at it. The folders are those of the project's normal build::

    make handoff HANDOFF_RESULTS=<tree>/build/flow/results/asap7 \
        HANDOFF_TILE_VIEWS=<tree>/build/flow/jfp_tile/abstract HANDOFF_SIGNOFF=<tree>/build/signoff

Another tree's layouts are taken as they stand and only read, and this tree's own flow is not run for them. The
views and logs are still written to ``HANDOFF_DIR`` (``build/handoff`` by default).

Each view can also be rebuilt by hand from a level's ``6_final`` files and its sign-off folder.

* GDS and netlist: copy ``6_final.gds`` and ``6_final.v``.
* SPEF: copy ``build/signoff/<level>/parasitics/SS.spef`` (slow) and ``FF.spef`` (fast).
* Tile LEF and Liberty: ``make abstract-tile``, then copy ``jfp_tile.lef``, ``jfp_tile_slow.lib`` and
  ``jfp_tile_fast.lib`` from ``build/flow/jfp_tile/abstract/``. The tile's setup and hold arcs there are tables
  over the input pin's edge, merged from views written one corner a session with ideal input edges of 10, 40, 80,
  160 and 320 ps (``flow/scripts/view_slew.tcl``, ``flow/scripts/view_tables.py``), and each data input carries a
  ``max_transition`` of 320 ps, so that a reader stays within the tables.
* Top LEF: in OpenROAD, ``read_db 6_final.odb`` and ``write_abstract_lef -bloat_occupied_layers jfp_top.lef``.
* Top Liberty, one OpenROAD session for each corner: drop the ``set_driving_cell`` lines of ``clk`` and ``hclk`` from
  ``6_final.sdc``, then ``read_liberty`` for the corner's views, ``read_db 6_final.odb``, ``read_sdc`` the result,
  ``read_spef`` the corner's SPEF, ``set_propagated_clock [all_clocks]``, ``set_clock_latency -source 0 [all_clocks]``
  and ``write_timing_model jfp_top_<corner>.lib``.
* SDC, one OpenROAD session for each mode and corner: ``read_liberty`` for the corner's views (with the clock-gate
  copies), ``read_db 6_final.odb``, ``read_spef`` the corner's SPEF, ``set ::clock_tree_built 1``,
  ``source constraints/<level>.<mode>.sdc`` from the project's root, ``set_propagated_clock [all_clocks]`` and
  ``write_sdc -no_timestamp -digits 6``. Put ``set_units -time ps -capacitance fF`` at the top of the file.

The scripts are in ``scripts/handoff/``, and ``scripts/handoff/handoff.mk`` gives each session's settings.
