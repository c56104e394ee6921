# ERROR[4] bad_access: a refused ring access sets err_seen[4], and that sets
# error_flags[4], whose write-one-to-clear and read logic is already built

# refused access in the ACCESS state, outside reset
gate bad_access_masked or2  A=_39472_ B=_30240_ Y=u_registers.bad_access_masked
gate bad_access_state  nand2 A=_30241_ B=net9883 Y=u_registers.bad_access_state_n
gate bad_access        nor2  A=u_registers.bad_access_masked B=u_registers.bad_access_state_n Y=u_registers.bad_access

# err_seen[4]
flop bad_access_seen sdfh clknet_leaf_224_clk_regs D=u_registers.bad_access QN=u_registers.bad_access_seen_n after=u_registers.error_flags\[4\]$_SDFFE_PN0P_

# set term of error_flags[4]
gate bad_access_seen_inv inv A=u_registers.bad_access_seen_n Y=u_registers.bad_access_seen
gate bad_access_flag   ao21  A1=u_registers.bad_access_seen A2=net9883 B=_08054_ Y=u_registers.bad_access_flag_next
pin u_registers.error_flags\[4\]$_SDFFE_PN0P_ D u_registers.bad_access_flag_next
