# Same-cycle reads of a word that its macro is writing
$(eval $(call bench_fault,prf_forward,base,+test=collision,12.86 12.00,^word [0-9]+ \(frame [0-9]+ word [0-9]+\) pins ))
$(eval $(call bench_fault,line_bypass,base,+test=clamp,12.86 12.00,^word [0-9]+ \(frame [0-9]+ word [0-9]+\) pins ))
