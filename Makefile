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

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

include model/model.mk
