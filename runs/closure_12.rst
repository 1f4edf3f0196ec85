Closure 12: flat timing's parasitics at each corner, and the top of build b12
=============================================================================

Flat timing's parasitics at each corner
---------------------------------------

``check/flat_timing.tcl`` loads both corners in one session. Up to commit cd2fccb it read each SPEF file once, without ``-corner``. ``runs/closure_9.rst`` saw the fast corner's figures move when the files were read for each corner, and the slow corner's mean clock arrival move by more, and left the order as it was, taking the second move for a disturbance of the stitched boundary nets. Trial ``flat-spef-corner`` settled which order gives sign-off's figures, on a routed flat design: the top's ``6_final`` of trial ``top-route-edge`` (``runs/closure_11.rst``) with the partition's ``7_eco`` of ``b12``, their boundary nets stitched by ``check/spef_stitch.py``, functional mode, 1 thread a session. That top was placed on ``clean-11``'s partition views, so the pair's slacks are not a figure of any build; only the four sessions' agreement is.

.. list-table::
   :header-rows: 1

   * - session
     - ``core_clk`` mean at SS
     - ``core_clk`` mean at FF
     - against a session with one corner
   * - both corners, each file read once without ``-corner`` (cd2fccb)
     - 583.1 ps
     - 343.9 ps
     - differs at both corners
   * - both corners, each file read once for each corner
     - 444.5 ps
     - 264.9 ps
     - equal at SS in all 22 group checks; equal at FF but for two setup slacks 3.5 ps apart (top to partitions and inside the top, both ending at ``epoch[2]_reg``)
   * - SS alone
     - 444.5 ps
     -
     -
   * - FF alone
     -
     - 264.9 ps
     -

Sign-off times one corner a session, so the sessions with one corner are its reading. From this commit the script reads, for each corner in turn, the partition's file for each instance, the top's file and the stitched boundary nets; the read for one corner leaves the other's parasitics as they are, and the stitched nets still replace the split ones. On the partition alone (``b12``'s ``7_eco``, both corners) the same change moved the worst FF slacks by 4 to 5 ps onto the figures of an FF-only session and left SS as it was. The flat timing figures of ``clean-7`` and ``clean-8`` in ``runs/closure_7.rst`` and ``runs/closure_8.rst`` were read the old way and are not comparable with later ones.

``make check-flat-timing-bad STAGE=3_place`` ran with the new script on the placed databases of ``b12``'s top and partition (3 threads, 17:53 to 18:29 UTC) and rejected every bad input: the missing partition and boundary SPEF files, the partition SPEF without its clock port's net, the slow cells (release loop and both levels' inside groups fail at SS), die ports with budgets of a whole cycle (the four groups between die ports and partition registers fail at both corners, down to -1,165.8 ps of hold at FF) and die ports without budgets ("no path found" in those groups).
