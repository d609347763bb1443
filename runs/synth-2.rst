synth-2: register names for the RTL comparison
==============================================

Sign-off's RTL comparison failed on route-4 with 2,305 of 14,320 registers
whose next states differed and 2,075 RTL registers without a partner, while
equivalence with the synthesis netlist and the bench on the final netlist
passed. Two synthesis changes were each run with ``make synth`` and checked
with ``signoff run --only rtl`` on the synthesis database (a scratch copy of
the configuration whose ``odb`` was ``1_synth.odb``).

Array words
-----------

The feedback delay lines are unpacked arrays. Read in as memories, they went
through ``opt_mem_widen``, and ``memory_map`` then made registers of fewer,
wider words. The length-24 stage's 16 words of 34 bits became
``delay_line[0][0..271]`` and ``delay_line[1][0..237]``, which no longer match
the RTL's ``delay_line[word][bit]``. The synthesis script now maps memories to
registers right after ``hierarchy``, before ``synth`` can widen them.

Table address registers
-----------------------

``memory -nomap`` turns each twiddle-table lookup into a ROM, and
``memory_dff`` merged the address register (the previous stage's tag line)
into the read port where no bypass mux lies between them, in the forward
engine's length-4 and length-8 stages and the inverse engine's length-32
stage::

   Checking read port address `$auto$memory_bmux2rom.cc:63:execute$163382'[0] in module `\rsmp': merged address FF to cell.

``memory_map`` rebuilt those ports as 47 unnamed flops after the table, so
``shared_entry`` and every multiplier register behind it lost its partner.
``synth -run :fine -nordff`` keeps the tag registers in front of the tables.

Results
-------

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area, um2
     - registers differing
     - undecided points
     - rtl
   * - route-4 (layout)
     - 115,247
     - 15,348
     - 2,305
     - not read
     - fail
   * - arrays mapped early
     - 114,184
     - 15,253
     - 305
     - 169
     - fail
   * - and ``-nordff``
     - 114,900
     - 15,313
     - 0
     - 3
     - pass

With both changes::

   PASS  rtl          7 of 7 items passed, 748 s
           note: not a full proof: 3 of 47616 compare points rest on 20000 random cycles (u_ramp.product_carry[31], u_ramp.product_carry[32], u_ramp.product_carry[33])

The generic netlists before mapping differ by 47 fewer flops and 51 more
multiplexers with ``-nordff``. The 716 further cells are taken to come from
the mapper's different choices on that netlist, which was not checked further.
With ideal clocks and no wires, the synthesis netlist's worst setup slack at
SS went from -35.5 to -50.8 ps, on an adder path into ``bin_data1[17]`` that
the change does not touch. 102 RTL registers still have no partner (dead
logic after constant tables, such as ``shared_sum`` of the length-4 stages).
Only those of stage 4 were traced; none affects the verdict. The check has
not been run on a layout with these changes yet.
