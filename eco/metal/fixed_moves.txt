# Gates that the patch search takes as given, on nets of the ECO revision's
# final netlist, in the form of the search's own moves
# POINTER's load: the frame-end AND (frame end and gen_run), which feeds the
# pointer only through these two pins, ANDed with the register bank's run bit.
# Random words can't find this change, since the frame end is a conjunction
# of 15 counter bits.
nand2 A old:_13147_ B old:u_reg_bank.run_q Y new:pointer_load_n
inv A new:pointer_load_n Y pin:_35171_/B1
inv A new:pointer_load_n Y pin:_35176_/A
