# semeru_jtg: the tool invocations are in tools/, the flow in flow/

include tools/tools.mk
include flow/flow.mk
