# SETTINGS AND RULES
include flow/settings.mk
include tools/tools.mk
include flow/stages.mk
-include mk/checks.mk
-include mk/layout_checks.mk
-include mk/model.mk
-include mk/views.mk
-include tools/sim.mk
-include tools/gatesim.mk

SIGNOFF_CONFIG = signoff/cplt.toml

.PHONY: all ci signoff signoff-function

all: place

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

signoff: final
	signoff run $(SIGNOFF_CONFIG)
