route-1: global routing of the cts-1 database
==============================================

Global routing of the cts-1 clock-tree database (151,440 cells, signal layers
M2 to M7) ended with overflow that was almost all vertical. With the platform's
adjustment of 0.25 on every layer, after ten rounds (a route of the database at
2 threads)::

   M3   1134754   1017300   89.65%   1 / 12 / 53224
   M5    843911    676463   80.16%   1 /  7 / 23528
   M7    613758    392382   63.93%   1 /  5 / 10212
   Total                              19 / 28 / 88009

while M2, M4 and M6 stood at 62%, 51% and 31%. With less reduction on the
upper vertical layers (M3 0.20, M5 0.10, M7 0.05) the flow's own global route
ended at 15,480 (M3 7,910, M5 4,496, M7 2,886) after ten rounds and 19
minutes. The overflow lay in a band across the whole die width from about
y = 68 to 108 um, strongest over the lower bin-buffer SRAMs
(``scripts/congestion_map.py`` on the report):

.. image:: route-1-congestion.png

Two stage failures came first. The flow's incremental round after the first
route had no ``-allow_congestion`` and stopped on the overflow (GRT-0116), and
once that round was given it, the parasitic estimate after antenna repair found
no routes (EST-0005). The kit has no antenna rules, so antenna repair is now
skipped, and ``flow/pre_grt.tcl`` leaves out the incremental rounds, which
have nothing to reroute while repair at global route is skipped. The tree's
18 non-default rules are dropped before routing, since the router spent its
congestion rounds taking them off one net at a time.

Cause
-----

The overflow came from the scan chains, not from the units or the SRAMs. The
stitch script sorted each clock tree's flops by position along the band last,
so the band, meant as the major key, became the minor one (``lsort`` is
stable), and consecutive flops of a chain sat at nearly the same x anywhere in
height. Measured on the cts-1 database:

.. list-table::
   :header-rows: 1

   * - figure
     - chains by column
     - chains by band
   * - scan links, vertical length
     - 727,015 um
     - not measured
   * - scan links, total length
     - 739,272 um
     - 47,067 um
   * - buffers that serve only the chains
     - 8,290
     - 8,353 (hold, after re-stitching)
   * - half-perimeter wire length, whole design
     - 1,366,389 um
     - 691,456 um
   * - share of the vertical crossings at y = 85 um that are scan links
     - 75%
     -
   * - global-route overflow, ten rounds, 0.25 on every layer
     - 88,009
     - 0 (route of a re-stitched copy)

Functional nets cross the band about 2,000 times against about 8,000 vertical
tracks, so the units' placement was not the cause, and the SRAM rows and their
M5 grid take 4 to 8% and under 0.5% of a cut.

Fix
---

``flow/scan_stitch.tcl`` now sorts by position along the band first and by
band last. The cts-1 database was not placed again: ``make restitch``
(``flow/restitch.tcl``) takes out the 8,290 chain buffers, the three lockup
latches and the scan port buffers, runs the corrected stitch on the placed
flops (again eight chains of 1,832 and one of 1,827 flops with three lockup
latches), and repairs hold on the new links, which took 8,353 hold buffers
(+4.4% of cell area) for 8,736 failing links at a margin of 15 ps. The layer
adjustments went back to the platform's. The routed run of this database is
route-2.
