synth-1: first synthesis and the block size
===========================================

The whole RTL was synthesized with the flow's settings (slow corner, Yosys
clock gates, ``-noabc``, no adder map, LVT first) for both values of
``BLOCK_POINTS``, each from a copy of the package with only that constant
changed (``make block-points``). Both RTL trees are the same working copy.

.. list-table::
   :header-rows: 1

   * - BLOCK_POINTS
     - cells
     - flops
     - leaf clock gates
     - area, um2 (with 548 um2 of SRAM)
   * - 36
     - 128,221
     - 12,164
     - 50
     - 16,348
   * - 48
     - 128,624
     - 12,808
     - 46
     - 16,400

The two sizes differ by 0.3% in cells, so the engines' structure does not
scale with N: the forward engine shrinks from 12,808 to 12,164 flops, and the
rest is the same. Either count is about 2.6 times the planned 50,000
instances, and the rule that picks the size nearer 50,000 does not separate
them (36 is nearer by 403 cells).

Where the cells go, at N = 48::

   12808  INVx1_ASAP7_75t_R
   12808  DFFHQNx1_ASAP7_75t_L
   12288  XNOR2x2_ASAP7_75t_R
   10644  AO21x1_ASAP7_75t_R
    7687  NOR2x1_ASAP7_75t_R
    7104  BUFx2_ASAP7_75t_SL
    6649  MAJx2_ASAP7_75t_R

There is exactly one inverter for each flop. DFFHQx4, the only flop with a
true output, is barred because it has no scan twin, so every flop is mapped to
DFFHQNx1 with an inverter after its QN, and ABC, which sees the flops as the
edges of its logic, cannot take the inverters back where a flop feeds a flop
or a macro. They are 10% of the cells and 560 um2. 8,260 BUFx2 come from ABC.

Outline
-------

The floorplan takes 54% of the core at synthesis and a width to height of
2:3. The first placed run (place-1, 15,853 um2 at synthesis) gave a core of
140.2 x 210.3 um in a die of 144.5 x 214.7 um. The RTL grew to 16,400 um2
before place-2, whose core is 142.6 x 213.8 um. The estimate of 96 x 144 um
no longer holds. The outline stays derived from the synthesized area until
the RTL freezes, and is then written into the configuration as fixed die and
core areas.

Not checked
-----------

Neither size was placed at N = 36. Synthesis timing is not recorded here; see
place-1 for the paths.
