# Packets: a time-out with the command path blocked, and addresses above the
# memory and the register map. A comma would end the make argument, so the
# patterns take it as a dot.
$(eval $(call bench_fault,timeout_hold,base,+test=config,12.86 12.00,^time-out behind a commit: no status 1000 line cycles after the apply. cfg_in_ready 0$$))
$(eval $(call bench_fault,range_high,base,+test=config,12.86 12.00,^memory write at 0x0205: status 30000205. expected 33000205$$))
$(eval $(call bench_fault,register_decode,base,+test=config,12.86 12.00,^PTR_VALUE after a write to 0x0110: register 010 reads [0-9a-f]{8}. expected [0-9a-f]{8}$$))
# Resets: a start without a commit after a line reset
$(eval $(call bench_fault,active_reset,base,+test=resets,12.86 12.00,^word [0-9]+ \(frame 0 word [0-9]+\) pins ))
