# Top-level testbench

TB_BUILD    := $(BUILD)/tb
TB_TOP_FILE := rtl/top/panay_isp_top.v
TB_HARNESS  := $(addprefix sim/tb/,tb_main.cpp tb_case.cpp tb_sensor.cpp tb_link.cpp tb_spi.cpp tb_score.cpp \
	tb_events.cpp tb_stats.cpp tb_i2c.cpp tb_flash.cpp tb_control.cpp tb_quasi.cpp)
TB_DEPENDS  := $(TB_HARNESS) $(wildcard sim/tb/*.h) sim/tb/tb_top.v sim/unit/tx/flush_margin.v
TB_MODELS   := $(sort $(filter-out %_tb.v,$(wildcard sim/ecp5/*.v)))
TB_RTL      := $(sort $(filter-out rtl/top/io_check_top.v,$(wildcard rtl/*/*.v)))
TB_RUN      := sim/tb/run_case.sh
TB_COVERAGE_MIN := 90

# Probes of the resets, the accesses next to them and the FIFO pointers, for the builds around the
# RTL hierarchy
TB_PROBES := -DTB_PROBES -CFLAGS -DTB_PROBES

# Verilator with the timing scheduler, which the primitive models need
TB_VERILATE := verilator --cc --exe --build --timing -j 8 --timescale 1ns/1ps --top-module tb_top \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -CFLAGS -std=c++17 \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" -Isim/tb -Irtl/ctrl -Irtl/tables

.PHONY: tb-selftest tb-smoke tb-full-line tb-r2 tb-dropped tb-stats tb-stats-negative tb-ci tb-coverage \
	tb-netlist tb-top-check tb-cell-check tb-full-length-a tb-full-length-b tb-full-length \
	tb-full-length-a-short tb-full-length-b-short \
	tb-bit-order tb-bit-order-negative tb-hactive-broken tb-restart-status \
	tb-restart-status-broken unit-tx-flush-late \
	$(addprefix tb-,$(TB_FLICKER_CASES)) tb-flicker-relock-broken

