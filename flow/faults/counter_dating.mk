# Error counters and STATUS[7:4] one line cycle late, in the base revision
# (the erratum's frame-start timing) and in the metal fix. B3 and bit errors
# count alike in both, so their counters are moved in the base alone.
$(eval $(call bench_fault,b1_count_late,base,+test=counters,12.86,B1 counter 1 in sequencer word 2 of frame 1. dated by the bit-error counter. expected B1 counter 2))
$(eval $(call bench_fault,b2_count_late,base,+test=counters,12.86,B2 counter 2 in sequencer word 2 of frame 2. dated by the bit-error counter. expected B2 counter 3))
$(eval $(call bench_fault,metal_b1_count_late,metal,+test=counters,12.86 12.00,B1 counter 0 in sequencer word 1087 of frame 0. dated by the bit-error counter. expected B1 counter 1))
$(eval $(call bench_fault,metal_b2_count_late,metal,+test=counters,12.86 12.00,B2 counter 0 in sequencer word 4327 of frame 0. dated by the bit-error counter. expected B2 counter 1))
$(eval $(call bench_fault,metal_b1_limit_late,metal,+test=counters,12.86 12.00,STATUS\[7:4\] 1110 sampled in sequencer word 1 or 2 of frame 4))
$(eval $(call bench_fault,b3_count_late,base,+test=counters,12.86,B3 counter 2 in sequencer word 7603 of frame 2. dated by the bit-error counter. expected B3 counter 3))
$(eval $(call bench_fault,bits_count_late,base,+test=counters,12.86,bit-error counter 9723 sampled in sequencer word 5 or 6 of frame 1. expected bit-error counter 9724 or bit-error counter 9725))
$(eval $(call bench_fault,metal_bits_limit_late,metal,+test=counters,12.86 12.00,STATUS\[7:4\] 0111 sampled in sequencer word 1 or 2 of frame 4))
