# Register fields at their top bits
$(eval $(call bench_fault,ptr_period,base,+test=errors,12.86,^pointer registers read back: register 012 reads 00000004, expected 00008004))
$(eval $(call bench_fault,bit_limit,metal,+test=errors,12.86,^word [0-9]+ \(frame 6 word [0-9]+\) pins ))
$(eval $(call bench_fault,overlay_period,base,+test=errors,12.86,^word [0-9]+ \(frame 4 word [0-9]+\) pins ))
