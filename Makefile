# ============================================================================
# Makefile  Build, check and sign-off targets of Daruma-ARE
# ============================================================================

THREADS ?= 4
# Cores for each sign-off run
SIGNOFF_JOBS ?= 6
LEVELS  := are_lane are_combine are_top
export TMPDIR := /tmp

.PHONY: all ci ci-function ci-early ci-floorplan signoff signoff-levels own-checks model
all: ci

include flow/Makefile.flow
include checks/Makefile.sim
include checks/Makefile.layout
-include flow/Makefile.eco_trial
-include model/Makefile.model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_CHECKS ?= lock,design,bench,coverage,mutants

# The three levels run side by side, each into its own folder.
ci-function:
	@mkdir -p build/ci
	@pids=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) > build/ci/$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -n 12 build/ci/$$level.log; done; \
	exit $$status

# The lane is judged on the database that CI placed, the others on their
# synthesized netlists.
ci-early: ci-place synth-are_combine synth-are_top
	signoff run signoff/are_lane.toml --early build/are_lane/5_place.odb
	signoff run signoff/are_combine.toml --early build/are_combine/1_synth.v
	signoff run signoff/are_top.toml --early build/are_top/1_synth.v

ci: ci-function ci-place ci-early ci-floorplan
	@echo "ci: 4 passed, 0 failed"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from a clean checkout to its views, the sign-off of the
# partitions side by side and then of the top, which reads their verdicts,
# and the project's own checks. Each check is also seen to fail on its bad
# input.
signoff-levels: views-are_top
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for level in are_lane are_combine; do \
	  signoff run -j 3 signoff/$$level.toml > build/signoff/$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	signoff run -j $(SIGNOFF_JOBS) signoff/are_top.toml > build/signoff/are_top.log 2>&1 || status=1; \
	for level in $(LEVELS); do tail -n 3 build/signoff/$$level.log; done; \
	exit $$status

own-checks: views-are_top
	$(MAKE) --no-print-directory -k reset-sim reset-sim-fails scan-sim scan-sim-fails \
	  layout-checks layout-checks-fails

signoff: signoff-levels own-checks
