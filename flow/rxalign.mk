# Receiver and exposure alignment: unit tests and out-of-context runs

RXALIGN_BUILD           := $(BUILD)/rxalign
RXALIGN_NEXTPNR         := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
RXALIGN_SEEDS           ?= 1 2 3

RXALIGN_COMMON          := rtl/common/sync_bit.v rtl/common/sync_pulse.v rtl/common/async_fifo.v
RXALIGN_RX_SOURCES      := $(RXALIGN_COMMON) rtl/rx/rx_lane_align.v rtl/rx/rx_train.v rtl/rx/rx_row_decode.v rtl/rx/lvds_rx.v
RXALIGN_RX_CASES        := basic narrow traffic dense matched events bad_rows
RXALIGN_FIFO_CLOCKS     := 3333:5000 5000:3333 3333:3400
RXALIGN_VERILATOR       := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

.PHONY: unit-rx unit-rx-length ooc-rx unit-align ooc-align unit-rx-broken unit-rx-count-broken unit-align-broken

test: unit-rx unit-align unit-rx-broken unit-rx-count-broken unit-align-broken

$(RXALIGN_BUILD)/fifo/Vfifo_tb: sim/unit/rx/fifo_tb.v rtl/common/async_fifo.v rtl/common/sync_bit.v
	mkdir -p $(dir $@)
	$(RXALIGN_VERILATOR) --top-module fifo_tb -Mdir $(dir $@)obj -o ../Vfifo_tb $^ > $(dir $@)build.log 2>&1

$(RXALIGN_BUILD)/rx/Vrx_tb: sim/unit/rx/rx_tb.v $(RXALIGN_RX_SOURCES)
	mkdir -p $(dir $@)
	$(RXALIGN_VERILATOR) --top-module rx_tb -Mdir $(dir $@)obj -o ../Vrx_tb $^ > $(dir $@)build.log 2>&1

# Vectors, the testbench, then the comparison, for each receiver case in $(1)
define RXALIGN_RX_RUN
	for case in $(1); do \
		echo "$@: case $$case"; \
		$(PYTHON) sim/unit/rx/rx_vectors.py --case $$case --out $(RXALIGN_BUILD)/rx/$$case || status=1; \
		$(RXALIGN_BUILD)/rx/Vrx_tb +case=$(RXALIGN_BUILD)/rx/$$case $$(cat $(RXALIGN_BUILD)/rx/$$case/plusargs) \
			> $(RXALIGN_BUILD)/rx/$$case/sim.log || status=1; \
		grep -E '^(rx_tb|CHECK)' $(RXALIGN_BUILD)/rx/$$case/sim.log | grep -v 'entries read$$'; \
		$(PYTHON) sim/unit/rx/rx_check.py $(RXALIGN_BUILD)/rx/$$case $(RXALIGN_BUILD)/rx/$$case/sim.log || status=1; \
	done
endef

