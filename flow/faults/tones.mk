# Tone amplitudes and the phase sum
$(eval $(call bench_fault,tone_nco,metal,+test=tones,12.86 12.00,^word [0-9]+ \(frame 0 word [0-9]+\) pins ))
$(eval $(call bench_fault,phase_sum,metal,+test=tones,12.86 12.00,^word [0-9]+ \(frame 0 word [0-9]+\) pins ))
