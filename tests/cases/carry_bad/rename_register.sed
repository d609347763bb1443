# renames one register of the new synthesis netlist that has no tied input, so that the netlist seems to drop it
s/\\u_ramp\.product_carry\[30\]\$_DFFE_PP_ /\\u_ramp.product_carry_renamed[30]$_DFFE_PP_ /
