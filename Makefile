# semeru_jtg: the tool invocations are in tools/, the flow in flow/

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk

# Continuous integration: sign-off of the sources, the flow through
# placement with its checks, equivalence, and the early sign-off
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CI_OUT = build/signoff_ci
CI_GROUPS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-signoff check-tools
check-tools:
	tools/check_tools.sh

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_GROUPS) --out $(CI_OUT)

ci:
	.ci/run

# Whole sign-off of the base revision from the RTL: layout, hand-off views,
# the sign-off command and our own checks, each run even when another fails
.PHONY: signoff
signoff: layout views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff_full || status=1; \
	$(MAKE) ci-checks || status=1; \
	exit $$status
