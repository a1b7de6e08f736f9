# Pointer NDFs and the alternate option
$(eval $(call bench_fault,ndf_row8,base,+test=pointer,12.86,^word [0-9]+ \(frame 74 word 3788\) pins ))
$(eval $(call bench_fault,ndf_mode7,base,+test=pointer,12.86,^word [0-9]+ \(frame 74 word 3240\) pins ))
$(eval $(call bench_fault,alternate_modes,base,+test=pointer,12.86,^word [0-9]+ \(frame 29 word 3264\) pins ))
$(eval $(call bench_fault,pair_direction,base,+test=pointer,12.86,^word [0-9]+ \(frame 66 word 3264\) pins ))
$(eval $(call bench_fault,alternate_burst,base,+test=pointer,12.86,^word [0-9]+ \(frame 38 word 3264\) pins ))
