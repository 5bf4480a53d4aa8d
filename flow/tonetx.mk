# Tone, transmitter and video timing units: unit tests and out-of-context runs

TONETX_BUILD := $(BUILD)/tonetx
TONETX_DEVICE := --85k --package CABGA756 --speed 8
VERILATOR_TB := verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL

.PHONY: lint-tonetx unit-tone unit-tone-broken unit-tone-netlist unit-tx unit-tx-broken unit-timing unit-timing-mutants ooc-tone ooc-tx ooc-tx-logic \
	ooc-timing

lint: lint-tonetx
test: unit-tone unit-tone-broken unit-tx unit-tx-broken unit-timing unit-timing-mutants

lint-tonetx:
	verilator --lint-only -Wall rtl/tone/tone_yuv.v
	verilator --lint-only -Wall rtl/tx/lvds_tx.v rtl/common/async_fifo.v rtl/common/sync_bit.v
	verilator --lint-only -Wall rtl/top/video_timing.v

# Tone curve and YUV
TONE_SOURCES := rtl/tone/tone_yuv.v

unit-tone: $(TONE_SOURCES) sim/unit/tone/tb_tone_yuv.v sim/unit/tone/vectors.py
	mkdir -p $(TONETX_BUILD)/unit-tone
	$(PYTHON) sim/unit/tone/vectors.py $(TONETX_BUILD)/unit-tone
	$(VERILATOR_TB) --top-module tb_tone_yuv -GTONE_PAIR_FILE='"$(abspath $(TONETX_BUILD))/unit-tone/tone_pairs.hex"' \
		--Mdir $(TONETX_BUILD)/unit-tone/obj -o tb_tone_yuv sim/unit/tone/tb_tone_yuv.v $(TONE_SOURCES) \
		> $(TONETX_BUILD)/unit-tone/verilate.log 2>&1 || (cat $(TONETX_BUILD)/unit-tone/verilate.log; false)
	$(TONETX_BUILD)/unit-tone/obj/tb_tone_yuv +vectors=$(TONETX_BUILD)/unit-tone | tee $(TONETX_BUILD)/unit-tone/run.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(TONETX_BUILD)/unit-tone/run.log

# A broken copy that forms the table index one octave high must fail the RAM address check
TONE_BROKEN := $(TONETX_BUILD)/unit-tone-broken

unit-tone-broken: $(TONE_SOURCES) sim/unit/tone/tb_tone_yuv.v sim/unit/tone/vectors.py
	mkdir -p $(TONE_BROKEN)
	sed "s/index4    <= {top3 - 5'd3, normal3\[11:8\]};/index4    <= {top3 - 5'd2, normal3[11:8]};/" \
		rtl/tone/tone_yuv.v > $(TONE_BROKEN)/tone_yuv.v
	! cmp -s rtl/tone/tone_yuv.v $(TONE_BROKEN)/tone_yuv.v
	$(PYTHON) sim/unit/tone/vectors.py $(TONE_BROKEN)
	$(VERILATOR_TB) --top-module tb_tone_yuv -GTONE_PAIR_FILE='"$(abspath $(TONE_BROKEN))/tone_pairs.hex"' \
		--Mdir $(TONE_BROKEN)/obj -o tb_tone_yuv sim/unit/tone/tb_tone_yuv.v $(TONE_BROKEN)/tone_yuv.v \
		> $(TONE_BROKEN)/verilate.log 2>&1 || (cat $(TONE_BROKEN)/verilate.log; false)
	$(TONE_BROKEN)/obj/tb_tone_yuv +vectors=$(TONE_BROKEN) > $(TONE_BROKEN)/run.log
	grep -E "tone RAM|passed," $(TONE_BROKEN)/run.log
	grep -q "^tone_yuv: FAIL  tone RAM reads of valid pixels reach word" $(TONE_BROKEN)/run.log
	@echo "unit-tone-broken: the broken copy was caught"

# The same test on the synthesized netlist, which checks the block RAM mapping of
# the pair words and their half-word writes. The cell models must come before
# Yosys's cells_sim.v, whose DP16KD is a black box.
TONETX_CELLS := $(shell yosys-config --datdir)/ecp5

unit-tone-netlist: $(TONE_SOURCES) sim/unit/tone/tb_tone_yuv.v sim/unit/tone/vectors.py
	mkdir -p $(TONETX_BUILD)/unit-tone-netlist
	$(PYTHON) sim/unit/tone/vectors.py $(TONETX_BUILD)/unit-tone-netlist
	yosys -q -l $(TONETX_BUILD)/unit-tone-netlist/synth.log -p "read_verilog -DSYNTHESIS $(TONE_SOURCES); \
		chparam -set TONE_FILE \"$(abspath $(TONETX_BUILD))/unit-tone-netlist/tone_pairs.hex\" tone_yuv; \
		synth_ecp5 -top tone_yuv -nowidelut; write_verilog -noattr $(TONETX_BUILD)/unit-tone-netlist/tone_yuv_netlist.v"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DNETLIST --top-module tb_tone_yuv \
		--Mdir $(TONETX_BUILD)/unit-tone-netlist/obj -o tb_tone_yuv -I$(TONETX_CELLS) sim/unit/tone/tb_tone_yuv.v \
		$(TONETX_BUILD)/unit-tone-netlist/tone_yuv_netlist.v sim/tb/netlist/DP16KD.v sim/tb/netlist/MULT18X18D.v \
		$(TONETX_CELLS)/cells_sim.v > $(TONETX_BUILD)/unit-tone-netlist/verilate.log 2>&1 \
		|| (tail -20 $(TONETX_BUILD)/unit-tone-netlist/verilate.log; false)
	$(TONETX_BUILD)/unit-tone-netlist/obj/tb_tone_yuv +vectors=$(TONETX_BUILD)/unit-tone-netlist \
		| tee $(TONETX_BUILD)/unit-tone-netlist/run.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(TONETX_BUILD)/unit-tone-netlist/run.log

