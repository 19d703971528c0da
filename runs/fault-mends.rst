Layout after the four fault mends
=================================

The RTL of commits ``cd4bd97`` (link receiver), ``7794326`` (result writer) and ``078a8a8`` (reset assertion into
the other clock domain) was laid out again at both levels, at the pinned thread counts. Neither run reached
sign-off.

Result writer size
------------------

The first mend of the result writer (commit ``cd96a2c``) held the beats read ahead in a buffer as deep as the
drain latency. The top's synthesis report read::

    10453 1.31E+03 jfp_result_writer$jfp_top.u_result_writer

That is 1,310 um2 against about 2,900 um2 for the rest of the top's own logic. The two-beat writer of commit
``7794326`` reads beats on each permit and otherwise against free space, and keeps a beat that arrives without a
permit::

     4849      603 jfp_result_writer$jfp_top.u_result_writer
    26114 5.02E+04 jfp_top

Tile
----

The tile's first route ended clean in four iterations. Its post-route repair stopped at once with signal 11 in
``Resizer::stitchTrees`` (from ``UnbufferMove``, WNS -15.6 ps on 264 endpoints), so the repair now keeps every
buffer (commit ``a42531d``). The repair then routed its touched nets again, and after an access round
(``DRT-1231`` on ``u_link_rx/in_data_q[136]``) its router stood at 69 violations::

    Viol/Layer          M1     M2     M3
    EOL                  0      1      0
    Metal Spacing        8     43      6
    Short                0      2      3
    eolKeepOut           0      6      0

51 of them name a clock net, mostly the ray context's gated clock roots against the rails. A run with 64
iterations held the same 69 from its 18th iteration to its 64th, so the repair now routes every net again when
its router ends with violations (commit ``d213a9e``). That reroute, continued in a second session from the
repair's database, was running when work stopped.

Top
---

The top was built on the views of the tile with those 69 violations, without the last-violation stage. Its tree
stage put in 1,911 hold buffers. The setup repair at global route ended at -146.0 ps on 4 endpoints (the tiles'
``scan_en``, which only the flow times). The detailed router left 1 violation. The threshold-voltage stage read
setup +13.3 ps and hold -12.4 ps on the flow's own view. Sign-off, flat timing and the own checks were not run.
