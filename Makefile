# ==============================================================================
# Makefile    Build, test and implementation targets of the hub
# ==============================================================================

BUILD  ?= build
PYTHON ?= python3

# Synthesis takes most of a CI run, so the checks run beside it
MAKEFLAGS += -j4 --output-sync=target

.PHONY: all help
all: test

help:
	@echo "test          lint, unit tests, top-level testbench, synthesis and pack (CI)"
	@echo "check-pins    pin plan against the Trellis database"
	@echo "model         Murphi models of the credit, dispatcher and replay protocols"
	@echo "model-test    reference model self-checks"
	@echo "model-budgets reference model budget figures"
	@echo "powerup       Icarus power-up of hub_top from its pins, clock model checks"
	@echo "reset-check   registers without reset loaded under an asynchronous reset"
	@echo "doc-check     every document parses without a docutils warning"
	@echo "pnr           full place and route on the committed seed (outside CI)"
	@echo "pnr-seeds     the committed seed and three others, release rule verdict"

include $(sort $(wildcard mk/*.mk))
