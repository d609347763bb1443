handoff-1: hand-off views of route-12
=====================================

``make handoff`` and ``make handoff-compare`` ran at commit 234090d on
route-12's routed database, six OpenROAD sessions of one thread each in both. The views took
2 min 3 s, the comparison 1 min 38 s.

.. list-table::
   :header-rows: 1

   * - view
     - size
     - contents
   * - ``rsmp.gds``
     - 147.9 MB
     - the flow's GDS, SRAM cells referenced without layout
   * - ``rsmp.lef``
     - 54 kB
     - 142.02 x 213.03 um; 341 signal pins (M4 west and east, M5 north and
       south); ``VDD`` and ``VSS`` as seven M9 straps each; one obstruction
       of the whole die on M1 to M9 and the threshold layers
   * - ``rsmp.v``
     - 16.0 MB
     - no tap, fill or decap cell
   * - ``rsmp.spef``
     - 174.2 MB
     - the flow's extraction
   * - ``rsmp_func.sdc``, ``rsmp_shift.sdc``
     - 142 kB, 68 kB
     - port budgets with ``-reference_pin`` at the register chosen by the
       mean arrival at TT
   * - ``rsmp_SS.lib``, ``rsmp_TT.lib``, ``rsmp_FF.lib``
     - 66 kB each
     - 104 timing groups at SS, all referred to ``clk_core``; clock tree
       from ``clk_core`` 211.1 to 337.3 ps at SS

The timing models have arcs only at the ports timed on clk_core::

   clk_core min_clock_tree_path, max_clock_tree_path
   smp_data, smp_valid, div_sync    setup_rising, hold_rising
   rst_n, scan_in                   setup_rising
   smp_ready, scan_out              rising_edge

The AXI4-Lite ports and ``eq_*`` and ``tph_*`` have none, since
``write_timing_model`` wrote no arc to clk_half and clk_qtr, which are
generated on the block. The model's area is the
cells' (17,999 um2), not the outline's (30,254.5 um2).

Comparison
----------

The first ``make handoff-compare`` ended::

   [ERROR ORD-2010] no technology has been read.
   handoff_compare: FAIL no slack for SS smp_data max, ...

since the wrapper around the model was linked without a technology LEF, and
the target failed rather than printing a partial table. With the technology
and the block's abstract read, it printed (slack, ps, port delays 0 at the
``clk_core`` port, no derate)::

   corner port       side     netlist     model  model - netlist
   SS     smp_data   max       1075.5    1076.6             +1.1
   SS     smp_valid  max        894.7     864.7            -30.1
   SS     div_sync   max        929.4     931.0             +1.6
   SS     smp_ready  max        396.2     395.5             -0.7
   SS     smp_data   min       -194.5    -197.7             -3.2
   SS     smp_valid  min       -166.7    -143.9            +22.8
   SS     div_sync   min       -164.6    -166.8             -2.1
   SS     smp_ready  min        495.7     560.5            +64.8

TT and FF follow the same pattern with smaller differences (integration
notes). In a separate session with the constraints' derates left in, the
netlist's setup slack at ``smp_data[0]`` was 27 ps below the model's at SS,
and without them the two agree within 4 ps on ``smp_data``, so the model
carries no derate. The model's output arc has
one delay table, so its hold at ``smp_ready`` uses the latest clock-to-output
and is up to 65 ps optimistic. The model was not checked in a parent design,
and the abstract was read back only to count its pins and to link the
comparison's wrapper.
