# ==============================================================================
# reset_check.mk    Registers without reset loaded under a reset
# ==============================================================================

BUILD  ?= build
PYTHON ?= python3

RESET_OUT     := $(BUILD)/reset_check
RESET_RTL     ?= $(sort $(shell find rtl -name '*.sv'))
RESET_TABLE   ?= tests/reset_loads.tsv
RESET_MODULES := sync_handshake async_fifo reg_cross_src reg_cross_dst sync_count sync_flag \
                 reset_sync ram_sdp \
                 eth_port eth_tx_frame eth_tx_read eth_rx_parse eth_rx_front eth_counters \
                 eth_buffer_ram eth_crc32 packer_credit packer_dispatch hub_core

.PHONY: reset-check

test: reset-check

# The crossings, the MACs and the packer's credit and dispatch units keep
# state across domain resets, so every module of RESET_MODULES is judged.
# Registers of other modules loaded under a reset are only counted, because
# most are data qualified by a flag that the reset clears and have not been
# reviewed one by one.
reset-check:
	@mkdir -p $(RESET_OUT)
	TMPDIR=/tmp yosys -q -l $(RESET_OUT)/yosys.log \
	  -p "read_slang -DSYNTHESIS --keep-hierarchy --top hub_top $(RESET_RTL)" \
	  -p "hierarchy -top hub_top" \
	  -p "tee -q -o $(RESET_OUT)/hierarchy.txt ls" \
	  -p "tee -q -a $(RESET_OUT)/hierarchy.txt select -list i:*" \
	  -p "proc; flatten; opt_expr; opt_clean; opt_dff; opt_clean" \
	  -p "write_json $(RESET_OUT)/flat.json"
	$(PYTHON) scripts/check_reset_loads.py $(RESET_OUT)/flat.json --top hub_top \
	  --hierarchy $(RESET_OUT)/hierarchy.txt --table $(RESET_TABLE) \
	  --check $(RESET_MODULES) > $(RESET_OUT)/report.txt; \
	  status=$$?; grep -v "^sampler" $(RESET_OUT)/report.txt; exit $$status
