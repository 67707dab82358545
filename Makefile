# ============================================================================
# Makefile  Build, check and sign-off targets of Daruma-ARE
# ============================================================================

THREADS ?= 4
LEVELS  := are_lane are_combine are_top
export TMPDIR := /tmp

.PHONY: all ci ci-function ci-early ci-floorplan signoff model
all: ci

include flow/Makefile.flow
-include model/Makefile.model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_CHECKS ?= lock,design,bench

ci-function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) || exit 1; \
	done

ci: ci-function ci-place ci-early ci-floorplan
	@echo "ci: 4 passed, 0 failed"
