# Jackfruit-FP tile settings from the clock tree on

# clock tree
# Each bank's clock pin gets a buffer of its own beside it (hang_macro_clocks.tcl).
export JFP_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
# A leaf whose farthest flop stands this far (um, Manhattan) from its buffer is split (split_leaves.tcl). On the
# routed tile of commit 0e486cc the one leaf over the clock slew limit, clknet_leaf_76_clk_regs (79.8 ps at TT on
# 3 pins, limit 60), reached 21.8 um, and 2 other leaves of 335 reached 20 um or more.
export JFP_LEAF_REACH_LIMIT = 20
