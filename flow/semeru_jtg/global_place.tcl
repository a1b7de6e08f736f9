# Global placement of semeru_jtg, ahead of scan stitching

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_4_io_flops

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters $tie_master -left 1 -right 1

# The logic gathers in the south band's middle at the target density, where
# global routing overflowed met1 and met3 at 0.5.
global_placement -timing_driven -density 0.4 -skip_routability

save_stage 3_1_global_place
