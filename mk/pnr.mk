# ==============================================================================
# pnr.mk    Full placement and routing of hub_top on the device
# ==============================================================================

BUILD     ?= build
PNR_SEED  ?= 1
PNR_OUT   := $(BUILD)/pnr/seed$(PNR_SEED)
SYN_OUT   ?= $(BUILD)/synth

.PHONY: pnr pnr-seeds

# The records are written whatever nextpnr finds, and the verdict is read
# from their status files on every call, so a failed run never looks done.
pnr: $(PNR_OUT)/summary.txt
	@python3 scripts/pnr_verdict.py $(PNR_OUT)

# No allow-fail or allow-unconstrained option is given, so a missed clock
# stops nextpnr with an error; the summary is still written from its log.
$(PNR_OUT)/summary.txt: $(SYN_OUT)/hub_top.json constraints/hub_pins.lpf constraints/clocks.py
	@mkdir -p $(PNR_OUT)
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/hub_pins.lpf \
	  --json $< --placer static --seed $(PNR_SEED) --threads 1 \
	  --pre-pack constraints/clocks.py --report $(PNR_OUT)/report.json \
	  --placed-svg $(PNR_OUT)/placed.svg --textcfg $(PNR_OUT)/hub_top.config \
	  > $(PNR_OUT)/nextpnr.log 2>&1; echo $$? > $(PNR_OUT)/nextpnr.status
	python3 scripts/pnr_summary.py $(PNR_OUT)/nextpnr.log $(PNR_OUT)/report.json \
	  > $@.tmp; echo $$? > $(PNR_OUT)/summary.status; mv $@.tmp $@; cat $@
	test ! -s $(PNR_OUT)/hub_top.config || ecppack --compress $(PNR_OUT)/hub_top.config $(PNR_OUT)/hub_top.bit
	python3 scripts/placement_map.py $(PNR_OUT)/placed.svg $(PNR_OUT)/map.svg "hub_top, seed $(PNR_SEED)"
	rsvg-convert -w 800 $(PNR_OUT)/map.svg -o $(PNR_OUT)/placement.png

# The committed seed and three others, side by side, one core each. A
# release needs the committed seed and at least one of the others.
PNR_OTHER := $(filter-out $(PNR_SEED),1 2 3 4)

pnr-seeds: $(SYN_OUT)/hub_top.json
	-$(MAKE) -k -j4 $(addprefix pnr-records-,$(PNR_SEED) $(PNR_OTHER))
	python3 scripts/pnr_verdict.py --release $(BUILD)/pnr/seed$(PNR_SEED) \
	  $(foreach seed,$(PNR_OTHER),$(BUILD)/pnr/seed$(seed))

pnr-records-%:
	$(MAKE) $(BUILD)/pnr/seed$*/summary.txt PNR_SEED=$*
