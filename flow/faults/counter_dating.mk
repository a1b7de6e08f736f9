# Error counters and STATUS[7:4] one line cycle late, in the base revision
# (the erratum's frame-start timing) and in the metal fix
$(eval $(call bench_fault,b1_count_late,base,+test=counters,12.86,B1 counter 1 in sequencer word 2 of frame 1. dated by the bit-error counter. expected B1 counter 2))
$(eval $(call bench_fault,b2_count_late,base,+test=counters,12.86,B2 counter 2 in sequencer word 2 of frame 2. dated by the bit-error counter. expected B2 counter 3))
$(eval $(call bench_fault,metal_b1_count_late,metal,+test=counters,12.86 12.00,B1 counter 0 in sequencer word 1087 of frame 0. dated by the bit-error counter. expected B1 counter 1))
$(eval $(call bench_fault,metal_b2_count_late,metal,+test=counters,12.86 12.00,B2 counter 0 in sequencer word 4327 of frame 0. dated by the bit-error counter. expected B2 counter 1))
$(eval $(call bench_fault,metal_b1_limit_late,metal,+test=counters,12.86 12.00,STATUS\[7:4\] 0010 sampled in sequencer word 1 or 2 of frame 4))
