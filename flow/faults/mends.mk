# The mends undone, each as in release 1.7's RTL: in the metal fix a
# refused packet that keeps its code across a line reset and FRAME_COUNT
# from word 1 of a frame (release 1.10's metal fix as well), and in the
# compact derivative profile entries read up to four entries ahead. A comma
# would end the make argument, so the patterns take it as a dot.
$(eval $(call bench_fault,metal_frame_count,metal,+test=limits,12.86 12.00,^frame count from word 0 of frame 1: FRAME_COUNT 1 in sequencer word 0 of frame 1. dated by EVENTS\[0\]. expected FRAME_COUNT 2$$))
$(eval $(call bench_fault,metal_refused_abort,metal,+test=resets,12.86 12.00,^memory read from target 13 cut by a line reset: status 42c70000. expected 45c70000$$))
$(eval $(call bench_fault,compact_profile_lead,compact,+test=collision +derivative,12.86 12.00,^word 1500 \(frame 0 word 1500\) pins data [0-9a-f]+ interp 20 marker [0-9a-f]+. model data [0-9a-f]+ interp 23 ))
# Release 1.8's loads on a frame's last word, which a stop there must not
# see: POINTER as the metal fix had it, and FRAME_COUNT as the derivative
# had it. The derivative's frame_seq.sv is the metal fix's, so the metal
# copies cover it.
$(eval $(call bench_fault,metal_pointer_stop,metal,+test=collision,12.86 12.00,^stop on the last word of increment frame 0: POINTER 101. expected 100$$))
$(eval $(call bench_fault,metal_count_stop,metal,+test=collision,12.86 12.00,^stop on the last word of increment frame 0: FRAME_COUNT 2. expected 1$$))