# Dual-clock FIFO under one-sided resets at three clock ratios, then the receiver cases
unit-rx: $(RXALIGN_BUILD)/fifo/Vfifo_tb $(RXALIGN_BUILD)/rx/Vrx_tb
	@status=0; \
	for clocks in $(RXALIGN_FIFO_CLOCKS); do \
		$(RXALIGN_BUILD)/fifo/Vfifo_tb +seed=11 +write_half_ps=$${clocks%:*} +read_half_ps=$${clocks#*:} \
			> $(RXALIGN_BUILD)/fifo/sim.log || status=1; \
		grep '^fifo_tb' $(RXALIGN_BUILD)/fifo/sim.log; \
		grep -q ' 0 failed' $(RXALIGN_BUILD)/fifo/sim.log || status=1; \
	done; \
	$(call RXALIGN_RX_RUN,$(RXALIGN_RX_CASES)); \
	exit $$status

# Two rows with one lane a word short or long, in a pattern that a narrower or
# wider row also gives. The receiver has no H_ACTIVE, passes both as good rows
# and stays locked, so this target fails and stays out of make test.
unit-rx-length: $(RXALIGN_BUILD)/rx/Vrx_tb
	@status=0; \
	$(call RXALIGN_RX_RUN,length_pair); \
	exit $$status

# Synthesis, then place and route on each seed side by side
$(RXALIGN_BUILD)/ooc-rx/synth.json: $(RXALIGN_RX_SOURCES)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "read_verilog $^; synth_ecp5 -top lvds_rx -nowidelut -json $@; tee -o $(dir $@)stat.txt stat"

# A third above SCLK at the fastest sensor clock, 300.03 MHz / 2
RXALIGN_RX_FREQ         := 200.02

ooc-rx: $(RXALIGN_BUILD)/ooc-rx/synth.json
	@grep -E 'LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|DPR16X4' $(dir $<)stat.txt | tail -n 6
	@for seed in $(RXALIGN_SEEDS); do \
		( $(RXALIGN_NEXTPNR) --freq $(RXALIGN_RX_FREQ) --json $< --seed $$seed --report $(dir $<)report-$$seed.json \
			-l $(dir $<)pnr-$$seed.log > /dev/null 2>&1; echo $$? > $(dir $<)exit-$$seed ) & \
	done; \
	wait; \
	status=0; \
	for seed in $(RXALIGN_SEEDS); do \
		echo "ooc-rx: seed $$seed, nextpnr exit $$(cat $(dir $<)exit-$$seed)"; \
		sed -n '/Routing complete/,$$p' $(dir $<)pnr-$$seed.log | grep -E 'Max frequency for clock'; \
		test "$$(cat $(dir $<)exit-$$seed)" = 0 || status=1; \
	done; \
	exit $$status

RXALIGN_ALIGN_SOURCES   := rtl/align/expo_ring_write.v rtl/align/expo_defect_list.v rtl/align/expo_correct.v rtl/align/expo_align.v
RXALIGN_ALIGN_CASES     := small full

$(RXALIGN_BUILD)/align/Valign_tb: sim/unit/align/align_tb.v $(RXALIGN_ALIGN_SOURCES)
	mkdir -p $(dir $@)
	$(RXALIGN_VERILATOR) --top-module align_tb -Mdir $(dir $@)obj -o ../Valign_tb $^ > $(dir $@)build.log 2>&1

# Model vectors, the testbench, then the comparison, for each case
unit-align: $(RXALIGN_BUILD)/align/Valign_tb
	@status=0; \
	for case in $(RXALIGN_ALIGN_CASES); do \
		echo "unit-align: case $$case"; \
		$(PYTHON) sim/unit/align/align_vectors.py --case $$case --out $(RXALIGN_BUILD)/align/$$case || status=1; \
		$(RXALIGN_BUILD)/align/Valign_tb +case=$(RXALIGN_BUILD)/align/$$case $$(cat $(RXALIGN_BUILD)/align/$$case/plusargs) \
			> $(RXALIGN_BUILD)/align/$$case/sim.log || status=1; \
		grep '^align_tb' $(RXALIGN_BUILD)/align/$$case/sim.log; \
		$(PYTHON) sim/unit/align/align_check.py $(RXALIGN_BUILD)/align/$$case || status=1; \
	done; \
	exit $$status

$(RXALIGN_BUILD)/ooc-align/synth.json: $(RXALIGN_ALIGN_SOURCES)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "read_verilog $^; synth_ecp5 -top expo_align -nowidelut -json $@; tee -o $(dir $@)stat.txt stat"

ooc-align: $(RXALIGN_BUILD)/ooc-align/synth.json
	@grep -E 'LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|DPR16X4' $(dir $<)stat.txt | tail -n 6
	@for seed in $(RXALIGN_SEEDS); do \
		( $(RXALIGN_NEXTPNR) --freq 133 --json $< --seed $$seed --report $(dir $<)report-$$seed.json \
			-l $(dir $<)pnr-$$seed.log > /dev/null 2>&1; echo $$? > $(dir $<)exit-$$seed ) & \
	done; \
	wait; \
	status=0; \
	for seed in $(RXALIGN_SEEDS); do \
		echo "ooc-align: seed $$seed, nextpnr exit $$(cat $(dir $<)exit-$$seed)"; \
		sed -n '/Routing complete/,$$p' $(dir $<)pnr-$$seed.log | grep -E 'Max frequency for clock'; \
		test "$$(cat $(dir $<)exit-$$seed)" = 0 || status=1; \
	done; \
	exit $$status

# Show that the checks catch a broken copy: the receiver keeps rows whose
# headers disagree, the trainer's early count compare lags the count, the
# FIFO's full test inverts one pointer bit instead of two, and the aligner
# drops the SPD offset. Each target passes only if the check fails.
RXALIGN_BROKEN          := $(RXALIGN_BUILD)/broken

unit-rx-broken: $(RXALIGN_RX_SOURCES) sim/unit/rx/rx_tb.v
	mkdir -p $(RXALIGN_BROKEN)/rx $(RXALIGN_BROKEN)/fifo
	cp $(RXALIGN_RX_SOURCES) $(RXALIGN_BROKEN)/rx/
	sed -i 's/agree <= headers_agree;/agree <= 1'"'"'b1;/' $(RXALIGN_BROKEN)/rx/rx_row_decode.v
	! cmp -s rtl/rx/rx_row_decode.v $(RXALIGN_BROKEN)/rx/rx_row_decode.v
	$(RXALIGN_VERILATOR) --top-module rx_tb -Mdir $(RXALIGN_BROKEN)/rx/obj -o ../Vrx_tb sim/unit/rx/rx_tb.v \
		$(addprefix $(RXALIGN_BROKEN)/rx/,$(notdir $(RXALIGN_RX_SOURCES))) > $(RXALIGN_BROKEN)/rx/build.log 2>&1
	$(PYTHON) sim/unit/rx/rx_vectors.py --case basic --out $(RXALIGN_BROKEN)/rx/basic
	$(RXALIGN_BROKEN)/rx/Vrx_tb +case=$(RXALIGN_BROKEN)/rx/basic $$(cat $(RXALIGN_BROKEN)/rx/basic/plusargs) \
		> $(RXALIGN_BROKEN)/rx/basic/sim.log
	! $(PYTHON) sim/unit/rx/rx_check.py $(RXALIGN_BROKEN)/rx/basic $(RXALIGN_BROKEN)/rx/basic/sim.log
	mkdir -p $(RXALIGN_BROKEN)/train
	cp $(RXALIGN_RX_SOURCES) $(RXALIGN_BROKEN)/train/
	sed -i 's/count_low  <= count_clear || count_zero;/count_low  <= count_clear;/' $(RXALIGN_BROKEN)/train/rx_train.v
	! cmp -s rtl/rx/rx_train.v $(RXALIGN_BROKEN)/train/rx_train.v
	$(RXALIGN_VERILATOR) --top-module rx_tb -Mdir $(RXALIGN_BROKEN)/train/obj -o ../Vrx_tb sim/unit/rx/rx_tb.v \
		$(addprefix $(RXALIGN_BROKEN)/train/,$(notdir $(RXALIGN_RX_SOURCES))) > $(RXALIGN_BROKEN)/train/build.log 2>&1
	$(RXALIGN_BROKEN)/train/Vrx_tb +case=$(RXALIGN_BROKEN)/rx/basic $$(cat $(RXALIGN_BROKEN)/rx/basic/plusargs) \
		> $(RXALIGN_BROKEN)/train/sim.log
	grep -E 'MISS|register comparisons' $(RXALIGN_BROKEN)/train/sim.log | head -n 3
	grep -q 'CHECK FAIL [1-9][0-9]* of [0-9]* register comparisons missed' $(RXALIGN_BROKEN)/train/sim.log
	cp rtl/common/async_fifo.v rtl/common/sync_bit.v $(RXALIGN_BROKEN)/fifo/
	sed -i 's/{~read_gray_w\[PTR_BITS-1:PTR_BITS-2\]/{read_gray_w[PTR_BITS-1], ~read_gray_w[PTR_BITS-2]/' $(RXALIGN_BROKEN)/fifo/async_fifo.v
	! cmp -s rtl/common/async_fifo.v $(RXALIGN_BROKEN)/fifo/async_fifo.v
	$(RXALIGN_VERILATOR) --top-module fifo_tb -Mdir $(RXALIGN_BROKEN)/fifo/obj -o ../Vfifo_tb sim/unit/rx/fifo_tb.v \
		$(RXALIGN_BROKEN)/fifo/async_fifo.v $(RXALIGN_BROKEN)/fifo/sync_bit.v > $(RXALIGN_BROKEN)/fifo/build.log 2>&1
	$(RXALIGN_BROKEN)/fifo/Vfifo_tb +seed=11 | grep -E 'MISS|passed' | tail -n 4
	$(RXALIGN_BROKEN)/fifo/Vfifo_tb +seed=11 | grep -q ' [1-9][0-9]* failed'
	@echo "unit-rx-broken: all three broken copies were caught"

# Count error events instead of rows with errors, as release 2.0 did. One row with
# a start code of 0x801 on lane 1 must then send the receiver back to alignment.
RXALIGN_COUNT           := $(RXALIGN_BROKEN)/count

unit-rx-count-broken: $(RXALIGN_RX_SOURCES) sim/unit/rx/rx_tb.v sim/unit/rx/rx_vectors.py sim/unit/rx/rx_check.py
	mkdir -p $(RXALIGN_COUNT)
	cp $(RXALIGN_RX_SOURCES) $(RXALIGN_COUNT)/
	sed -i 's/(error_row \&\& errors == ERROR_LIMIT - 1)/(error_event \&\& errors == ERROR_LIMIT - 1)/' $(RXALIGN_COUNT)/lvds_rx.v
	! cmp -s rtl/rx/lvds_rx.v $(RXALIGN_COUNT)/lvds_rx.v
	cp $(RXALIGN_COUNT)/lvds_rx.v $(RXALIGN_COUNT)/lvds_rx.first
	sed -i 's/end else if (error_row) begin/end else if (error_event) begin/' $(RXALIGN_COUNT)/lvds_rx.v
	! cmp -s $(RXALIGN_COUNT)/lvds_rx.first $(RXALIGN_COUNT)/lvds_rx.v
	$(RXALIGN_VERILATOR) --top-module rx_tb -Mdir $(RXALIGN_COUNT)/obj -o ../Vrx_tb sim/unit/rx/rx_tb.v \
		$(addprefix $(RXALIGN_COUNT)/,$(notdir $(RXALIGN_RX_SOURCES))) > $(RXALIGN_COUNT)/build.log 2>&1
	$(PYTHON) sim/unit/rx/rx_vectors.py --case bad_rows --out $(RXALIGN_COUNT)/bad_rows
	$(RXALIGN_COUNT)/Vrx_tb +case=$(RXALIGN_COUNT)/bad_rows $$(cat $(RXALIGN_COUNT)/bad_rows/plusargs) \
		> $(RXALIGN_COUNT)/bad_rows/sim.log
	! $(PYTHON) sim/unit/rx/rx_check.py $(RXALIGN_COUNT)/bad_rows $(RXALIGN_COUNT)/bad_rows/sim.log \
		> $(RXALIGN_COUNT)/bad_rows/check.log
	grep FAIL $(RXALIGN_COUNT)/bad_rows/check.log
	grep -q 'FAIL rx_state 3 at cycle [0-9]* during row 4 (sor)' $(RXALIGN_COUNT)/bad_rows/check.log
	@echo "unit-rx-count-broken: the event count was caught"

unit-align-broken: $(RXALIGN_ALIGN_SOURCES) sim/unit/align/align_tb.v
	mkdir -p $(RXALIGN_BROKEN)/align
	cp $(RXALIGN_ALIGN_SOURCES) $(RXALIGN_BROKEN)/align/
	sed -i "s/                inner_pick    <= 4'd4 - offset;/                inner_pick    <= 4'd4;/" $(RXALIGN_BROKEN)/align/expo_align.v
	! cmp -s rtl/align/expo_align.v $(RXALIGN_BROKEN)/align/expo_align.v
	$(RXALIGN_VERILATOR) --top-module align_tb -Mdir $(RXALIGN_BROKEN)/align/obj -o ../Valign_tb sim/unit/align/align_tb.v \
		$(addprefix $(RXALIGN_BROKEN)/align/,$(notdir $(RXALIGN_ALIGN_SOURCES))) > $(RXALIGN_BROKEN)/align/build.log 2>&1
	$(PYTHON) sim/unit/align/align_vectors.py --case small --out $(RXALIGN_BROKEN)/align/small
	$(RXALIGN_BROKEN)/align/Valign_tb +case=$(RXALIGN_BROKEN)/align/small $$(cat $(RXALIGN_BROKEN)/align/small/plusargs) \
		> $(RXALIGN_BROKEN)/align/small/sim.log
	! $(PYTHON) sim/unit/align/align_check.py $(RXALIGN_BROKEN)/align/small
	@echo "unit-align-broken: the broken copy was caught"