# Out-of-context synthesis and place and route of one unit at its own clock
# targets. Each seed is its own target, so make -j runs them side by side, and
# every clock of every seed must meet its target in the routed report.
OOC_SEEDS ?= 1 2 3

define ooc_unit
$(TONETX_BUILD)/ooc-$(1)/synth.json: $(2) $(6)
	mkdir -p $(TONETX_BUILD)/ooc-$(1)
	yosys -q -l $(TONETX_BUILD)/ooc-$(1)/synth.log -p "read_verilog -DSYNTHESIS $(2); $(5) \
		hierarchy -check -top $(3); synth_ecp5 -top $(3) -nowidelut -json $$@; tee -o $(TONETX_BUILD)/ooc-$(1)/stat.txt stat"
	$(PYTHON) scripts/check_synth.py $(TONETX_BUILD)/ooc-$(1)/synth.log

$(TONETX_BUILD)/ooc-$(1)/clocks.py:
	mkdir -p $$(@D)
	printf '%s\n' $(foreach clock,$(4),"ctx.addClock('$(word 1,$(subst :, ,$(clock)))', $(word 2,$(subst :, ,$(clock))))") > $$@

$(TONETX_BUILD)/ooc-$(1)/seed%/report.json: $(TONETX_BUILD)/ooc-$(1)/synth.json $(TONETX_BUILD)/ooc-$(1)/clocks.py
	mkdir -p $$(@D)
	nextpnr-ecp5 $(TONETX_DEVICE) --out-of-context --placer static --seed $$* --json $$< --pre-pack $(TONETX_BUILD)/ooc-$(1)/clocks.py \
		--report $$@.tmp --detailed-timing-report -l $$(@D)/pnr.log > /dev/null 2>&1; echo $$$$? > $$(@D)/exit_status
	test -s $$@.tmp || (tail -20 $$(@D)/pnr.log; false)
	mv $$@.tmp $$@

ooc-$(1): $(foreach seed,$(OOC_SEEDS),$(TONETX_BUILD)/ooc-$(1)/seed$(seed)/report.json)
	@$(PYTHON) -c 'import json, sys; \
		reports = [(path, json.load(open(path))) for path in sys.argv[1:]]; \
		[print("ooc-$(1):", path, {c: round(v["achieved"], 2) for c, v in r["fmax"].items()}, \
			{k: v["used"] for k, v in r["utilization"].items() if v["used"]}) for path, r in reports]; \
		ok = reports and all(r["fmax"] and all(v["achieved"] >= v["constraint"] for v in r["fmax"].values()) \
			and open(path.replace("report.json", "exit_status")).read().strip() == "0" for path, r in reports); \
		print("ooc-$(1):", "PASS" if ok else "FAIL", "for $(4)"); sys.exit(0 if ok else 1)' $$^
endef

# Pack the default tone curve into the block RAM words {entry k + 1, entry k}
TONE_PAIRS := $(TONETX_BUILD)/tone_pairs.hex

$(TONE_PAIRS): rtl/tables/tone.hex
	mkdir -p $(@D)
	$(PYTHON) -c 'import sys; \
		v = [int(t, 16) for line in open(sys.argv[1]) for t in line.split("//")[0].split()]; \
		assert len(v) == 353, f"{len(v)} entries"; v.append(0); \
		open(sys.argv[2], "w").write("".join("%06x\n" % ((v[k + 1] << 12) | v[k]) for k in range(353)))' $< $@

