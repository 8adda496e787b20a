..
   ==========================================================================
   02_first_placement.rst : first global placement on the planned floorplan
   ==========================================================================

==================================================
Run 02: first global placement on the planned die
==================================================

1 Run
=====

``make place check_floorplan picture`` on commit 03526b6 with the planned die
of 2,300 um by 1,530 um, the macros at their planned places, eight scan
chains stitched by location and the ``scan_en`` buffer tree.

.. table:: Placement figures

   ============================= ===============================
   Figure                        Value
   ============================= ===============================
   Placed cells                  50,342
   Cell area                     1,136,419 um2
   Macro area                    1,186,328 um2
   Core area                     3,356,370 um2
   Utilization                   69.2% (limit of the check 44 to 60%)
   Scan chains 0 to 5 (core)     1,981 or 1,982 flip-flops each
   Scan chains 6 and 7 (fabric)  269 flip-flops each
   Advance-controller regions    47.0% and 46.9% density
   ============================= ===============================

2 Findings
==========

The floorplan check fails on utilization alone. Pin sides, macro places and
orientations, chains and routing layers pass. The picture shows the die full
apart from the two luma channels. The pixel-bus pins sit at the north end of
the east edge rather than along the east strip.

Placement turns the 40,239 synthesized cells into 50,342, mostly through the
scan flops (larger than plain ones), the ``scan_en`` tree and buffering of
high-fanout nets.

3 Decision
==========

The outline is to be derived from this measured area at RTL freeze: 52% of
the core for 2.32 mm2 of cells and macros is a core of about 4.45 mm2, so a
3:2 die of about 2,640 um by 1,760 um. The macro columns and the spine keep
their widths and move with the die.
