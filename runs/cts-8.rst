cts-8: clock path of the resized outline
========================================

The clock-tree stage was run from the placed database of place-7 (commit
754afd2, the resized outline) with the clock scripts changed as below, at three
threads (``make do-cts``). Figures are at SS in functional mode with placement
parasitics. The same stage of route-4, on the outline before the resize, is
the comparison. The stage took 45.6 minutes, 41 of them in timing repair,
which added 10,772 hold buffers.

Cause
-----

On the routed route-4 database the clk_core path to the latest register was
read with ``report_checks -format full_clock_expanded``. The scan mux
(AO22x2) drove the three ICGx8DC root gates and the free root buffer, 20.3 fF
in all, at 114 ps of slew and took 74.2 ps. Each ICGx8DC clock pin takes
5.9 fF. Below the clk_core root gate the tree builder had put a buffer,
``clkbuf_regs_0_``, whose only load was the first buffer of the register tree,
and that added about 22 ps for 12,437 registers. Balancing rounded each branch
to the nearest whole buffer, so a branch could end up to 11 ps past the latest
one, and the latest register after routing sat on such a branch.

Changes
-------

* The root gates become ICGx5 (2.2 fF on the clock pin), still one cell for
  all three.
* A buffer on a root net that drives only another buffer is taken out, and the
  buffer below hangs on the root net (four such buffers, one on each root).
* Balancing adds whole buffers up to the latest branch and never past it.

Results
-------

.. list-table::
   :header-rows: 1

   * - at the clock-tree stage, SS
     - route-4
     - cts-8
   * - scan mux load and delay
     - 20.3 fF, 74.2 ps (routed)
     - 9.1 fF, 49.2 ps
   * - root gate delay
     - 24.2 ps (ICGx8DC, routed)
     - 35.0 ps (ICGx5)
   * - clk_core insertion, own clock report
     - 400.9 ps
     - 348.2 ps
   * - clk_core mean arrival
     - 369.9 ps
     - 331.1 ps
   * - clk_half and clk_qtr insertion
     - 401.7 ps
     - 341.6 ps
   * - skew in a domain, at ratio paths
     - 30.8 ps, 20.5 ps
     - 32.4 ps, 30.1 ps

The route-4 tree went from 400.9 ps at this stage to 385.5 ps routed. Three
more variants were timed on the cts-8 database in a scratch session: ICGx8DC
root gates with a BUFx12 or BUFx16f after the mux (max 370.5 and 367.8 ps
against 370.6 ps as built, on that session's own scale), leaf gates one to four
sizes larger (373.6 ps) and a BUFx24 at the pin (371.6 ps). None gained more
than 3 ps, and none was taken.

Setup
-----

Timing repair ended at -11.6 ps, with 14 endpoints under the 25 ps margin::

   final |  0 | 3526 | 1107 | 22 | 631 | +0.7% | -11.649 | -5379.1 | -18.1 | 14 | u_ifft.g_stages_48.u_stage_24.g_butterfly\[0\].t_q\[16\]$_DFF_P_/D

In a scratch session on the database, the four paths under +5 ps all start
at ``u_ifft.g_stages_48.u_stage_32.bypass_stage``, which drives the length-32 stage's output mux. Its three buffers took 100 ps
before the mux select, and the path then runs through the length-24 stage's
adders (t_q) and on through the bypass muxes into the shared sums of the
length-16 and length-8 stages. With the route-4 clock scripts the same
placement ended repair at -11.8 ps on the same endpoint (route-6, stopped
after this stage's repair), and its balancing read the latest branch at
391.8 ps against 357.7 ps in cts-8.

The three stage bypass selects that sit on leaf buffers were then clocked from
their leaf buffer's input in a scratch session on the cts-8 database. The
worst path through the length-32 select became +17.9 ps, and no path was left
under +15 ps. The flow now does the same after balancing (``post_cts.tcl``).
This step has not yet been through a flow run of its own, and hold on the
paths that leave those selects was not read in the scratch session.

The layout picture of the stage is cts-8.png.
