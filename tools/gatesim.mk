# GATE-LEVEL SIMULATION
# The simulator's command and options for the scan flush and four-state reset runs of mk/gatesim.mk.
# It runs in four states, exits non-zero on $error or $fatal, and starts every register at X.
GATESIM_THREADS ?= 4
GATESIM_RUN      = poppy sim --timescale 1ns/1ps --threads $(GATESIM_THREADS)
GATESIM_FILES   := -f
GATESIM_TOP     := --top
GATESIM_DEFINE  := +define+
GATESIM_INCLUDE := -I
GATESIM_SEED    := --seed

# The cell models run with zero delay: their specify paths and timing checks stay off.
GATESIM_ZERO_DELAY := -nospecify

GATESIM_VERSION := $(shell poppy --version 2>/dev/null)
