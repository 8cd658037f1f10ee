# -----------------------------------------------------------------------------
# Makefile : Adzen-DCU build, flow and sign-off targets
# -----------------------------------------------------------------------------

SHELL   := /bin/bash

# A failing tool in a pipe fails the recipe
.SHELLFLAGS := -o pipefail -c
BUILD   ?= build
THREADS ?= 8
export TMPDIR ?= /tmp

.PHONY: all test model signoff clean

all: dcu_part dcu_top

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

include flow/dcu_part.mk
include flow/dcu_top.mk
include flow/power.mk
include flow/ir_maps.mk

# ------------------------------------------------------------------------------
# Checks on the final levels
# ------------------------------------------------------------------------------

include flow/checks.mk

# ------------------------------------------------------------------------------
# Gate-level simulation of both levels together
# ------------------------------------------------------------------------------

include flow/gatesim.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both levels from a clean checkout to GDS, their full sign-off runs, then the
# project's own checks. The partition's sign-off runs beside the top's flow,
# which needs only its views, and the top's sign-off, which reads the
# partition's, waits for it. A failed run or check stops nothing after it,
# and the target fails at the end if any did.
signoff_levels   = $(BUILD)/signoff_levels
SIGNOFF_PART_JOBS ?= 3
# The partition is built on the thread count of its signed-off run
# dcu_part_12, since the placer and router repeat exactly only at a fixed count
SIGNOFF_PART_THREADS ?= 8

signoff:
	@mkdir -p $(signoff_levels)
	$(MAKE) dcu_part-views dcu_part-scan-shift PART_THREADS=$(SIGNOFF_PART_THREADS)
	@status=0; \
	 signoff run signoff/dcu_part.toml -j $(SIGNOFF_PART_JOBS) > $(signoff_levels)/dcu_part.log 2>&1 & part=$$!; \
	 $(MAKE) dcu_top-final dcu_top-chains TOP_THREADS=$(THREADS); top=$$?; \
	 wait $$part || status=1; \
	 tail -1 $(signoff_levels)/dcu_part.log; \
	 [ $$top = 0 ] || exit 1; \
	 signoff run signoff/dcu_top.toml -j $(THREADS) > $(signoff_levels)/dcu_top.log 2>&1 || status=1; \
	 tail -1 $(signoff_levels)/dcu_top.log; \
	 for target in checks four-state shift-ir; do $(MAKE) $$target || status=1; done; \
	 exit $$status

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

include model/model.mk

# ------------------------------------------------------------------------------
# Mutant proofs (outside CI)
# ------------------------------------------------------------------------------

include tests/mutants/mutants.mk