# Stand-in image for the self-test
$(TB_BUILD)/stub/tb_sim: $(TB_DEPENDS) $(TB_MODELS) $(wildcard sim/tb/stub/*.v)
	@mkdir -p $(TB_BUILD)/stub
	@echo "tb: building the testbench around the stand-in image"
	$(TB_VERILATE) -Mdir $(TB_BUILD)/stub -o tb_sim sim/tb/tb_top.v sim/tb/stub/panay_isp_top.v \
		sim/tb/stub/stub_camera.v sim/ecp5/EHXPLLL.v $(TB_HARNESS) > $(TB_BUILD)/stub/build.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/stub/build.log; exit 1; }

tb-selftest: $(TB_BUILD)/stub/tb_sim
	python3 sim/tb/selftest.py $< --out $(TB_BUILD)/selftest

# Image under test
tb-top-check:
	@test -f $(TB_TOP_FILE) || { echo "tb: FAIL $(TB_TOP_FILE) does not exist yet"; exit 1; }

$(TB_BUILD)/rtl/tb_sim: $(TB_DEPENDS) $(TB_MODELS) $(TB_RTL) $(wildcard rtl/tables/*.hex) | tb-top-check
	@mkdir -p $(TB_BUILD)/rtl
	@echo "tb: building the testbench around $(TB_TOP_FILE) and $(words $(TB_RTL)) RTL files"
	$(TB_VERILATE) $(TB_PROBES) -Mdir $(TB_BUILD)/rtl -o tb_sim sim/tb/tb_top.v $(TB_MODELS) $(TB_RTL) $(TB_HARNESS) \
		> $(TB_BUILD)/rtl/build.log 2>&1 || { tail -40 $(TB_BUILD)/rtl/build.log; exit 1; }

# Gearbox bit order. TB_RX_Q0_FIRST and TB_TX_D0_FIRST set the image's parameters, and
# IDDRX2F_Q3_FIRST and ODDRX2F_D3_FIRST make the primitive models take Q3 and D3 as the earliest bit
TB_ORDER_FLIPPED       := -DTB_GEARBOX_ORDER -DTB_RX_Q0_FIRST=0 -DTB_TX_D0_FIRST=0
TB_ORDER_both_flipped  := $(TB_ORDER_FLIPPED) -DIDDRX2F_Q3_FIRST -DODDRX2F_D3_FIRST
TB_ORDER_rx_reversed   := -DIDDRX2F_Q3_FIRST
TB_ORDER_tx_reversed   := -DODDRX2F_D3_FIRST
TB_ORDER_BUILDS := $(foreach build,both_flipped rx_reversed tx_reversed,$(TB_BUILD)/$(build)/tb_sim)

$(TB_ORDER_BUILDS): $(TB_BUILD)/%/tb_sim: $(TB_DEPENDS) $(TB_MODELS) $(TB_RTL) $(wildcard rtl/tables/*.hex) | tb-top-check
	@mkdir -p $(TB_BUILD)/$*
	@echo "tb: building the testbench with $(TB_ORDER_$*)"
	$(TB_VERILATE) $(TB_PROBES) $(TB_ORDER_$*) -Mdir $(TB_BUILD)/$* -o tb_sim sim/tb/tb_top.v $(TB_MODELS) \
		$(TB_RTL) $(TB_HARNESS) > $(TB_BUILD)/$*/build.log 2>&1 || { tail -40 $(TB_BUILD)/$*/build.log; exit 1; }

# Both gearbox orders reversed in the models and cleared in the image must pass
tb-bit-order: $(TB_BUILD)/both_flipped/tb_sim
	$(TB_RUN) $< smoke $(TB_BUILD)/bit_order $(TB_SHORT)

# Each order reversed in the models alone, with the image's defaults, must fail with its own symptom.
# The receivers train but never lock, and the output link shows each start of row with its nibbles
# reversed. Both runs stop at 1.5 ms, after the point where the passing case has every camera live.
TB_ORDER_NEGATIVE := $(TB_BUILD)/bit_order_negative

tb-bit-order-negative: $(TB_BUILD)/rx_reversed/tb_sim $(TB_BUILD)/tx_reversed/tb_sim
	@mkdir -p $(TB_ORDER_NEGATIVE)
	! $(TB_RUN) $(TB_BUILD)/rx_reversed/tb_sim smoke $(TB_ORDER_NEGATIVE)/rx $(TB_SHORT) -- --limit-ms 1.5 \
		> $(TB_ORDER_NEGATIVE)/rx.log 2>&1
	@tail -1 $(TB_ORDER_NEGATIVE)/rx.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
		{ tail -20 $(TB_ORDER_NEGATIVE)/rx.log; echo "tb: FAIL the reversed receive order did not end in failed checks"; exit 1; }
	grep -m1 -E "waiting for live cameras, CAM_STATUS( 000001[0-3]a){4}$$" $(TB_ORDER_NEGATIVE)/rx.log
	grep -c "FAIL camera [0-3]: 0 of 24 case rows received" $(TB_ORDER_NEGATIVE)/rx.log | grep -qx 4
	! $(TB_RUN) $(TB_BUILD)/tx_reversed/tb_sim smoke $(TB_ORDER_NEGATIVE)/tx $(TB_SHORT) -- --limit-ms 1.5 \
		> $(TB_ORDER_NEGATIVE)/tx.log 2>&1
	@tail -1 $(TB_ORDER_NEGATIVE)/tx.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
		{ tail -20 $(TB_ORDER_NEGATIVE)/tx.log; echo "tb: FAIL the reversed transmit order did not end in failed checks"; exit 1; }
	grep "every camera reports live" $(TB_ORDER_NEGATIVE)/tx.log
	grep -c "FAIL camera [0-3] output framing errors" $(TB_ORDER_NEGATIVE)/tx.log | grep -qx 4
	grep -m1 "camera 0 output: start of row with the bits of every nibble reversed" $(TB_ORDER_NEGATIVE)/tx.log
	@echo "tb: PASS the reversed receive order never locks and the reversed transmit order shows reversed nibbles"

# Cases, each with sensor clocks at least 200 ppm apart. Sensors of the short cases stay in
# standby until the first frame sync, which ends the image's default frame, to save its run time.
TB_SHORT := --sensor-start standby --restart-timing

tb-smoke: $(TB_BUILD)/rtl/tb_sim
	$(TB_RUN) $< smoke $(TB_BUILD)/smoke $(TB_SHORT)

tb-full-line: $(TB_BUILD)/rtl/tb_sim
	$(TB_RUN) $< full_line $(TB_BUILD)/full_line $(TB_SHORT)

TB_PLAN_dropped_row := --sensor-ppm=-100,30,100,-30

tb-dropped: $(TB_BUILD)/rtl/tb_sim
	$(TB_RUN) $< dropped_row $(TB_BUILD)/dropped_row $(TB_SHORT) $(TB_PLAN_dropped_row)

# Statistics after every frame, in 3.85 ms frames that leave time for the reads
tb-stats: $(TB_BUILD)/rtl/tb_sim
	$(TB_RUN) $< stats $(TB_BUILD)/stats $(TB_SHORT)

# The same case with entry 69 (C sum, low word) of camera 2, frame 0 expected as zero, which must
# fail that comparison and nothing else
TB_STATS_NEGATIVE := $(TB_BUILD)/stats_negative

tb-stats-negative: $(TB_BUILD)/rtl/tb_sim
	@mkdir -p $(TB_STATS_NEGATIVE)
	$(PYTHON) -m model.vectors --case stats --out $(TB_STATS_NEGATIVE)/case > $(TB_STATS_NEGATIVE)/case.log
	cp $(TB_STATS_NEGATIVE)/case/cam2_f0_stats.hex $(TB_STATS_NEGATIVE)/model_stats.hex
	sed -E -i 's/^(([0-9a-f]{8} ){69})[0-9a-f]{8}/\100000000/' $(TB_STATS_NEGATIVE)/case/cam2_f0_stats.hex
	@! cmp -s $(TB_STATS_NEGATIVE)/model_stats.hex $(TB_STATS_NEGATIVE)/case/cam2_f0_stats.hex || \
		{ echo "tb: FAIL the wrong expected value was not planted"; exit 1; }
	$(PYTHON) sim/tb/case_plan.py $(TB_STATS_NEGATIVE)/case --out $(TB_STATS_NEGATIVE)/plan.txt $(TB_SHORT)
	! $< --plan $(TB_STATS_NEGATIVE)/plan.txt > $(TB_STATS_NEGATIVE)/run.log 2>&1
	grep "FAIL camera 2 frame 0 statistics: 72 of 73 entries equal the model" $(TB_STATS_NEGATIVE)/run.log
	grep "camera 2 frame 0 entry 69 (C sum bits 31:0): read [0-9]*, expected 0$$" $(TB_STATS_NEGATIVE)/run.log
	@tail -1 $(TB_STATS_NEGATIVE)/run.log | grep -Eq '^[0-9]+ passed, 2 failed$$' || \
		{ echo "tb: FAIL the run with the wrong expected value did not end with exactly two failures"; exit 1; }
	@echo "tb: PASS the stats case fails on the wrong expected value of camera 2, frame 0, entry 69"

# The smoke case on copies of the RTL that flip bit 0 of H_ACTIVE at every transmitter: in the core
# cycle before each line strobe (strobe), or from the row start's own edge for the four cycles of
# the start sync (hold). The transmitter reads the right value in both, so the rows stay correct,
# and the run must fail on the row start check of each camera and nothing else.
TB_HACTIVE_FILE         := rtl/top/camera_channel.v
TB_HACTIVE_BREAK_strobe := s/\.h_active    (h_active),/.h_active    (h_active ^ {10'd0, line_toggle_in != line_toggle}),/
TB_HACTIVE_SEEN_strobe  := ns after it changed
TB_HACTIVE_BREAK_hold   := s/\.h_active    (h_active),/.h_active    (h_active ^ {10'd0, transmitter.section == 3'd1}),/
TB_HACTIVE_SEEN_hold    := ns after a row start at

tb-hactive-broken: tb-hactive-broken-strobe

tb-hactive-broken-%: | tb-top-check
	rm -rf $(TB_BUILD)/hactive_$* && mkdir -p $(TB_BUILD)/hactive_$* && cp -r rtl $(TB_BUILD)/hactive_$*/rtl
	sed -i "$(TB_HACTIVE_BREAK_$*)" $(TB_BUILD)/hactive_$*/$(TB_HACTIVE_FILE)
	@! cmp -s $(TB_HACTIVE_FILE) $(TB_BUILD)/hactive_$*/$(TB_HACTIVE_FILE) || \
		{ echo "tb: FAIL the fault '$*' was not planted in $(TB_HACTIVE_FILE)"; exit 1; }
	@echo "tb: building the testbench around the copy with H_ACTIVE changed ($*)"
	$(TB_VERILATE) $(TB_PROBES) -Mdir $(TB_BUILD)/hactive_$*/obj -o tb_sim sim/tb/tb_top.v $(TB_MODELS) \
		$(addprefix $(TB_BUILD)/hactive_$*/,$(TB_RTL)) $(TB_HARNESS) > $(TB_BUILD)/hactive_$*/build.log 2>&1 \
		|| { tail -40 $(TB_BUILD)/hactive_$*/build.log; exit 1; }
	! $(TB_RUN) $(TB_BUILD)/hactive_$*/obj/tb_sim smoke $(TB_BUILD)/hactive_$*/smoke $(TB_SHORT) \
		> $(TB_BUILD)/hactive_$*/run.out 2>&1
	@test $$(grep -Ec "FAIL camera [0-3] H_ACTIVE held .* of [1-9][0-9]* row starts \([1-9][0-9]* misses" \
		$(TB_BUILD)/hactive_$*/smoke/run.log) -eq 4 || \
		{ echo "tb: FAIL the copy '$*' did not fail the H_ACTIVE row start check of every camera"; exit 1; }
	@grep -q "tb_top: camera 0 H_ACTIVE .*$(TB_HACTIVE_SEEN_$*)" $(TB_BUILD)/hactive_$*/smoke/run.log || \
		{ echo "tb: FAIL the copy '$*' failed on the other side of the row start"; exit 1; }
	@tail -1 $(TB_BUILD)/hactive_$*/smoke/run.log | grep -Eq '^[0-9]+ passed, 4 failed$$' || \
		{ echo "tb: FAIL the copy '$*' failed more than the four H_ACTIVE checks"; exit 1; }
	@grep "FAIL camera 0 H_ACTIVE" $(TB_BUILD)/hactive_$*/smoke/run.log
	@echo "tb: PASS the smoke case fails on H_ACTIVE changed next to each row start ($*), and on nothing else"

# The smoke case with TX_UNDERRUN read after the timing restart, which must leave it at 0 on every
# camera, and again at the end of the case
tb-restart-status: $(TB_BUILD)/rtl/tb_sim
	$(TB_RUN) $< smoke $(TB_BUILD)/restart_status $(TB_SHORT) --underrun-expected 0

# The same on a copy of the RTL whose camera 1 transmitter finds the last word of each row missing
# from output frame 6 on, which is case frame 0 with the committed clocks, a real underrun after the
# events are cleared. The restart must still leave TX_UNDERRUN at 0, and the end of the case must
# read camera 1's bit alone. The rows of camera 1 then differ from the model, so the run fails.
TB_UNDERRUN_BROKEN := $(TB_BUILD)/restart_status_broken
TB_UNDERRUN_FILE   := rtl/tx/lvds_tx.v
TB_UNDERRUN_BREAK  := s/wire take_pixel = pixel_sink \&\& head_pixel;/wire take_pixel = pixel_sink \&\& head_pixel \&\& !(CAMERA == 2'd1 \&\& frame_count >= 12'd6 \&\& pixels_left == 11'd1);/

tb-restart-status-broken: | tb-top-check
	rm -rf $(TB_UNDERRUN_BROKEN)/rtl && mkdir -p $(TB_UNDERRUN_BROKEN) && cp -r rtl $(TB_UNDERRUN_BROKEN)/rtl
	sed -i "$(TB_UNDERRUN_BREAK)" $(TB_UNDERRUN_BROKEN)/$(TB_UNDERRUN_FILE)
	@! cmp -s $(TB_UNDERRUN_FILE) $(TB_UNDERRUN_BROKEN)/$(TB_UNDERRUN_FILE) || \
		{ echo "tb: FAIL the stall was not planted in $(TB_UNDERRUN_FILE)"; exit 1; }
	$(TB_VERILATE) $(TB_PROBES) -Mdir $(TB_UNDERRUN_BROKEN)/obj -o tb_sim sim/tb/tb_top.v $(TB_MODELS) \
		$(addprefix $(TB_UNDERRUN_BROKEN)/,$(TB_RTL)) $(TB_HARNESS) > $(TB_UNDERRUN_BROKEN)/build.log 2>&1 \
		|| { tail -40 $(TB_UNDERRUN_BROKEN)/build.log; exit 1; }
	! $(TB_RUN) $(TB_UNDERRUN_BROKEN)/obj/tb_sim smoke $(TB_UNDERRUN_BROKEN)/smoke $(TB_SHORT) \
		--underrun-expected 2 > $(TB_UNDERRUN_BROKEN)/run.out
	@grep "PASS TX_UNDERRUN 0 after the timing restart" $(TB_UNDERRUN_BROKEN)/smoke/run.log && \
		grep "PASS TX_UNDERRUN 2 at the end of the case" $(TB_UNDERRUN_BROKEN)/smoke/run.log || \
		{ echo "tb: FAIL the planted underrun of camera 1 was not the only one seen"; exit 1; }
	@echo "tb: PASS the planted underrun sets TX_UNDERRUN of camera 1 alone, and the restart sets none"

# The tx unit test on copies of the FIFO whose read_flush lags the flush by 3 and by 4 tx SCLK cycles.
# The unit test reads the last word written ahead of a core reset at most one cycle before the flush
# shows, and the word needs four, so the least margin seen is 3. The copy that lags by 3 must pass with a
# margin of 0, and the copy that lags by 4 must fail the margin check.
TX_FLUSH_LATE  := $(TB_BUILD)/unit-tx-flush-late
TX_FLUSH_DELAY = s/assign read_flush = read_state != READ_RUN;/reg [$(1)-1:0] flush_delay = {$(1){1'b1}};\n \
	always @(posedge read_clk) flush_delay <= {flush_delay, read_state != READ_RUN};\n \
	assign read_flush = flush_delay[$(1)-1];/

unit-tx-flush-late: unit-tx-flush-late-3 unit-tx-flush-late-4
	@echo "tb: PASS a flush that lags by 3 tx SCLK cycles meets the margin and one that lags by 4 fails it"

unit-tx-flush-late-%: rtl/common/async_fifo.v sim/unit/tx/tb_lvds_tx.v sim/unit/tx/link.py sim/unit/tx/flush_margin.v
	rm -rf $(TX_FLUSH_LATE)/$* && mkdir -p $(TX_FLUSH_LATE)/$*
	sed "$(call TX_FLUSH_DELAY,$*)" rtl/common/async_fifo.v > $(TX_FLUSH_LATE)/$*/async_fifo.v
	@! cmp -s rtl/common/async_fifo.v $(TX_FLUSH_LATE)/$*/async_fifo.v || \
		{ echo "tb: FAIL the flush lag was not planted"; exit 1; }
	$(PYTHON) sim/unit/tx/link.py generate $(TX_FLUSH_LATE)/$*
	$(VERILATOR_TB) --top-module tb_lvds_tx --Mdir $(TX_FLUSH_LATE)/$*/obj -o tb_lvds_tx sim/unit/tx/tb_lvds_tx.v \
		$(TX_FLUSH_LATE)/$*/async_fifo.v $(filter-out rtl/common/async_fifo.v,$(TX_SOURCES)) \
		> $(TX_FLUSH_LATE)/$*/verilate.log 2>&1 || { cat $(TX_FLUSH_LATE)/$*/verilate.log; exit 1; }
	$(TX_FLUSH_LATE)/$*/obj/tb_lvds_tx +vectors=$(TX_FLUSH_LATE)/$* > $(TX_FLUSH_LATE)/$*/run.log
	$(PYTHON) sim/unit/tx/link.py check $(TX_FLUSH_LATE)/$* > $(TX_FLUSH_LATE)/$*/check.log; \
		echo $$? > $(TX_FLUSH_LATE)/$*/check.status
	@grep "least flush margin" $(TX_FLUSH_LATE)/$*/check.log
	@if [ $* -lt 4 ]; then \
		grep -q "^[1-9][0-9]* passed, 0 failed" $(TX_FLUSH_LATE)/$*/check.log && \
		grep -q "least flush margin $$((3 - $*)) of 4" $(TX_FLUSH_LATE)/$*/check.log || \
		{ tail -5 $(TX_FLUSH_LATE)/$*/check.log; echo "tb: FAIL the flush that lags by $* did not pass at its margin"; exit 1; }; \
	else \
		test $$(cat $(TX_FLUSH_LATE)/$*/check.status) -ne 0 && \
		grep "FAIL [1-9][0-9]* flushes showed more than 4 tx SCLK cycles" $(TX_FLUSH_LATE)/$*/check.log || \
		{ tail -5 $(TX_FLUSH_LATE)/$*/check.log; echo "tb: FAIL the flush that lags by $* was not caught"; exit 1; }; \
	fi

# LED-flicker cases on 126 x 64 crops of the flicker scenes. FLICKER_CTRL writes, the pipeline reset,
# the cable contacts and a FLICKER_STATUS read of every camera in every frame are timed events.
TB_FLICKER_CASES := flicker_mixed flicker_enable flicker_reset flicker_relock
TB_CI_FLICKER    := tb-flicker_reset tb-flicker_relock

define tb_flicker_case
tb-$(1): $$(TB_BUILD)/rtl/tb_sim
	$$(TB_RUN) $$< $(1) $$(TB_BUILD)/$(1) $$(TB_SHORT) --events $$(TB_BUILD)/$(1)/events.txt \
		-- --events $$(TB_BUILD)/$(1)/events.txt
endef
$(foreach name,$(TB_FLICKER_CASES),$(eval $(call tb_flicker_case,$(name))))

# The relock case on a copy of the RTL whose cameras clear their tile maps after a timing restart but not
# when they go live again. Camera 2 then keeps its active tile through the gray frames, so the status read
# in its first live frame must fail, and no check of the other cameras may.
TB_FLICKER_BROKEN := $(TB_BUILD)/flicker_relock_broken
TB_FLICKER_FILE   := rtl/top/camera_channel.v
TB_FLICKER_BREAK  := s/flicker_clear <= !reset \&\& (timing_restart || relock_event);/flicker_clear <= !reset \&\& timing_restart;/

tb-flicker-relock-broken: | tb-top-check
	rm -rf $(TB_FLICKER_BROKEN) && mkdir -p $(TB_FLICKER_BROKEN) && cp -r rtl $(TB_FLICKER_BROKEN)/rtl
	sed -i "$(TB_FLICKER_BREAK)" $(TB_FLICKER_BROKEN)/$(TB_FLICKER_FILE)
	@! cmp -s $(TB_FLICKER_FILE) $(TB_FLICKER_BROKEN)/$(TB_FLICKER_FILE) || \
		{ echo "tb: FAIL the relock clear was not removed from $(TB_FLICKER_FILE)"; exit 1; }
	@echo "tb: building the testbench around the copy without the relock clear"
	$(TB_VERILATE) $(TB_PROBES) -Mdir $(TB_FLICKER_BROKEN)/obj -o tb_sim sim/tb/tb_top.v $(TB_MODELS) \
		$(addprefix $(TB_FLICKER_BROKEN)/,$(TB_RTL)) $(TB_HARNESS) > $(TB_FLICKER_BROKEN)/build.log 2>&1 \
		|| { tail -40 $(TB_FLICKER_BROKEN)/build.log; exit 1; }
	! $(TB_RUN) $(TB_FLICKER_BROKEN)/obj/tb_sim flicker_relock $(TB_FLICKER_BROKEN)/flicker_relock $(TB_SHORT) \
		--events $(TB_FLICKER_BROKEN)/events.txt -- --events $(TB_FLICKER_BROKEN)/events.txt \
		> $(TB_FLICKER_BROKEN)/run.out 2>&1
	@grep -E "FAIL camera 2 frame 9 FLICKER_STATUS.ACTIVE_TILES: read [1-9][0-9]*, expected 0" \
		$(TB_FLICKER_BROKEN)/flicker_relock/run.log || \
		{ echo "tb: FAIL the copy did not fail the status read of camera 2's first live frame"; exit 1; }
	@! grep -E "FAIL camera [013]" $(TB_FLICKER_BROKEN)/flicker_relock/run.log || \
		{ echo "tb: FAIL the copy failed a check of another camera"; exit 1; }
	@echo "tb: PASS the relock case fails on a copy that keeps the tile map over a relock ($$(tail -1 \
		$(TB_FLICKER_BROKEN)/flicker_relock/run.log))"

# R2 keeps the case's slowest clock on every sensor, streams from power-on and adds the longest
# synchronizer delay
tb-r2: $(TB_BUILD)/rtl/tb_sim
	$(TB_RUN) $< r2_blanking $(TB_BUILD)/r2_blanking --min-spread 0 --fsync-latency 8

# Run the CI subset side by side, with four jobs of its own unless a job server (make ci) is running.
# It holds the reset of every domain and the access in the first cycle after each, each about a
# minute with the timing restart. The two LED-flicker cases take about ten minutes each, so they
# start first.
TB_JOBS := $(if $(findstring jobserver,$(MAKEFLAGS)),,-j4)
TB_CI_EVENTS := tb-reset_rx tb-reset_pipeline tb-reset_tx tb-reset_control tb-reset_device tb-first_cycle_rx \
	tb-first_cycle_pipeline tb-first_cycle_tx tb-reset-negative tb-table-broken

tb-ci:
	$(MAKE) $(TB_JOBS) $(TB_CI_FLICKER) tb-selftest tb-cell-check tb-smoke tb-dropped tb-restart-status \
		tb-bit-order tb-hactive-broken tb-least-tx-cycle-negative unit-tx-flush-late $(TB_CI_EVENTS) \
		$(TB_CI_CONTROL) $(TB_CI_LINK)

# Line coverage of the RTL over the CI cases
$(TB_BUILD)/coverage/tb_sim: $(TB_DEPENDS) $(TB_MODELS) $(TB_RTL) $(wildcard rtl/tables/*.hex) | tb-top-check
	@mkdir -p $(TB_BUILD)/coverage
	@echo "tb: building the testbench with line coverage"
	$(TB_VERILATE) $(TB_PROBES) --coverage-line -Mdir $(TB_BUILD)/coverage -o tb_sim sim/tb/tb_top.v $(TB_MODELS) $(TB_RTL) \
		$(TB_HARNESS) > $(TB_BUILD)/coverage/build.log 2>&1 || { tail -40 $(TB_BUILD)/coverage/build.log; exit 1; }

# Run the coverage cases side by side with make -j
# flicker_reset runs the LED-flicker tile map, which the other cases leave off
TB_COVERAGE_CASES := smoke dropped_row full_line flicker_reset
TB_COVERAGE_DATA  := $(addprefix $(TB_BUILD)/coverage/,$(addsuffix .dat,$(TB_COVERAGE_CASES)))
TB_PLAN_flicker_reset := --events $(TB_BUILD)/coverage/flicker_reset/events.txt
TB_SIM_flicker_reset  := --events $(TB_BUILD)/coverage/flicker_reset/events.txt

$(TB_COVERAGE_DATA): $(TB_BUILD)/coverage/%.dat: $(TB_BUILD)/coverage/tb_sim FORCE
	rm -f $@
	$(TB_RUN) $< $* $(TB_BUILD)/coverage/$* $(TB_SHORT) $(TB_PLAN_$*) -- --coverage $@ $(TB_SIM_$*)

tb-coverage: $(TB_COVERAGE_DATA)
	verilator_coverage --write-info $(TB_BUILD)/coverage/lines.info $^
	python3 sim/tb/coverage_summary.py $(TB_BUILD)/coverage/lines.info --under rtl/ --minimum $(TB_COVERAGE_MIN)

FORCE:

# Smoke case on the synthesized netlist with the cell models that Yosys installs. Their DP16KD and
# MULT18X18D are empty black boxes, so the testbench's own models of those two stand in, checked
# against the RTL they were mapped from. A copy with the 36-bit word halves swapped must fail. Yosys
# leaves the tristate buffers of the I2C and flash pins as its own $_TBUF_ cells.
TB_YOSYS_ECP5 := $(shell yosys-config --datdir)/ecp5
TB_CELLS      := $(TB_YOSYS_ECP5)/common_sim.vh $(TB_YOSYS_ECP5)/ccu2c_sim.vh sim/tb/netlist/DP16KD.v \
	sim/tb/netlist/MULT18X18D.v sim/tb/netlist/TBUF.v
TB_CELL_BUILD := verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	--top-module cell_check_tb -I$(TB_YOSYS_ECP5)

tb-cell-check:
	@mkdir -p $(TB_BUILD)/cell_check
	yosys -q -p "read_verilog sim/tb/netlist/cell_check.v; synth_ecp5 -top cell_check; \
		rename cell_check cell_check_netlist; write_verilog -noattr $(TB_BUILD)/cell_check/netlist.v"
	$(TB_CELL_BUILD) -Mdir $(TB_BUILD)/cell_check/good sim/tb/netlist/cell_check_tb.v sim/tb/netlist/cell_check.v \
		$(TB_BUILD)/cell_check/netlist.v $(TB_CELLS) > $(TB_BUILD)/cell_check/good.log 2>&1
	$(TB_BUILD)/cell_check/good/Vcell_check_tb | tee $(TB_BUILD)/cell_check/good.out | grep -v "^-"
	@tail -5 $(TB_BUILD)/cell_check/good.out | grep -q "^[0-9]* passed, 0 failed" || \
		{ echo "tb: FAIL the cell models differ from the RTL"; exit 1; }
	sed "s/{words\[{address\[13:5\], 1'b1}\], words\[{address\[13:5\], 1'b0}\]}/{words[{address[13:5], 1'b0}], words[{address[13:5], 1'b1}]}/" \
		sim/tb/netlist/DP16KD.v > $(TB_BUILD)/cell_check/DP16KD_swapped.v
	@! cmp -s sim/tb/netlist/DP16KD.v $(TB_BUILD)/cell_check/DP16KD_swapped.v || \
		{ echo "tb: FAIL the fault was not planted"; exit 1; }
	$(TB_CELL_BUILD) -Mdir $(TB_BUILD)/cell_check/bad sim/tb/netlist/cell_check_tb.v sim/tb/netlist/cell_check.v \
		$(TB_BUILD)/cell_check/netlist.v $(filter-out %/DP16KD.v,$(TB_CELLS)) \
		$(TB_BUILD)/cell_check/DP16KD_swapped.v > $(TB_BUILD)/cell_check/bad.log 2>&1
	$(TB_BUILD)/cell_check/bad/Vcell_check_tb > $(TB_BUILD)/cell_check/bad.out
	@tail -5 $(TB_BUILD)/cell_check/bad.out | grep "passed" | grep -qv " 0 failed" || \
		{ echo "tb: FAIL the swapped DP16KD copy was not caught"; exit 1; }
	@echo "tb: PASS cell models equal the RTL, and the swapped copy fails ($$(tail -5 \
		$(TB_BUILD)/cell_check/bad.out | grep passed))"

$(TB_BUILD)/netlist/synth.json: $(TB_RTL) $(wildcard rtl/tables/*.hex) flow/synth.tcl | tb-top-check
	@mkdir -p $(TB_BUILD)/netlist
	@echo "tb: synthesizing $(TB_TOP_FILE) with flow/synth.tcl"
	TOP=panay_isp_top OUT=$(TB_BUILD)/netlist SOURCES="$(TB_RTL)" yosys -q -l $(TB_BUILD)/netlist/synth.log \
		-c flow/synth.tcl

$(TB_BUILD)/netlist/netlist.v: $(TB_BUILD)/netlist/synth.json
	yosys -q -p "read_json $<; write_verilog -noattr $@"

# Split the netlist's large functions and compile them at -O1, because the compiler otherwise
# spends hours on the few largest files
$(TB_BUILD)/netlist/tb_sim: $(TB_BUILD)/netlist/netlist.v $(TB_DEPENDS) $(TB_MODELS) $(TB_CELLS)
	@echo "tb: building the testbench around the synthesized netlist"
	$(TB_VERILATE) -Wno-MULTIDRIVEN --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
		-Mdir $(TB_BUILD)/netlist -o tb_sim -I$(TB_YOSYS_ECP5) \
		sim/tb/tb_top.v $< $(TB_CELLS) $(TB_MODELS) $(TB_HARNESS) \
		> $(TB_BUILD)/netlist/build.log 2>&1 || { tail -40 $(TB_BUILD)/netlist/build.log; exit 1; }

tb-netlist: $(TB_BUILD)/netlist/tb_sim
	$(TB_RUN) $< smoke $(TB_BUILD)/netlist/smoke $(TB_SHORT)

# Full-length simulator. Verilator's scheduler takes most of the run time, and threads made it
# slower, so the simulator is built twice: once with profiling, trained on a short run, and again
# with that profile and link-time optimization, which took a quarter off the CPU time of the default
# frame. The training ends inside that frame, before any sensor row, so code that it never ran is
# optimized as without a profile (-fprofile-partial-training).
TB_FULL := $(TB_BUILD)/full
TB_FULL_TRAIN_MS := 1.2

$(TB_FULL)/train/tb_sim: $(TB_DEPENDS) $(TB_MODELS) $(TB_RTL) $(wildcard rtl/tables/*.hex) | tb-top-check
	@mkdir -p $(TB_FULL)/train
	@echo "tb: building the profiling testbench for the full-length cases"
	$(TB_VERILATE) $(TB_PROBES) -CFLAGS -fprofile-generate -LDFLAGS -fprofile-generate -Mdir $(TB_FULL)/train \
		-o tb_sim sim/tb/tb_top.v $(TB_MODELS) $(TB_RTL) $(TB_HARNESS) > $(TB_FULL)/train/build.log 2>&1 \
		|| { tail -40 $(TB_FULL)/train/build.log; exit 1; }

# Run past the configuration until gray rows of the default frame are decoded, and stop at the limit
$(TB_FULL)/profile.stamp: $(TB_FULL)/train/tb_sim
	rm -rf $(TB_FULL)/train/case $(TB_FULL)/train/*.gcda
	python3 -m model.vectors --case full_line --out $(TB_FULL)/train/case > $(TB_FULL)/train/case.log
	python3 sim/tb/case_plan.py $(TB_FULL)/train/case --out $(TB_FULL)/train/plan.txt
	@echo "tb: profiling $(TB_FULL_TRAIN_MS) ms of full_line"
	-$< --plan $(TB_FULL)/train/plan.txt --limit-ms $(TB_FULL_TRAIN_MS) > $(TB_FULL)/train/run.log 2>&1
	@grep -Eq "running, [1-9][0-9]* output rows decoded" $(TB_FULL)/train/run.log && ls $(TB_FULL)/train/*.gcda > /dev/null || \
		{ tail -20 $(TB_FULL)/train/run.log; echo "tb: FAIL the profiling run decoded no rows or wrote no profile"; exit 1; }
	touch $@

$(TB_FULL)/tb_sim: $(TB_FULL)/profile.stamp
	rm -rf $(TB_FULL)/use
	mkdir -p $(TB_FULL)/use
	cp $(TB_FULL)/train/*.gcda $(TB_FULL)/use/
	@echo "tb: building the full-length testbench with the profile"
	$(TB_VERILATE) $(TB_PROBES) -CFLAGS "-fprofile-use -fprofile-partial-training -fprofile-correction -Wno-missing-profile -flto=4" \
		-LDFLAGS -flto=4 -Mdir $(TB_FULL)/use \
		-o tb_sim sim/tb/tb_top.v $(TB_MODELS) $(TB_RTL) $(TB_HARNESS) > $(TB_FULL)/use/build.log 2>&1 \
		|| { tail -40 $(TB_FULL)/use/build.log; exit 1; }
	cp $(TB_FULL)/use/tb_sim $@

# Four 1080p30 streams for three frames after every camera is live, about three hours each with
# the two cases side by side. The FIFO levels become checks here.
# Cameras 1 and 3 have the LED-flicker mode written on in frame 0, and every camera's FLICKER_STATUS is read
# once a frame, as timed events.
tb-full-length-a: $(TB_FULL)/tb_sim
	$(TB_RUN) $< full_length_a $(TB_BUILD)/full_length_a --events $(TB_BUILD)/full_length_a/events.txt \
		-- --require-probes --events $(TB_BUILD)/full_length_a/events.txt

tb-full-length-b: $(TB_FULL)/tb_sim
	$(TB_RUN) $< full_length_b $(TB_BUILD)/full_length_b --events $(TB_BUILD)/full_length_b/events.txt \
		-- --require-probes --events $(TB_BUILD)/full_length_b/events.txt

# The full-length descriptions cut to 64 full-width rows from scene row 64, the tile row of the LEDs, in
# 70 lines after a timing restart: the same scenes, mode, events and status reads in a few minutes
TB_FULL_SHORT := $(TB_BUILD)/full_length_short

tb-full-length-a-short tb-full-length-b-short: tb-full-length-%-short: $(TB_BUILD)/rtl/tb_sim
	rm -rf $(TB_FULL_SHORT)/$* && mkdir -p $(TB_FULL_SHORT)/$*
	$(PYTHON) -m model.fullrun tests/cases/full_length_$*.json --rows 64 --origin 64 --out $(TB_FULL_SHORT)/$*/case \
		> $(TB_FULL_SHORT)/$*/case.log
	$(PYTHON) sim/tb/case_plan.py $(TB_FULL_SHORT)/$*/case --out $(TB_FULL_SHORT)/$*/plan.txt $(TB_SHORT) \
		--events $(TB_FULL_SHORT)/$*/events.txt
	$< --plan $(TB_FULL_SHORT)/$*/plan.txt --events $(TB_FULL_SHORT)/$*/events.txt > $(TB_FULL_SHORT)/$*/run.log 2>&1; \
		status=$$?; tail -1 $(TB_FULL_SHORT)/$*/run.log; \
		tail -1 $(TB_FULL_SHORT)/$*/run.log | grep -Eq '^[0-9]+ passed, 0 failed$$' && test $$status -eq 0

tb-full-length: $(TB_FULL)/tb_sim
	$(MAKE) -j2 -k tb-full-length-a tb-full-length-b

# Relock across the largest vertical blanking that V_TOTAL allows: relock_long_frame, 6 active rows in
# 2,047 lines, on the event testbench, whose state log must show camera 2 training once after its
# reconnection in mid-blanking and locking with no restart. The negative target runs the same case on
# a copy of the RTL that takes the retry in the blanking too, as before, which must miss the two frames.
# Each run takes about half an hour, so both belong to make full.
TB_RELOCK_CASE     := relock_long_frame
TB_RELOCK          = $(TBE_BUILD)/$(TB_RELOCK_CASE)
TB_RELOCK_BROKEN   = $(TBE_BUILD)/relock_broken
TB_RELOCK_FILE     := rtl/top/link_monitor.v
TB_RELOCK_BREAK    := s/end else if (retry_expired \&\& active_line) begin/end else if (retry_expired) begin/
TB_RELOCK_CAMERA   := 2

# Write the case and its plan into $(2), run it on simulator $(1), and count camera 2's restarts and
# locks after its reconnection into $(2)/states.txt
define tb_relock_run
	rm -rf $(2)/case && mkdir -p $(2)
	$(PYTHON) -m model.control_cases --case $(TB_RELOCK_CASE) --out $(2)/case > $(2)/case.log
	$(PYTHON) sim/tb/case_plan.py $(2)/case --out $(2)/plan.txt $(TB_SHORT) --events $(2)/events.txt
	@echo "tb: running $(TB_RELOCK_CASE) on $(1)"
	start=$$(date +%s); $(1) --plan $(2)/plan.txt --events $(2)/events.txt > $(2)/run.log 2>&1; \
		echo $$? > $(2)/status; echo "tb: $(TB_RELOCK_CASE) took $$(( $$(date +%s) - start )) s of wall time"
	@tail -1 $(2)/run.log | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' || \
		{ tail -20 $(2)/run.log; echo "tb: FAIL the run ended without its closing line"; exit 1; }
	@grep -q "camera $(TB_RELOCK_CAMERA) cable reconnects" $(2)/run.log || \
		{ echo "tb: FAIL the run has no reconnection of camera $(TB_RELOCK_CAMERA)"; exit 1; }
	awk '/camera $(TB_RELOCK_CAMERA) cable reconnects/ { after = 1 } \
		after && /link monitor camera $(TB_RELOCK_CAMERA): TRAIN -> RESTART/ { restarts++ } \
		after && /link monitor camera $(TB_RELOCK_CAMERA): TRAIN -> WAIT/ { locks++ } \
		END { print restarts + 0, locks + 0 }' $(2)/run.log > $(2)/states.txt
	@echo "tb: camera $(TB_RELOCK_CAMERA) after its reconnection: $$(cut -d' ' -f1 $(2)/states.txt) restarts," \
		"$$(cut -d' ' -f2 $(2)/states.txt) locks; $$(tail -1 $(2)/run.log)"
endef

.PHONY: tb-relock-long-frame tb-relock-long-frame-broken

tb-relock-long-frame: | tb-top-check
	$(MAKE) $(TBE_SIM)
	$(call tb_relock_run,$(TBE_SIM),$(TB_RELOCK))
	@test "$$(cat $(TB_RELOCK)/status)" = 0 || { grep FAIL $(TB_RELOCK)/run.log | head -20; \
		echo "tb: FAIL $(TB_RELOCK_CASE) failed its checks"; exit 1; }
	@test "$$(cat $(TB_RELOCK)/states.txt)" = "0 1" || \
		{ echo "tb: FAIL camera $(TB_RELOCK_CAMERA) did not lock in one training without a restart"; exit 1; }
	@echo "tb: PASS camera $(TB_RELOCK_CAMERA) relocks across 2,041 lines of blanking in one training"

tb-relock-long-frame-broken: | tb-top-check
	rm -rf $(TB_RELOCK_BROKEN) && mkdir -p $(TB_RELOCK_BROKEN) && cp -r rtl $(TB_RELOCK_BROKEN)/rtl
	sed -i "$(TB_RELOCK_BREAK)" $(TB_RELOCK_BROKEN)/$(TB_RELOCK_FILE)
	@! cmp -s $(TB_RELOCK_FILE) $(TB_RELOCK_BROKEN)/$(TB_RELOCK_FILE) || \
		{ echo "tb: FAIL the retry in the blanking was not restored in $(TB_RELOCK_FILE)"; exit 1; }
	@echo "tb: building the event testbench around the copy that retries in the blanking"
	$(TB_VERILATE) $(TB_PROBES) -DTB_LINK_STATE -CFLAGS -DTB_LINK_STATE -Mdir $(TB_RELOCK_BROKEN)/obj -o tb_sim \
		sim/tb/tb_top.v $(TB_MODELS) $(addprefix $(TB_RELOCK_BROKEN)/,$(TB_RTL)) $(TB_HARNESS) \
		> $(TB_RELOCK_BROKEN)/build.log 2>&1 || { tail -40 $(TB_RELOCK_BROKEN)/build.log; exit 1; }
	$(call tb_relock_run,$(TB_RELOCK_BROKEN)/obj/tb_sim,$(TB_RELOCK_BROKEN)/run)
	@test "$$(cat $(TB_RELOCK_BROKEN)/run/status)" != 0 || \
		{ echo "tb: FAIL the copy that retries in the blanking passed $(TB_RELOCK_CASE)"; exit 1; }
	@grep -E "FAIL camera $(TB_RELOCK_CAMERA) frame 3 row [0-5]: .*unexpected gray row" $(TB_RELOCK_BROKEN)/run/run.log || \
		{ echo "tb: FAIL the copy did not fail on gray rows of camera $(TB_RELOCK_CAMERA) after the deadline"; exit 1; }
	@test "$$(cut -d' ' -f1 $(TB_RELOCK_BROKEN)/run/states.txt)" -gt 0 || \
		{ echo "tb: FAIL the copy did not restart the training of camera $(TB_RELOCK_CAMERA)"; exit 1; }
	@echo "tb: PASS the copy that retries in the blanking misses the two frames of $(TB_RELOCK_CASE)"

# Link monitor alone, against a model of the receiver that trains for a fixed time and locks on the
# first row half that starts after it. Each geometry is V_TOTAL:V_ACTIVE:training cycles in lines of
# 100 cycles, the training at 0.3 ms of 29.6 us lines or 11.4 lines of the 48-pixel cases. Every
# reconnection must go live within two frames and the specification's bound with no restart, and with
# its first training broken, within the bound after a retry. The copy that retries in the blanking must
# miss on the long frames.
LINK_BUILD      := $(BUILD)/link
LINK_SOURCES    := rtl/top/link_monitor.v rtl/common/sync_bit.v
LINK_VERILATOR  := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module link_monitor_tb
LINK_GEOMETRIES := 1125:1080:1014 2047:1080:1014 2047:6:1140 900:12:1140 18:12:1140
LINK_LONG       := 2047:6:1140 900:12:1140

.PHONY: unit-link unit-link-broken

test: unit-link unit-link-broken

$(LINK_BUILD)/Vlink_monitor_tb: sim/unit/link/link_monitor_tb.v $(LINK_SOURCES)
	mkdir -p $(LINK_BUILD)
	$(LINK_VERILATOR) -Mdir $(LINK_BUILD)/obj -o ../Vlink_monitor_tb $^ > $(LINK_BUILD)/build.log 2>&1 \
		|| { tail -20 $(LINK_BUILD)/build.log; exit 1; }

# Run every geometry, keeping each log, and fail on a missed check or a missing closing line
define link_runs
	status=0; for geometry in $(2); do \
		IFS=: read v_total v_active training <<< "$$geometry"; \
		log=$(3)/$$v_total-$$v_active.log; \
		$(1) +v_total=$$v_total +v_active=$$v_active +training=$$training > $$log; \
		grep '^link_monitor_tb' $$log | grep -v MISS; grep -m 3 MISS $$log; \
		result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log); echo "$$result"; \
		if [ -z "$$result" ]; then echo "unit-link: FAIL no closing line in $$log"; status=2; \
		elif [ "$${result#* passed, }" != "0 failed" ] && [ $$status -eq 0 ]; then status=1; fi; \
	done
endef

unit-link: SHELL := /bin/bash
unit-link: $(LINK_BUILD)/Vlink_monitor_tb
	$(call link_runs,$<,$(LINK_GEOMETRIES),$(LINK_BUILD)); exit $$status

unit-link-broken: SHELL := /bin/bash
unit-link-broken: sim/unit/link/link_monitor_tb.v $(LINK_SOURCES)
	mkdir -p $(LINK_BUILD)/broken
	sed "$(TB_RELOCK_BREAK)" $(TB_RELOCK_FILE) > $(LINK_BUILD)/broken/link_monitor.v
	@! cmp -s $(TB_RELOCK_FILE) $(LINK_BUILD)/broken/link_monitor.v || \
		{ echo "unit-link: FAIL the retry in the blanking was not restored"; exit 1; }
	$(LINK_VERILATOR) -Mdir $(LINK_BUILD)/broken/obj -o ../Vlink_monitor_tb sim/unit/link/link_monitor_tb.v \
		$(LINK_BUILD)/broken/link_monitor.v rtl/common/sync_bit.v > $(LINK_BUILD)/broken/build.log 2>&1 \
		|| { tail -20 $(LINK_BUILD)/broken/build.log; exit 1; }
	$(call link_runs,$(LINK_BUILD)/broken/Vlink_monitor_tb,$(LINK_LONG),$(LINK_BUILD)/broken); \
		test $$status -eq 1 || { echo "unit-link: FAIL the copy that retries in the blanking was not caught"; exit 1; }
	@for geometry in $(LINK_LONG); do IFS=: read v_total v_active training <<< "$$geometry"; \
		grep -q "MISS every pair" $(LINK_BUILD)/broken/$$v_total-$$v_active.log || \
		{ echo "unit-link: FAIL the copy kept every reconnection at $$v_total lines"; exit 1; }; done
	@echo "unit-link: PASS the copy that retries in the blanking restarts trained links on both long frames"
