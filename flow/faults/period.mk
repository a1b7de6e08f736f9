# PTR_PERIOD 1 and 2, which the pointer schedule takes as 4
$(eval $(call bench_fault,overlay_period_1,base,+test=errors,12.86,^word [0-9]+ \(frame 25 word 3276\) pins ))
$(eval $(call bench_fault,overlay_period_2,base,+test=errors,12.86,^word [0-9]+ \(frame 8 word 3264\) pins ))
