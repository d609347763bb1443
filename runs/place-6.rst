place-6: CI from a clean clone with the frozen outline
=======================================================

``.ci/run`` on a clean clone of commit 5767104 with an empty HOME, at 12
threads, passed in 46 minutes (``ci: 7 passed, 0 failed``). The function
checks passed (bench 16 of 16 items, coverage 9 of 9, mutants 2 of 2), and the
flow through placement ran for the first time with the frozen outline, the
chains stitched band by band and the M8 offset of the grid::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 149.958 224.910 ) um
   [INFO IFP-0101] Core BBox: (  2.160  3.240 ) ( 147.798 221.670 ) um
   scan: chain 7 has 1827 flops
   scan: 3 lockup latches

The placement repair ended at -48.1 ps on 112 endpoints (total -5.2 ns),
against -11.4 ps on 6 in place-5, with the worst endpoint again in an inverse
stage's twiddle multiplier (``u_stage_24...u_multiply.common_low[21]``). The
early sign-off run passed its four checks, and the floorplan check passed every
item (53.8% at synthesis, 59.0% after placement, pins and macros as planned),
while rejecting the bad floorplan case. The clock tree and routing were not run
on this database; the grid script's cap on stack cuts (commit 124907b) came
after it.

A second clean clone, of commit 1cdf1c0 (the capped grid stacks included),
passed ``.ci/run`` with an empty HOME in 3,017 seconds (50 minutes), again
with the early run and the floorplan check passing. Both CI runs exceed the
20 minutes aimed at; synthesis, placement and the mutants take most of it.

