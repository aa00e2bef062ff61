# SETTINGS AND RULES
include flow/settings.mk
include tools/tools.mk
include flow/stages.mk
-include mk/checks.mk
-include mk/layout_checks.mk
-include mk/model.mk
-include mk/views.mk
-include mk/ir.mk
-include mk/record.mk
-include tools/sim.mk
-include tools/gatesim.mk

SIGNOFF_CONFIG = signoff/cplt.toml

# The run that the generated documents (IR map, pin order, worst paths) name as their source.
RUN_LABEL ?= r25

.PHONY: all ci signoff signoff-function own-checks

all: place

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The whole sign-off run, then the project's own checks of what it does not measure. Every one runs; the target
# fails if any of them does.
SIGNOFF_ARGS ?= -j 4

signoff: final macro-libs
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

OWN_CHECKS = check-floorplan check-floorplan-fails layout-checks layout-checks-fail sim-xcheck sim-xcheck-fails \
	sim-grant sim-grant-fails sim-tag-loop-fails tag-loop-count tag-loop-count-fails sim-bist-faults sim-bist-faults-fails \
	gatesim-shift gatesim-shift-fails gatesim-bist gatesim-bist-unknown-fails gatesim-bist-faults \
	views-check views-check-fails ir-map ir-map-fails eco-fixes-fails buffer-table buffer-table-fails

own-checks: $(OWN_CHECKS)
