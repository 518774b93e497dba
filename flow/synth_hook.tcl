# qcc synthesis hook, sourced by ORFS after the sources are read (SYNTH_CANONICALIZE_TCL)
#
# Register arrays become registers here, one per row, before synthesis can merge rows
# into wide words. Merged, u_notify.entry_new[0] held rows 0 and 1 and the netlist's
# entry_new[1] was the RTL's row 2, so the proof against the RTL paired the wrong rows.
yosys proc
yosys memory -nowiden -nordff

# Registers without a reset get a start value of zero, for optimisation only. Synthesis
# otherwise folds a register that only ever loads a one to that constant, since its
# start is undefined: u_writeback.cpl_op_code[3] was removed, and the proof against the
# RTL lost every register behind it (the lookup's stage 2, the arbiter's slot counters).
# The flops have no power-up state, and the start values are dropped from the netlist
# when it is copied out of ORFS.
yosys setundef -zero -init t:\$dff