$(eval $(call ooc_unit,tone,$(TONE_SOURCES),tone_yuv,clk:133 table_clk:133,\
	chparam -set TONE_FILE \"$(abspath $(TONE_PAIRS))\" tone_yuv;,$(TONE_PAIRS)))

# Output link transmitter
TX_SOURCES := rtl/tx/lvds_tx.v rtl/common/async_fifo.v rtl/common/sync_bit.v

unit-tx: $(TX_SOURCES) sim/unit/tx/tb_lvds_tx.v sim/unit/tx/link.py
	mkdir -p $(TONETX_BUILD)/unit-tx
	$(PYTHON) sim/unit/tx/link.py generate $(TONETX_BUILD)/unit-tx
	$(VERILATOR_TB) --top-module tb_lvds_tx --Mdir $(TONETX_BUILD)/unit-tx/obj -o tb_lvds_tx \
		sim/unit/tx/tb_lvds_tx.v $(TX_SOURCES) \
		> $(TONETX_BUILD)/unit-tx/verilate.log 2>&1 || (cat $(TONETX_BUILD)/unit-tx/verilate.log; false)
	rm -f $(TONETX_BUILD)/unit-tx/capture.txt
	$(TONETX_BUILD)/unit-tx/obj/tb_lvds_tx +vectors=$(TONETX_BUILD)/unit-tx | tee $(TONETX_BUILD)/unit-tx/run.log
	$(PYTHON) sim/unit/tx/link.py check $(TONETX_BUILD)/unit-tx | tee $(TONETX_BUILD)/unit-tx/check.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(TONETX_BUILD)/unit-tx/check.log

# The same test on a copy that flags every row with a missing word, rows cut by a core
# reset too, which must fail on those rows
TX_BROKEN := $(TONETX_BUILD)/unit-tx-broken

unit-tx-broken: $(TX_SOURCES) sim/unit/tx/tb_lvds_tx.v sim/unit/tx/link.py
	mkdir -p $(TX_BROKEN)
	sed 's/ \&\& !row_excused \&\& !fifo_flush;/;/' rtl/tx/lvds_tx.v > $(TX_BROKEN)/lvds_tx.v
	@! cmp -s rtl/tx/lvds_tx.v $(TX_BROKEN)/lvds_tx.v || { echo "unit-tx-broken: FAIL the fault was not planted"; exit 1; }
	$(PYTHON) sim/unit/tx/link.py generate $(TX_BROKEN)
	$(VERILATOR_TB) --top-module tb_lvds_tx --Mdir $(TX_BROKEN)/obj -o tb_lvds_tx \
		sim/unit/tx/tb_lvds_tx.v $(TX_BROKEN)/lvds_tx.v $(filter-out rtl/tx/lvds_tx.v,$(TX_SOURCES)) \
		> $(TX_BROKEN)/verilate.log 2>&1 || (cat $(TX_BROKEN)/verilate.log; false)
	rm -f $(TX_BROKEN)/capture.txt
	$(TX_BROKEN)/obj/tb_lvds_tx +vectors=$(TX_BROKEN) > $(TX_BROKEN)/run.log
	! $(PYTHON) sim/unit/tx/link.py check $(TX_BROKEN) > $(TX_BROKEN)/check.log
	@grep "underrun pulses in a row cut by a core reset" $(TX_BROKEN)/check.log || \
		{ echo "unit-tx-broken: FAIL the copy was not caught on a row cut by a core reset"; exit 1; }
	@echo "unit-tx-broken: PASS the copy fails ($$(tail -1 $(TX_BROKEN)/check.log))"

$(eval $(call ooc_unit,tx,$(TX_SOURCES),lvds_tx,clk:133 tx_sclk:200))

# The same with a 16-entry FIFO in distributed RAM, which takes the block RAM
# output out of the timing so that the transmitter's own paths show
$(eval $(call ooc_unit,tx-logic,$(TX_SOURCES),lvds_tx,clk:133 tx_sclk:200,chparam -set FIFO_ADDR_BITS 4 lvds_tx;))

# Master video timing
TIMING_SOURCES := rtl/top/video_timing.v

unit-timing: $(TIMING_SOURCES) sim/unit/timing/tb_video_timing.v sim/unit/timing/timing.py
	mkdir -p $(TONETX_BUILD)/unit-timing
	$(PYTHON) sim/unit/timing/timing.py generate $(TONETX_BUILD)/unit-timing
	$(VERILATOR_TB) --top-module tb_video_timing --Mdir $(TONETX_BUILD)/unit-timing/obj -o tb_video_timing \
		sim/unit/timing/tb_video_timing.v $(TIMING_SOURCES) \
		> $(TONETX_BUILD)/unit-timing/verilate.log 2>&1 || (cat $(TONETX_BUILD)/unit-timing/verilate.log; false)
	rm -f $(TONETX_BUILD)/unit-timing/events.txt
	$(TONETX_BUILD)/unit-timing/obj/tb_video_timing +vectors=$(TONETX_BUILD)/unit-timing \
		+cycles=$$(cat $(TONETX_BUILD)/unit-timing/cycles.txt) | tee $(TONETX_BUILD)/unit-timing/run.log
	$(PYTHON) sim/unit/timing/timing.py check $(TONETX_BUILD)/unit-timing | tee $(TONETX_BUILD)/unit-timing/check.log
	grep -q "^[1-9][0-9]* passed, 0 failed" $(TONETX_BUILD)/unit-timing/check.log

# Broken copies of the restart, each run over the first 12,000 cycles of the plan, where every
# restart but the last falls
unit-timing-mutants: $(TIMING_SOURCES) sim/unit/timing/tb_video_timing.v sim/unit/timing/timing.py \
		sim/unit/timing/mutants.sh
	sim/unit/timing/mutants.sh $(TONETX_BUILD)/unit-timing-mutants 12000

$(eval $(call ooc_unit,timing,$(TIMING_SOURCES),video_timing,clk:133))
