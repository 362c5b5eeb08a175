# ==============================================================================
# tb.mk    Top-level Verilator testbench of hub_top
# ==============================================================================

BUILD ?= build

TB_OUT       := $(BUILD)/tb
TB_TOP       ?= rtl/top/hub_top.sv
TB_RTL       ?= $(filter-out $(TB_TOP),$(sort $(wildcard rtl/*/*.sv)))
TB_EXTRA     ?=
TB_SRC       := $(sort $(wildcard tests/top/*.cpp))
TB_HDR       := $(sort $(wildcard tests/top/*.hpp))
TB_CASES     := $(sort $(wildcard tests/cases/tb_*.txt))
TB_CI        := $(shell grep -l '^ci *yes' $(TB_CASES) /dev/null)
TB_LONG      := $(shell grep -l '^long_traffic' $(TB_CASES) /dev/null)
TB_JOBS      ?= 2
TB_ARGS      ?=

TB_EXE       := $(TB_OUT)/obj/Vhub_top
TB_COV_EXE   := $(TB_OUT)/coverage/Vhub_top
TB_COV_DATA  := $(TB_OUT)/coverage_data

# Single-threaded models, because every scenario is a fork of the trained
# process and a thread pool does not survive a fork. Scenarios run TB_JOBS
# at a time instead.
TB_VFLAGS := --cc --exe --build -j 2 --top-module hub_top --prefix Vhub_top \
             -DSIMULATION -DBENCH_CLOCKS --x-assign unique --x-initial unique --threads 1 \
             -Wno-fatal -Wno-lint -Wno-style \
             -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/tests/top" \
             -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
             -LDFLAGS "$(abspath $(MODEL_LIB))"

.PHONY: tb tb-long tb-coverage tb-build tb-top-present

tb-top-present:
	@test -f $(TB_TOP) || { echo "tb: $(TB_TOP) is missing, the testbench cannot run"; \
	                        echo "tb: 0 passed, 1 failed"; exit 1; }

$(TB_EXE): $(wildcard $(TB_TOP)) $(TB_RTL) $(TB_SRC) $(TB_HDR) $(TB_EXTRA) | model-lib tb-top-present
	@mkdir -p $(TB_OUT)
	verilator $(TB_VFLAGS) --Mdir $(TB_OUT)/obj -o Vhub_top \
	    $(TB_RTL) $(TB_TOP) $(abspath $(TB_SRC) $(TB_EXTRA)) > $(TB_OUT)/build.log 2>&1 \
	    || { tail -40 $(TB_OUT)/build.log; exit 1; }

$(TB_COV_EXE): $(wildcard $(TB_TOP)) $(TB_RTL) $(TB_SRC) $(TB_HDR) $(TB_EXTRA) | model-lib tb-top-present
	@mkdir -p $(TB_OUT)
	verilator $(TB_VFLAGS) --coverage-line --Mdir $(TB_OUT)/coverage -o Vhub_top \
	    $(TB_RTL) $(TB_TOP) $(abspath $(TB_SRC) $(TB_EXTRA)) > $(TB_OUT)/coverage_build.log 2>&1 \
	    || { tail -40 $(TB_OUT)/coverage_build.log; exit 1; }

tb-build: $(TB_EXE)

tb: tb-top-present $(TB_EXE)
	$(TB_EXE) --jobs $(TB_JOBS) $(TB_ARGS) $(TB_CI)

tb-long: tb-top-present $(TB_EXE)
	$(TB_EXE) --long --jobs $(TB_JOBS) --timeout 20000 $(TB_ARGS) $(TB_LONG)

# Line coverage of the RTL over the CI scenarios
tb-coverage: tb-top-present $(TB_COV_EXE)
	@rm -rf $(TB_COV_DATA) && mkdir -p $(TB_COV_DATA)
	-$(TB_COV_EXE) --jobs $(TB_JOBS) --coverage $(TB_COV_DATA) $(TB_ARGS) $(TB_CI)
	@ls $(TB_COV_DATA)/*.dat > /dev/null 2>&1 || { echo "tb-coverage: no coverage data written"; exit 1; }
	verilator_coverage --write $(TB_OUT)/coverage.dat $(TB_COV_DATA)/*.dat
	verilator_coverage --annotate $(TB_OUT)/annotated --annotate-min 1 $(TB_OUT)/coverage.dat \
	    | tee $(TB_OUT)/coverage.txt
	@grep -q "Total coverage" $(TB_OUT)/coverage.txt || { echo "tb-coverage: no total in the report"; exit 1; }
