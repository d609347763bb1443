place-7: CI from a clean clone with the outline sized again
===========================================================

``.ci/run`` ran on a clean clone of commit 228cc16 with an empty HOME and
passed in 33 minutes 53 seconds (``ci: 7 passed, 0 failed``). It is the first
placement of the outline sized again for 54% at synthesis (commit a1e7377):
core 137.7 x 206.55 um, die 142.02 x 213.03 um.

The floorplan and scan check on the placed database::

   PASS outline: core 137.70 x 206.55 um, width to height 0.667
   PASS utilization: 54.0% of the core at synthesis (15348 um2)
   note utilization: 58.8% of the core after placement
   PASS scan_chains: 8 chains hold 14767 of 14767 scan flops
   check_floorplan: 0 failed

and on the bad floorplan ``check_floorplan: 15 failed``, as required. The
early sign-off run on the placed database ended ``SIGNOFF PARTIAL`` with
placement, exceptions, sdc and constrained passing (lock not applicable in the
clone). The placement repair ended at -9.7 ps on one endpoint (ideal clocks),
where route-4's larger core had met timing at this stage.

The run before it, on commit 373b9dc with the outline of the RTL freeze,
failed in 28 minutes 44 seconds on that check alone::

   FAIL utilization: 48.2% of the core at synthesis (15348 um2)

since the split-table change had taken synthesis from 17,111 to 15,348 um2.
That failure is why the outline was sized again.

After place-7, run route-5 (a clean clone of commit a1e7377, ``make signoff
NUM_CORES=12``) was stopped during its clock-tree stage, after 67 minutes, to
end the working session. Its branch balancing read the latest branch mean at
395.0 ps at placement parasitics, against 403.3 ps in route-3 on the larger
core. It has no routed result.

The function group of the same run (lock, design, bench, coverage, mutants)
passed as in route-4. This outline has not been through the clock tree or
routing yet.
