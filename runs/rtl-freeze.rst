RTL freeze
==========

The RTL (``rtl/``) and the SRAM models (``sim/``) are frozen at commit ce8dcf8
("Cut each twiddle into three slices in the multipliers"), the RTL of runs
place-5, cts-1, route-1 and route-2. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and is recorded in the run
that follows it.

At the freeze:

.. list-table::
   :header-rows: 1

   * - item
     - state
     - from
   * - testbench
     - 12 of 12 runs pass bit-exact against the model at ``BLOCK_POINTS`` 48
     - ``make bench``
   * - coverage
     - 100% of lines (1,009) and of branches (365), five exclusions with reasons
       in ``signoff/rsmp.toml``
     - ``signoff run --only lock,design,bench,coverage``
   * - mutants
     - 29 of 30 in the full draw, 18 of 20 in control logic (bars 26 and 14)
     - ``signoff run --only mutants``
   * - outline
     - die 149.958 x 224.91 um, core 145.638 x 218.43 um at 2.16 and 3.24 um
       margins, both 2:3, 54.0% at synthesis
     - ``flow/config.mk``, checked by a floorplan of the frozen outline

The frozen outline is set in the flow configuration with ``CORE_AREA`` and
``DIE_AREA``. The databases of runs cts-1 and route-2 were placed before it
(place-5), with equal margins of 2.16 um, so their die is 149.98 x 222.81 um
(0.673) around the same core; the next placement uses the frozen outline.

Known at the freeze: at ``BLOCK_POINTS`` 36 the ``returns`` run fails in the
testbench's own splitting of a large return sum (runs/bench-1.rst), and the
RTL's assertions in ``rsmp_framer`` and ``rsmp_bin_mapper`` can fire from a
random start before reset acts.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
     - checks after it
   * - 899d13d
     - The inverse engine reads its split table a cycle early for all three
       ratios, from the ramp's index before its last delay stage
       (``rot_index_early``), and the split stage selects by ratio.
     - Run route-2 missed setup at SS by 134 ps from ``rot_index[3]`` to
       ``u_ifft.split_entry[29]``, through seven fan-out buffers, and the same
       endpoints were the worst after placement (place-5, place-6).
     - ``signoff run --only lock,design,bench,coverage,mutants``: 12 of 12
       runs bit-exact, 100% of lines and branches, mutants 29 of 30 and 18 of
       20, latency 144 to 193 cycles as before; setup after the tree met at
       SS in run route-3.

The change took synthesis from 17,111 to 15,348 um2, 48.2% of the frozen
core, and the floorplan check in CI failed on the 54% starting utilization.
The outline was sized again at commit a1e7377 (core 137.7 x 206.55 um, die
142.02 x 213.03 um, 54.0% at synthesis); runs route-3 and route-4 used the
outline of the freeze.
