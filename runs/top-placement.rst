Top placement
=============

The first top run stopped at global placement with the check on unconstrained endpoints, and reported a large miss.

::

    global place report_wns
    wns max -527.94
    Startpoint: test_mode  Endpoint: ahb_hrdata[2]

Two causes were found. The tiles' ``scan_out`` pins were tied low until the chains were stitched, so the top's
``scan_out[0..7]`` had no timing arc and were unconstrained. The -528 ps was a constraint fault: the ``set_max_delay``
that bounds the clk-to-hclk crossings and ``rst_n`` also caught the AHB-Lite output ports, whose 1,000 ps output
delay then left -62.5 ps of required time.

The fix stitched the scan chains by location at both levels (eight tile chains, joined through the four tiles in
the RTL, four top ``clk`` chains and one ``hclk`` chain), and limited the crossing bounds to register endpoints, with
separate written bounds for the reset and test paths into the AHB-Lite outputs. Rows and taps inside macro halos
and inside the clock-route channel were removed, which cured a VSS connectivity failure at the die edge.

================ ============== ============ =============
Run              Global place   Resize       Detailed
================ ============== ============ =============
First            -527.9 ps      not reached  not reached
Intermediate     -402.6 ps      not reached  not reached
Final            -45.1 ps       -46.1 ps     -38.9 ps
================ ============== ============ =============

The only failing endpoint of the final run is ``u_job_control/backprojection`` to ``u_result_writer/mwr_data[197]``:
the mode bit fans out through four buffer levels to the 256-bit write-data mux (11 cells). It lies within the
-47 ps allowed at this stage, and a duplicated mode register is the intended fix if routing makes it worse.
``check_power_grid`` passes for VDD and VSS at both levels. Hold, the clock tree and routing were not run.
