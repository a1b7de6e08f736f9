# Limit bits and error counters one line cycle early, which only a second
# dated register shows: EVENTS[0] rising in the packet after STATUS, and the
# clamped-words counter beside the counters (the clamped runs of limits)
$(eval $(call bench_fault,metal_b1_limit_early,metal,+test=limits,12.86 12.00,^limits in the word before they rise: STATUS\[7:4\] 0001 in sequencer word 0 of frame 2. dated by EVENTS\[0\]. expected STATUS\[7:4\] 0000$$))
$(eval $(call bench_fault,bits_count_early,base,+test=limits,12.86,^B1 and B2 counters before word 2 of frame 4. clamped: bit-error counter 29164 in sequencer word 3 of frame 4. dated by the clamped-words counter. expected bit-error counter 29163$$))
$(eval $(call bench_fault,metal_bits_count_early,metal,+test=limits,12.86 12.00,^B1 counter before its word in frame 4. clamped: bit-error counter 30250 in sequencer word 1089 of frame 4. dated by the clamped-words counter. expected bit-error counter 30249$$))
$(eval $(call bench_fault,metal_counts_early,metal,+test=limits,12.86 12.00,^B1 counter before its word in frame 4. clamped: B1 counter 5 in sequencer word 1086 of frame 4. dated by the clamped-words counter. expected B1 counter 4$$))
