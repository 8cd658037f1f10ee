# -----------------------------------------------------------------------------
# Makefile : Adzen-DCU build, flow and sign-off targets
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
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

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

include model/model.mk
