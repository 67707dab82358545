# ============================================================================
# Makefile  Build, check and sign-off targets of Daruma-ARE
# ============================================================================

THREADS ?= 4
# Cores for each sign-off run
SIGNOFF_JOBS ?= 6
LEVELS  := are_lane are_combine are_top
export TMPDIR := /tmp

.PHONY: all ci ci-function ci-eco ci-early ci-floorplan signoff signoff-levels own-checks model \
        signoff-are_lane signoff-are_combine signoff-are_top
all: ci

include flow/Makefile.flow
include checks/Makefile.sim
include checks/Makefile.layout
-include flow/Makefile.eco_trial
include flow/Makefile.eco_top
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

# The ECO revision shares the base's RTL and bench, so only its lock and
# design checks run here.
ci-eco:
	@mkdir -p build/ci
	@signoff run signoff/are_top_eco.toml --only lock,design --out build/ci/are_top_eco \
	  > build/ci/are_top_eco.log 2>&1; \
	status=$$?; tail -n 6 build/ci/are_top_eco.log; exit $$status

# The lane is judged on the database that CI placed, the others on their
# synthesized netlists.
ci-early: ci-place synth-are_combine synth-are_top
	signoff run signoff/are_lane.toml --early build/are_lane/5_place.odb
	signoff run signoff/are_combine.toml --early build/are_combine/1_synth.v
	signoff run signoff/are_top.toml --early build/are_top/1_synth.v

ci: ci-function ci-eco ci-place ci-early ci-floorplan
	@echo "ci: 5 passed, 0 failed"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from a clean checkout to its views, the sign-off of each
# partition as soon as its views stand (beside the top's build), then of
# the top, which reads their verdicts, and after it the project's own
# checks, whose static drop reads the sign-off's power. Each check is also
# seen to fail on its bad input. Every run's exit status is kept, so that
# one failing level stops none of the others.
$(foreach p,$(FLOW_PARTITIONS),signoff-$(p)): signoff-%: views-%
	@mkdir -p build/signoff
	@signoff run -j 3 signoff/$*.toml > build/signoff/$*.log 2>&1; echo $$? > build/signoff/$*.status
	@$(MAKE) --no-print-directory power-table-$*

# The top's sign-off does not start on feed points that its database no
# longer gives, nor on partition loads that their workload no longer gives.
signoff-are_top: views-are_top $(foreach p,$(FLOW_PARTITIONS),signoff-$(p))
	@mkdir -p build/signoff
	@if $(MAKE) --no-print-directory bump-sources-current partition-power-current \
	    > build/signoff/top_inputs.log 2>&1; then \
	  signoff run -j $(SIGNOFF_JOBS) signoff/are_top.toml > build/signoff/are_top.log 2>&1; \
	  echo $$? > build/signoff/are_top.status; \
	else \
	  grep -h -A8 '^FAIL ' build/signoff/top_inputs.log | tee build/signoff/are_top.log; \
	  echo 1 > build/signoff/are_top.status; \
	fi

# The ECO revision's stages start from the base's routed database and run
# beside the base's sign-off, and its own sign-off follows the base's.
signoff-levels: signoff-are_top views-$(ECO_TOP)
	$(eco_top_signoff)
	@status=0; \
	for level in $(LEVELS) $(ECO_TOP); do \
	  tail -n 3 build/signoff/$$level.log; \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# The layout checks and their bad inputs run one after the other: both
# build the flat SPEF, and under make -j3 the two builds of one file raced.
# TOP_REVISION=are_top_eco runs them on the ECO revision's layout.
own-checks: views-$(TOP_REVISION)
	@status=0; \
	$(MAKE) --no-print-directory -k reset-sim reset-sim-fails scan-sim scan-sim-fails || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory layout-checks-fails || status=1; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks TOP_REVISION=$(ECO_TOP) || status=1; \
	exit $$status
