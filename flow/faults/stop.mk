# The generator's stop: STATUS after the drain, and the outputs' deadline
# A comma would end the make argument, so the pattern takes it as a dot.
$(eval $(call bench_fault,stop_status,base,+test=collision,12.86,register 003 reads 00000001 after the stop. expected 00000000$$))
$(eval $(call bench_fault,stop_late,base,+test=collision,12.86 12.00,^outputs not zero [67] line_clk edges after the stop.s hand-over))
$(eval $(call bench_fault,stop_drain,base,+test=collision,12.86 12.00,^outputs not zero [67] line_clk edges after the stop.s hand-over))
$(eval $(call bench_fault,stop_status_late,base,+test=collision,12.86 12.00,^outputs not zero [67] line_clk edges after the stop.s hand-over))
