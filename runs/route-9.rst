route-9: leaf gates at their registers, and the ECO stage
=========================================================

Route-9 started from route-7's placed database, like route-8, in a clone of
commit b58730f, and ran ``make signoff NUM_CORES=12`` from the clock-tree stage
to GDS. Against route-8 the clock-tree hook moves every leaf gate to the centre
of its registers and sizes it again for them (ICGx1 to ICGx4 for up to 4, 8, 12
and 16 registers). The clone was then brought to commit ce99a01, and the ECO
stage (``make eco``) and the GDS were run on its routed database. Sign-off ran
from the main checkout on that database with ``--record``, and the project's
own scripts from the clone. Other runs shared the machine throughout.

.. image:: route-9.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 57 min 47 s
     - leaf gates 93 ICGx4, 29 ICGx3, 30 ICGx2, 14 ICGx1; first repair
       -34.8 ps; 23 registers clocked late; second repair +3.2 ps; 10,293
       hold buffers
   * - global routing
     - 4 min 55 s
     - no overflow; M2 33.0%, M3 47.9%, M5 12.4% of their resources
   * - detailed routing
     - 20 min
     - 0 violations; 503 mm of wire, 1.17 million vias; peak 18.6 GB
   * - final report
     - 4 min 43 s
     -
   * - ECO, final report again, GDS
     - 6 min, then 1 min
     - 10 cells to SLVT; worst setup at SS -2.4 to +1.0 ps with the flow's
       parasitics

Sign-off
--------

``signoff run signoff/rsmp.toml --record -j 12`` from the main checkout, with
the pending list as it stood before the clock slew row was added, ended::

   SIGNOFF FAIL rsmp (not signed off): 27 passed; failed: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in both modes at every corner, the RTL comparison
passes (3 of 47,618 points on random cycles, in ``u_ramp.product_carry``), and
DRC, LVS, IR drop (16.7 mV, 2.39%), grid, routing and electrical pass.

.. list-table::
   :header-rows: 1

   * - slack, ps
     - SS
     - TT
     - FF
   * - func setup
     - +1.0
     - +203.2
     - +275.2
   * - func hold
     - +29.8
     - +13.8
     - +1.9
   * - shift setup
     - +4,641.1
     - +4,723.8
     - +4,769.5
   * - shift hold
     - +29.8
     - +13.8
     - +1.9

The worst setup path at SS is still the inverse engine's length-8 multiplier,
``common_middle[4]`` to ``total_i[30]``. The worst hold at FF is an SRAM
write-data pin of the output reorder.

``clocks`` failed on clock slew at TT, now on two registers::

   slew/func/TT  81.584 ps (at most 60), u_ramp.imag_carry[0][12]$_DFFE_PP_/CLK; 2 of 14742 pins over

The clone ``_207854__split_1`` (ICGx4, at y = 37 um) drives 14 registers at
y = 17 to 31 um and two at y = 142 and 149 um. The split sorts a gate's
registers into columns by x and cuts each column into runs of 16 by y, with no
bound on a run's extent, and moving the clone to the centre of its run leaves
those two 110 um away. The far leaf gate of route-7 and route-8 is gone.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - design shares
     - pass: 98.2% of 14,739 flops gated (13.5% behind leaf gates), 13.5% SLVT,
       die 142.02 x 213.03 um (2:3)
   * - clock report
     - fail: clk_core insertion 363.9 ps at SS against 350 (mean 314.1 ps);
       clk_half and clk_qtr 326.0 ps; skew 52.0 ps, ratio paths 38.1 ps;
       clk_core 274.1 ps at TT
   * - reset simulation
     - pass: no control output unknown in six runs
   * - scan shift
     - pass: 8 chains, 14,727 flops
   * - idle power
     - pass: 1.549 mW idle against 73.869 mW at full load (2.1%, TT)

The bad-input runs of the five scripts followed in the same loop, and each
rejected its bad input as its target requires; of the ten targets only
``clock-report`` failed.
