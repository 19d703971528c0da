# Jackfruit-FP tile settings from the clock tree on

# clock tree
# Each bank's clock pin gets a buffer of its own beside it (hang_macro_clocks.tcl).
export JFP_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
