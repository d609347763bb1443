synth-4: the ECO's synthesis netlist
====================================

``make carry-synth`` copies ``flow/`` into the build folder, applies
``eco/carry.patch`` to the copy and synthesizes the frozen RTL from it as
flow variant ``carry``. The patch is run synth-3's step: after ABC, a
``DFFHQNx1_ASAP7_75t_L`` whose data input is a constant is replaced by the
constant that it loads (a techmap on ``_TECHMAP_CONSTMSK_D_``, in the new file
``constant_registers.v``), and ``opt_clean`` removes what that leaves. The
netlist, ``results/asap7/rsmp/carry/1_2_yosys.v``, is the ECO's
``files.synth``. The run was made in the main checkout on commit 082836d with
the patch and target of this change; it took 5 minutes (``1_2_yosys.log``:
``Elapsed time: 4:58.06``).

Against release 1.0's netlist
-----------------------------

Read from ``synth_stat.txt`` of both variants and from the guard of
``flow/eco_carry.tcl``, which compares the register names of the two netlists:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area, um2
     - registers
     - clock gates
   * - release 1.0 (route-14)
     - 114,900
     - 15,312.81
     - 14,739
     - 49
   * - with the patch
     - 114,897
     - 15,311.94
     - 14,736
     - 49

The three registers that the patch removes are
``u_ramp.product_carry[31]``, ``[32]`` and ``[33]``; no register is added and
every other register keeps its name. Gate names (``_NNNNNN_``) are numbered
again from the removed cells on, and clock-gate instances are numbered by
synthesis, so the guard compares only the count of clock gates. As in synth-3,
the singleton tie cells of ``hilomap`` now drive the loads of the three
removed registers at 1 (the ``QN`` of a register that loads 0).

Warnings
--------

Synthesis prints 78 warnings, the same 78 as release 1.0's synthesis, and no
other (``1_2_yosys.log``, last line of the script)::

   Warning: Wire rsmp_ifft$rsmp.u_ifft.$memory\ratio_entries$rdmux[0][1][1]$b$141528 [38] is used but has no driver.
   ...
   Warning: Wire rsmp_ifft$rsmp.u_ifft.$memory\ratio_entries$rdmux[0][1][1]$b$141528 [0] is used but has no driver.
   Warning: Wire rsmp.$flatten\u_ifft.$memory\ratio_entries$rdmux[0][1][1]$b$141528 [38] is used but has no driver.
   ...
   Warning: Wire rsmp.$flatten\u_ifft.$memory\ratio_entries$rdmux[0][1][1]$b$141528 [0] is used but has no driver.
   Warnings: 78 unique messages, 78 total

They are the 39 bits of one word, printed twice, by the ``check`` passes
before and after flattening (steps 7.3 and 7.7 of the log). The inverse
engine keeps a three-entry array, ``logic [38:0] ratio_entries [3]``
(``rtl/rsmp_ifft.sv``), and reads it with ``ratio_entries[rot_ratio]``, a
two-bit index. ``memory_map`` builds a four-way read multiplexer, whose fourth
input, index 3, has no entry behind it. ``rot_ratio`` never reaches 3: the
register block resets the ratio to code 2 (4/3) and refuses a write of code 3
(``rtl/rsmp_regs.sv``: ``if (write_strb[0] && write_data[1:0] != 2'd3)``),
and the framer, bin mapper and ramp pass that code on to ``rot_ratio``
through registers that copy it, those with a reset taking 4/3 as well
(``rsmp_framer.sv``, ``rsmp_bin_mapper.sv``, ``rsmp_ramp.sv``). This was
read in the RTL, not proved: no check here shows that a copy without a reset
cannot hold 3 between power-up and its first block. Run ratio-1 later
checked every copy and use of the code with SymbiYosys (``make ratio-proof``,
formal/README.rst, section "Ratio codes from power-up"): the framer's copies
never hold 3 from the power-up reset on, and the engines' uses never see 3
from the seventh edge of the gated clock, by k-induction under the framer's
frame stream. Two rules of that stream are checked only to a bound of 366
steps, so the point stays open for them. The run also showed that the result
needs ``s_axi_aresetn`` asserted at power-up, which the interface description
now requires. ``setundef -zero`` ties
the undriven bits to 0, so the netlist would read a zero entry there. The RTL
stays as it is; sign-off's ``structure`` check, which looks for badly driven
nets in the final netlist, passed on both databases, and its ``rtl`` check
proved the final netlist equal to the RTL.

Not run here
------------

Placement, clock tree and routing were not run on this netlist: the ECO
(run eco-1) takes its three removed registers out of release 1.0's routed
database instead.
