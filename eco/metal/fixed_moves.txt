# Gates that the patch search takes as given, on nets of the ECO revision's
# final netlist, in the form of the search's own moves
# POINTER's load: the frame-end AND (frame end and gen_run), which feeds the
# pointer only through these two pins, ANDed with the register bank's run bit.
# Random words can't find this change, since the frame end is a conjunction
# of 15 counter bits.
nand2 A old:_13147_ B old:u_reg_bank.run_q Y new:pointer_load_n
inv A new:pointer_load_n Y pin:_35171_/B1
inv A new:pointer_load_n Y pin:_35176_/A
# FRAME_COUNT's load of 1: the starting inverter takes the warm-up term (run
# bit and not gen_run), and the pointer's five taps and the count's bit 1
# tap keep their old terms. Bit 0's running term becomes gen_run, which
# every increment implies.
nand2 A old:u_reg_bank.run_q B old:net3057 Y pin:_35198_/A
inv A old:_13149_ Y pin:_35202_/A1
inv A old:_13149_ Y pin:_35205_/B1
inv A old:_13149_ Y pin:_35216_/A1
inv A old:_13149_ Y pin:_35250_/B1
inv A old:_13149_ Y pin:_35261_/A1
inv A old:_13175_ Y pin:_36176_/B1
inv A old:net3057 Y pin:_36175_/A2
# FRAME_COUNT's increment: the count's nine taps of the frame start move to
# POINTER's load.
inv A new:pointer_load_n Y pin:_36173_/A
inv A new:pointer_load_n Y pin:_36174_/C
inv A new:pointer_load_n Y pin:_36192_/B
inv A new:pointer_load_n Y pin:_36223_/B
inv A new:pointer_load_n Y pin:_36231_/B
buf A new:pointer_load_n Y pin:_36204_/A
buf A new:pointer_load_n Y pin:_36247_/B
buf A new:pointer_load_n Y pin:_36256_/A
buf A new:pointer_load_n Y pin:_36190_/B
