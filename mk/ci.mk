# ==============================================================================
# ci.mk    Lint, unit tests, synthesis and fit check of the whole hub
# ==============================================================================

BUILD    ?= build
RTL_TOP  := hub_top
RTL_SV   := $(sort $(shell find rtl -name '*.sv'))
LINT_OUT := $(BUILD)/lint
SYN_OUT  := $(BUILD)/synth

.PHONY: test lint unit synth pack tb-ci

test: check-pins model-test lint unit tb-ci pack

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

# The simulation build is linted here, the device build is checked by yosys.
# VARHIDDEN and SYNCASYNCNET are waived: generate-block names repeat unit
# names, and rst_ctrl_n is a synchronous reset in clk_ctrl that also feeds
# the reset synchronizers of the register slaves in the other domains.
LINT_WAIVE := -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
              -Wno-VARHIDDEN -Wno-SYNCASYNCNET

lint:
	@mkdir -p $(LINT_OUT)
	verilator --lint-only -Wall $(LINT_WAIVE) -DSIMULATION --top-module $(RTL_TOP) $(RTL_SV)
	@echo "lint: clean"

# ------------------------------------------------------------------------------
# Unit tests
# ------------------------------------------------------------------------------

unit: model-lib
	python3 scripts/run_units.py --build $(abspath $(BUILD))/unit

# ------------------------------------------------------------------------------
# Top-level testbench
# ------------------------------------------------------------------------------

# The CI scenarios start from the zero values that configuration gives every
# flip-flop and block RAM of the device. The clean scenario runs once more
# from random values, which shows state that no reset clears. Failures are
# judged against the listed misses, so a known failure is reported without
# hiding new ones.
tb-ci: tb-top-present tb-build
	-$(TB_EXE) --jobs $(TB_JOBS) --zero-init $(TB_ARGS) $(TB_CI) > $(TB_OUT)/ci.txt 2>&1
	grep -E "^\s*(scenario|FAIL)" $(TB_OUT)/ci.txt | cut -c1-160
	python3 scripts/tb_verdict.py $(TB_OUT)/ci.txt tests/known_misses.tsv tb
	-$(TB_EXE) $(TB_ARGS) tests/cases/tb_clean.txt > $(TB_OUT)/random.txt 2>&1
	grep -E "^\s*(scenario|FAIL)" $(TB_OUT)/random.txt | cut -c1-160
	python3 scripts/tb_verdict.py $(TB_OUT)/random.txt tests/known_misses.tsv tb-random

# ------------------------------------------------------------------------------
# Synthesis and fit
# ------------------------------------------------------------------------------

synth: $(SYN_OUT)/$(RTL_TOP).json

# The stamp changes only when the content of an input changes, so a cached
# build folder is reused by a fresh checkout whose files are all newer. Each
# make writes its own temporary file, because the seeds of pnr-seeds check the
# stamp side by side.
.PHONY: FORCE
$(SYN_OUT)/inputs.sha: FORCE
	@mkdir -p $(SYN_OUT)
	@new=$@.$$$$; sha256sum $(RTL_SV) mk/ci.mk | sha256sum > $$new; \
	  cmp -s $$new $@ && rm -f $$new || mv $$new $@

$(SYN_OUT)/$(RTL_TOP).json: $(SYN_OUT)/inputs.sha
	TMPDIR=/tmp yosys -q -l $(SYN_OUT)/yosys.log \
	  -p "read_slang -DSYNTHESIS --top $(RTL_TOP) $(RTL_SV)" \
	  -p "synth_ecp5 -nowidelut -top $(RTL_TOP) -json $@.tmp" \
	  -p "tee -o $(SYN_OUT)/stat.txt stat"
	mv $@.tmp $@

# Packing fails when the design does not fit, and check_fit.py reads the
# utilization that nextpnr reports so an overfull design is never a pass.
pack: $(SYN_OUT)/$(RTL_TOP).json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/hub_pins.lpf \
	  --json $< --pack-only --report $(SYN_OUT)/pack.json > $(SYN_OUT)/pack.log 2>&1 \
	  || { tail -n 30 $(SYN_OUT)/pack.log; exit 1; }
	python3 scripts/check_fit.py --known tests/known_misses.tsv $(SYN_OUT)/pack.json
