# PTR_EXTRA 0 past the first slot, and an NDF in mode 0 within rows 4 to 8
$(eval $(call bench_fault,extra_zero,base,+test=errors,12.86,^word [0-9]+ \(frame 19 word 3276\) pins ))
$(eval $(call bench_fault,ndf_mode0,base,+test=errors,12.86,^word [0-9]+ \(frame 20 word 3240\) pins ))
$(eval $(call bench_fault,ndf_row_early,base,+test=errors,12.86,^word [0-9]+ \(frame 20 word 7652\) pins ))
