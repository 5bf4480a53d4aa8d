# I/O check design, pin plan and gearbox simulation

IO_BUILD   := $(BUILD)/io
IO_LPF     := constraints/panay_isp.lpf
IO_TOP     := rtl/top/io_check_top.v
IO_RTL     := $(sort $(wildcard rtl/io/*.v)) rtl/common/reset_sync.v rtl/common/sync_bit.v
IO_SEED    ?= 1
IO_MODELS  := $(filter-out sim/ecp5/io_gearbox_tb.v,$(sort $(wildcard sim/ecp5/*.v)))
IO_TB      := sim/ecp5/io_gearbox_tb.v

.PHONY: io-test io-check io-check-bad io-pinout io-pinout-bad io-pinout-moved io-pinout-plan io-sim io-sim-icarus io-sim-verilator io-sim-naive

test: io-test

io-test: io-pinout io-pinout-bad io-pinout-moved io-pinout-plan io-sim io-sim-naive io-check io-check-bad

# Pin plan against the frozen plan and the Trellis database, then broken copies that must fail
io-pinout:
	python3 scripts/check_pinout.py $(IO_LPF) $(IO_TOP)

io-pinout-bad:
	mkdir -p $(IO_BUILD)
	sed -e 's/"cam0_tx_data\[0\]" SITE "K6"/"cam0_tx_data[0]" SITE "K7"/' \
	    -e 's/"cam3_reset_n" SITE "B26"/"cam3_reset_n" SITE "A26"/' \
	    -e '/FREQUENCY PORT "cam2_rx_clk"/d' -e 's/"cam1_rx_clk" 300.03 MHZ/"cam1_rx_clk" 300 MHZ/' \
	    $(IO_LPF) > $(IO_BUILD)/broken.lpf
	! python3 scripts/check_pinout.py $(IO_BUILD)/broken.lpf $(IO_TOP) > $(IO_BUILD)/broken_pinout.log
	cat $(IO_BUILD)/broken_pinout.log
	grep -q 'cam0_tx_data\[0\]: LVDS on K7, a complement' $(IO_BUILD)/broken_pinout.log
	grep -q 'pin A26 is already used' $(IO_BUILD)/broken_pinout.log
	grep -q "cam2_rx_clk: FREQUENCY (none), the frozen plan's 300.0 MHz at its fastest gives 300.03" \
		$(IO_BUILD)/broken_pinout.log
	grep -q "cam1_rx_clk: FREQUENCY 300.0, the frozen plan's 300.0 MHz at its fastest gives 300.03" \
		$(IO_BUILD)/broken_pinout.log
	@echo "io-pinout-bad: the broken copy failed as it must"

# A move to a free pin of the same bank breaks no rule of the database, so only the frozen plan
# can catch it, and it must be the one miss
io-pinout-moved:
	mkdir -p $(IO_BUILD)
	sed 's/"cam0_sda" SITE "A3"/"cam0_sda" SITE "F13"/' $(IO_LPF) > $(IO_BUILD)/moved.lpf
	! cmp -s $(IO_LPF) $(IO_BUILD)/moved.lpf
	! python3 scripts/check_pinout.py $(IO_BUILD)/moved.lpf $(IO_TOP) > $(IO_BUILD)/moved_pinout.log
	cat $(IO_BUILD)/moved_pinout.log
	grep -q 'MISS cam0_sda: pin F13, the frozen plan gives A3' $(IO_BUILD)/moved_pinout.log
	grep -q ', 1 misses$$' $(IO_BUILD)/moved_pinout.log
	@echo "io-pinout-moved: the move within bank 0 failed as it must"

# An I/O type, an attribute, a missing and an extra port in the LPF, then a changed plan
io-pinout-plan: io-pinout-moved
	mkdir -p $(IO_BUILD)
	sed -e 's/"cam0_tx_data\[1\]" IO_TYPE=LVDS/"cam0_tx_data[1]" IO_TYPE=LVCMOS25/' \
	    -e 's/"spi_miso" IO_TYPE=LVCMOS33/"spi_miso" IO_TYPE=LVCMOS33 DRIVE=4/' \
	    -e '/"irq_n"/d' $(IO_LPF) > $(IO_BUILD)/differs.lpf
	printf 'LOCATE COMP "spare" SITE "F14";\nIOBUF PORT "spare" IO_TYPE=LVCMOS33;\n' >> $(IO_BUILD)/differs.lpf
	! python3 scripts/check_pinout.py $(IO_BUILD)/differs.lpf $(IO_TOP) > $(IO_BUILD)/differs_pinout.log
	cat $(IO_BUILD)/differs_pinout.log
	grep -q 'cam0_tx_data\[1\]: IO_TYPE=LVCMOS25, the frozen plan gives LVDS' $(IO_BUILD)/differs_pinout.log
	grep -q 'spi_miso: DRIVE=4, the frozen plan gives (none)' $(IO_BUILD)/differs_pinout.log
	grep -q 'irq_n has no LOCATE' $(IO_BUILD)/differs_pinout.log
	grep -q 'spare is constrained but is not a port' $(IO_BUILD)/differs_pinout.log
	sed 's/^cam0_sda,A3,/cam0_sda,F13,/' doc/pinout.csv > $(IO_BUILD)/replanned.csv
	! python3 scripts/check_pinout.py $(IO_BUILD)/moved.lpf $(IO_TOP) --plan $(IO_BUILD)/replanned.csv \
	    > $(IO_BUILD)/replanned_pinout.log
	cat $(IO_BUILD)/replanned_pinout.log
	grep -q 'replanned.csv has SHA-256 [0-9a-f]*, the frozen plan has' $(IO_BUILD)/replanned_pinout.log
	grep -q 'pinout_pins.rst differs from the table rendered' $(IO_BUILD)/replanned_pinout.log
	@echo "io-pinout-plan: the differing LPF and the changed plan failed as they must"

# Gearbox testbench in both simulators, then the naive release that must fail
io-sim: io-sim-icarus io-sim-verilator

io-sim-icarus:
	mkdir -p $(IO_BUILD)/sim
	iverilog -g2012 -o $(IO_BUILD)/sim/io_check_top.vvp -s io_check_top $(IO_MODELS) $(IO_RTL) $(IO_TOP)
	iverilog -g2012 -o $(IO_BUILD)/sim/io_gearbox_tb.vvp -s io_gearbox_tb $(IO_TB) $(IO_MODELS) $(IO_RTL)
	vvp -n $(IO_BUILD)/sim/io_gearbox_tb.vvp | tee $(IO_BUILD)/sim/icarus.log
	grep -q '^[0-9]* passed, 0 failed$$' $(IO_BUILD)/sim/icarus.log

$(IO_BUILD)/sim/vobj/io_gearbox_tb: $(IO_TB) $(IO_MODELS) $(IO_RTL) $(IO_TOP)
	mkdir -p $(IO_BUILD)/sim
	verilator --lint-only --timing --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-ZERODLY \
		--top-module io_check_top $(IO_MODELS) $(IO_RTL) $(IO_TOP)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		-Mdir $(IO_BUILD)/sim/vobj --top-module io_gearbox_tb -o io_gearbox_tb \
		$(IO_TB) $(IO_MODELS) $(IO_RTL)

io-sim-verilator: $(IO_BUILD)/sim/vobj/io_gearbox_tb
	$< | tee $(IO_BUILD)/sim/verilator.log
	grep -q '^[0-9]* passed, 0 failed$$' $(IO_BUILD)/sim/verilator.log

io-sim-naive: $(IO_BUILD)/sim/vobj/io_gearbox_tb
	! $< +naive > $(IO_BUILD)/sim/naive.log
	grep 'FAIL  lane start: serializers of one camera out of phase' $(IO_BUILD)/sim/naive.log | head -3
	grep 'passed,' $(IO_BUILD)/sim/naive.log | tail -1
	@echo "io-sim-naive: the lane start assertion fired on the naive release as it must"

# Synthesis, place and route, bitstream, then the checks of the routed design
$(IO_BUILD)/io_check.json: $(IO_TOP) $(IO_RTL)
	mkdir -p $(IO_BUILD)
	yosys -q -l $(IO_BUILD)/yosys.log -p "read_verilog $(IO_RTL) $(IO_TOP); synth_ecp5 -top io_check_top -json $@"

$(IO_BUILD)/io_check.config: $(IO_BUILD)/io_check.json $(IO_LPF) scripts/io_check_report.py
	IO_CLOCK_JSON=$(IO_BUILD)/clocks.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
		--lpf $(IO_LPF) --json $< --seed $(IO_SEED) \
		--post-route scripts/io_check_report.py \
		--write $(IO_BUILD)/io_check_routed.json --textcfg $@.tmp \
		--report $(IO_BUILD)/report.json --detailed-timing-report -l $(IO_BUILD)/nextpnr.log
	mv $@.tmp $@

$(IO_BUILD)/io_check.bit: $(IO_BUILD)/io_check.config
	ecppack --compress $< $@

io-check: $(IO_BUILD)/io_check.bit
	python3 scripts/io_check_report.py $(IO_BUILD)/clocks.json $(IO_BUILD)/report.json $(IO_BUILD)/nextpnr.log

# The same report on a log with two edge clocks swapped and a slow STOP path
io-check-bad: io-check
	sed -e "s/rx_eclk' to bank 7 ECLK0/rx_eclk' to bank 7 ECLK1/" \
	    -e "s/'tx_eclk\[0\]' to bank 7 ECLK1/'tx_eclk[0]' to bank 7 ECLK0/" \
	    $(IO_BUILD)/nextpnr.log > $(IO_BUILD)/broken_nextpnr.log
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d['stops'][0]['stop_route_ps'] = [4000, 4000]; json.dump(d, open(sys.argv[2], 'w'))" \
	    $(IO_BUILD)/clocks.json $(IO_BUILD)/broken_clocks.json
	! python3 scripts/io_check_report.py $(IO_BUILD)/broken_clocks.json $(IO_BUILD)/report.json \
	    $(IO_BUILD)/broken_nextpnr.log > $(IO_BUILD)/broken_report.log
	grep -E 'MISS|missed' $(IO_BUILD)/broken_report.log
	test $$(grep -c 'MISS' $(IO_BUILD)/broken_report.log) -eq 3
	@echo "io-check-bad: the broken log and STOP path failed as they must"
