# ==============================================================================
# powerup.mk    Icarus power-up test of hub_top and clock model checks
# ==============================================================================

BUILD ?= build

POWERUP_OUT     := $(BUILD)/powerup
POWERUP_BENCHES := clock_models powerup
POWERUP_LIMIT   ?= 300
POWERUP_MODELS  ?=

# POWERUP_MODELS names a folder of replacement RTL files, which take the place
# of the files of the same name, to show the checks failing on other models.
POWERUP_REPLACED := $(if $(POWERUP_MODELS),$(sort $(wildcard $(POWERUP_MODELS)/*.sv)))
POWERUP_RTL      := $(filter-out $(addprefix %/,$(notdir $(POWERUP_REPLACED))), \
                      $(sort $(shell find rtl -name '*.sv'))) $(POWERUP_REPLACED)

.PHONY: powerup

test: powerup

# A bench passes only when it prints its PASS line and exits 0 within
# POWERUP_LIMIT seconds, so a failed build, a crash or a time-out fails.
powerup:
	@command -v iverilog > /dev/null || { echo "powerup: iverilog not found"; exit 1; }
	@command -v vvp > /dev/null || { echo "powerup: vvp not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "powerup: timeout not found"; exit 1; }
	@test -z "$(POWERUP_MODELS)" -o -n "$(POWERUP_REPLACED)" || { echo "powerup: no .sv in $(POWERUP_MODELS)"; exit 1; }
	@mkdir -p $(POWERUP_OUT)
	@status=0; \
	for bench in $(POWERUP_BENCHES); do \
	  out=$(POWERUP_OUT)/$$bench; \
	  rm -f $$out.vvp $$out.log; \
	  if ! iverilog -g2012 -DSIMULATION -s tb_$$bench -o $$out.vvp \
	         tests/powerup/tb_$$bench.sv $(POWERUP_RTL) > $$out.build.log 2>&1; then \
	    grep -v "sorry: constant selects" $$out.build.log | tail -20; \
	    echo "powerup: $$bench FAIL, build failed (see $$out.build.log)"; status=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(POWERUP_LIMIT) vvp -n $$out.vvp > $$out.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep "^$$bench: " $$out.log | head -40; \
	  if [ $$rc -eq 124 ]; then \
	    echo "powerup: $$bench FAIL, no result within $(POWERUP_LIMIT) s"; status=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q "^$$bench: PASS" $$out.log; then \
	    echo "powerup: $$bench FAIL, exit $$rc in $$seconds s (see $$out.log)"; status=1; \
	  else \
	    echo "powerup: $$bench passed in $$seconds s"; \
	  fi; \
	done; \
	exit $$status
