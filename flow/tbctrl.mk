# Top-level control-plane cases: sensor I2C, calibration loader and control reset (R10)

TBC_BUILD := $(BUILD)/tbctrl
TBC_SIM   := $(TBC_BUILD)/rtl/tb_sim
TBC_CASES := i2c_sensors loader_boot loader_corrupt loader_spi_write loader_reload r10_control_reset r10_corrupt
TBC_RUN   := sim/tb/run_control_case.sh

.PHONY: calib-images calib-images-check tb-ctrl $(addprefix tb-ctrl-,$(TBC_CASES)) tb-i2c tb-loader tb-r10 \
	tb-r10-corrupt tb-reload-broken tb-ctrl-bringup tb-bringup tb-bringup-negative tb-ctrl-bringup_long_blanking \
	tb-bringup-long-blanking tb-geometry tb-geometry-negative tb-geometry-fsync-broken geometry-rules-check \
	tb-ctrl-bringup_least_tx_cycle tb-least-tx-cycle tb-least-tx-cycle-negative

test: calib-images-check geometry-rules-check

# The short loader cases run in tb-ci, under two minutes each with the timing restart
TB_CI_CONTROL := tb-ctrl-loader_spi_write tb-ctrl-loader_corrupt tb-ctrl-loader_boot

# Calibration images of the loader and R10 cases, committed in tests/cases/calibration
calib-images:
	$(PYTHON) -m model.control_cases --images

calib-images-check:
	$(PYTHON) -m model.control_cases --check-images
	$(PYTHON) -m model.calib tests/cases/calibration/image_a.json --check tests/cases/calibration/image_a.hex
	$(PYTHON) -m model.calib tests/cases/calibration/image_a.json --flip 4:0 \
		--check tests/cases/calibration/image_a_corrupt.hex

# Own build with the flash and control reset probes, which the stand-in image lacks
$(TBC_SIM): $(TB_DEPENDS) $(TB_MODELS) $(TB_RTL) $(wildcard rtl/tables/*.hex) | tb-top-check
	@mkdir -p $(TBC_BUILD)/rtl
	@echo "tbctrl: building the testbench around $(TB_TOP_FILE) with the flash probes"
	$(TB_VERILATE) $(TB_PROBES) -DTB_FLASH_PROBES -DTB_USRMCLK=flash_clock -Mdir $(TBC_BUILD)/rtl -o tb_sim sim/tb/tb_top.v \
		$(TB_MODELS) $(TB_RTL) $(TB_HARNESS) > $(TBC_BUILD)/rtl/build.log 2>&1 \
		|| { tail -40 $(TBC_BUILD)/rtl/build.log; exit 1; }

# Run one case: its folder and control file from the model, the plan, then the simulation
define tbc_case
tb-ctrl-$(1): $$(TBC_SIM)
	$$(TBC_RUN) $$< $(1) $$(TBC_BUILD)/$(1)
endef
$(foreach name,$(TBC_CASES) bringup bringup_long_blanking bringup_least_tx_cycle,$(eval $(call tbc_case,$(name))))

# Bring-up from power-on as the interface guide gives it, with a cable drop on camera 2
tb-bringup: tb-ctrl-bringup

# The bring-up case with its first geometry, 12 active rows in 900 lines, so that camera 2 relocks across
# 888 lines of vertical blanking. It failed while the link monitor took its 64-line retry in the blanking.
tb-bringup-long-blanking: tb-ctrl-bringup_long_blanking

tb-i2c: tb-ctrl-i2c_sensors

tb-r10: tb-ctrl-r10_control_reset

tb-r10-corrupt: tb-ctrl-r10_corrupt

# Build once, then run the loader cases side by side
tb-loader: $(TBC_SIM)
	$(MAKE) -k -j3 tb-ctrl-loader_boot tb-ctrl-loader_corrupt tb-ctrl-loader_spi_write tb-ctrl-loader_reload

tb-ctrl: $(TBC_SIM)
	$(MAKE) -k -j3 $(addprefix tb-ctrl-,$(TBC_CASES))

# The reload case on a copy of the RTL whose crossing stays ready while the loader runs, so that
# the cameras stay live and the core takes a half-loaded calibration. It must fail on rows that
# differ from the model, which is what a row mixing two calibrations looks like.
TBC_BROKEN     := $(TBC_BUILD)/broken
TBC_BREAK_FILE := rtl/ctrl/ctrl_top.v
TBC_BREAK      := s/assign settings_ready = .*;/assign settings_ready = 1'b1;/

tb-reload-broken: | tb-top-check
	rm -rf $(TBC_BROKEN)/rtl && mkdir -p $(TBC_BROKEN) && cp -r rtl $(TBC_BROKEN)/rtl
	sed -i "$(TBC_BREAK)" $(TBC_BROKEN)/$(TBC_BREAK_FILE)
	@! cmp -s $(TBC_BREAK_FILE) $(TBC_BROKEN)/$(TBC_BREAK_FILE) || \
		{ echo "tbctrl: FAIL the fault was not planted in $(TBC_BREAK_FILE)"; exit 1; }
	$(TB_VERILATE) $(TB_PROBES) -DTB_FLASH_PROBES -DTB_USRMCLK=flash_clock -Mdir $(TBC_BROKEN)/obj -o tb_sim sim/tb/tb_top.v \
		$(TB_MODELS) $(addprefix $(TBC_BROKEN)/,$(TB_RTL)) $(TB_HARNESS) > $(TBC_BROKEN)/build.log 2>&1 \
		|| { tail -40 $(TBC_BROKEN)/build.log; exit 1; }
	! $(TBC_RUN) $(TBC_BROKEN)/obj/tb_sim loader_reload $(TBC_BROKEN)/loader_reload > $(TBC_BROKEN)/run.out
	@grep -E "^\[.*\] FAIL camera [0-3]: [1-9][0-9]* rows differ from the model" $(TBC_BROKEN)/loader_reload/run.log || \
		{ echo "tbctrl: FAIL the broken copy did not fail on rows that differ from the model"; exit 1; }
	@echo "tbctrl: PASS the reload case fails on a copy whose crossing ignores the loader"

# The bring-up case with I2C_DONE taken from the STATS_DONE bits, a wrong bit in the interrupt enable and
# status, which must fail on the first sensor command's missing interrupt. The run stops at 3 ms, after
# the first command's wait.
TBC_BRINGUP_NEGATIVE := $(TBC_BUILD)/bringup_negative
TBC_WRONG_BIT        := s/^field IRQ_STATUS.I2C_DONE -1 004 20 4$$/field IRQ_STATUS.I2C_DONE -1 004 24 4/

tb-bringup-negative: $(TBC_SIM)
	@mkdir -p $(TBC_BRINGUP_NEGATIVE)
	$(PYTHON) -m model.control_cases --case bringup --out $(TBC_BRINGUP_NEGATIVE)/case > $(TBC_BRINGUP_NEGATIVE)/case.log
	$(PYTHON) sim/tb/case_plan.py $(TBC_BRINGUP_NEGATIVE)/case --out $(TBC_BRINGUP_NEGATIVE)/plan.txt \
		--sensor-start standby --restart-timing --events $(TBC_BRINGUP_NEGATIVE)/events.txt
	sed "$(TBC_WRONG_BIT)" $(TBC_BRINGUP_NEGATIVE)/case/control.txt > $(TBC_BRINGUP_NEGATIVE)/control_wrong_bit.txt
	@! cmp -s $(TBC_BRINGUP_NEGATIVE)/case/control.txt $(TBC_BRINGUP_NEGATIVE)/control_wrong_bit.txt || \
		{ echo "tbctrl: FAIL the wrong bit was not planted"; exit 1; }
	! $< --plan $(TBC_BRINGUP_NEGATIVE)/plan.txt --control $(TBC_BRINGUP_NEGATIVE)/control_wrong_bit.txt \
		--events $(TBC_BRINGUP_NEGATIVE)/events.txt --limit-ms 3 > $(TBC_BRINGUP_NEGATIVE)/run.log 2>&1
	@tail -1 $(TBC_BRINGUP_NEGATIVE)/run.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
		{ echo "tbctrl: FAIL the run with the wrong bit ended without failures"; exit 1; }
	@grep "FAIL no I2C_DONE interrupt within 1000 us, cameras f still waiting" $(TBC_BRINGUP_NEGATIVE)/run.log || \
		{ echo "tbctrl: FAIL the run with the wrong bit did not fail on the missing I2C_DONE interrupt"; exit 1; }
	@echo "tbctrl: PASS the bring-up case fails with I2C_DONE on a wrong bit ($$(tail -1 \
		$(TBC_BRINGUP_NEGATIVE)/run.log))"

# The geometry case's rules against the interface guide's 1080p30 column and worked examples, and six
# frames that break one rule each, all of which must be refused
geometry-rules-check:
	$(PYTHON) -m model.control_cases --check-rules

# A 1,278 x 30 frame in 75 lines of 2,200 cycles, every timing register derived from the interface guide's
# rules for another geometry, on the RTL testbench build. The harness checks the frame-sync pulses against
# the timing restart and requires every camera live at the frame start 2 x V_TOTAL + 1 lines after it.
TBC_GEOMETRY      := $(TBC_BUILD)/geometry
TBC_GEOMETRY_PLAN := --sensor-start standby --restart-timing --underrun-expected 0

tb-geometry: $(TB_BUILD)/rtl/tb_sim
	@mkdir -p $(TBC_GEOMETRY)
	$(PYTHON) -m model.control_cases --case geometry --out $(TBC_GEOMETRY)/case > $(TBC_GEOMETRY)/case.log
	@head -2 $(TBC_GEOMETRY)/case.log
	$(PYTHON) sim/tb/case_plan.py $(TBC_GEOMETRY)/case --out $(TBC_GEOMETRY)/plan.txt $(TBC_GEOMETRY_PLAN)
	$< --plan $(TBC_GEOMETRY)/plan.txt --check-bringup 2>&1 | tee $(TBC_GEOMETRY)/run.log | grep --line-buffered -v "output row"
	@tail -1 $(TBC_GEOMETRY)/run.log | grep -Eq '^[0-9]+ passed, 0 failed$$' || \
		{ echo "tbctrl: FAIL the geometry case did not end with every check passed"; exit 1; }

# The same case with FSYNC_LINE at V_TOTAL - 2, one line later than the guide allows. Each sensor row then
# starts 0.6 lines before its read, less than the 1,740 cycles of its two rows, so no camera may go live
# and the check of the first live frame must fail. The run stops at 4 ms, past that frame start.
TBC_GEOMETRY_NEGATIVE := $(TBC_BUILD)/geometry_negative
TBC_LATE_FSYNC        := s/^write 014 00000048 /write 014 00000049 /

tb-geometry-negative: $(TB_BUILD)/rtl/tb_sim
	@mkdir -p $(TBC_GEOMETRY_NEGATIVE)
	$(PYTHON) -m model.control_cases --case geometry --out $(TBC_GEOMETRY_NEGATIVE)/case > $(TBC_GEOMETRY_NEGATIVE)/case.log
	$(PYTHON) sim/tb/case_plan.py $(TBC_GEOMETRY_NEGATIVE)/case --out $(TBC_GEOMETRY_NEGATIVE)/plan_guide.txt \
		$(TBC_GEOMETRY_PLAN)
	sed "$(TBC_LATE_FSYNC)" $(TBC_GEOMETRY_NEGATIVE)/plan_guide.txt > $(TBC_GEOMETRY_NEGATIVE)/plan.txt
	@! cmp -s $(TBC_GEOMETRY_NEGATIVE)/plan_guide.txt $(TBC_GEOMETRY_NEGATIVE)/plan.txt || \
		{ echo "tbctrl: FAIL FSYNC_LINE was not moved"; exit 1; }
	! $< --plan $(TBC_GEOMETRY_NEGATIVE)/plan.txt --check-bringup --limit-ms 4 > $(TBC_GEOMETRY_NEGATIVE)/run.log 2>&1
	@tail -1 $(TBC_GEOMETRY_NEGATIVE)/run.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
		{ echo "tbctrl: FAIL the run with the late frame sync ended without failures"; exit 1; }
	@grep "PASS camera 0 first frame-sync pulse 74.3" $(TBC_GEOMETRY_NEGATIVE)/run.log || \
		{ echo "tbctrl: FAIL the frame-sync pulse did not follow the written FSYNC_LINE"; exit 1; }
	@grep "FAIL every camera live .* not yet" $(TBC_GEOMETRY_NEGATIVE)/run.log || \
		{ echo "tbctrl: FAIL the run with the late frame sync did not fail the first live frame check"; exit 1; }
	@echo "tbctrl: PASS the geometry case fails with FSYNC_LINE at V_TOTAL - 2 ($$(tail -1 \
		$(TBC_GEOMETRY_NEGATIVE)/run.log))"

# The geometry case on a copy of the RTL whose frame-sync pulse starts 200 cycles after FSYNC_CYCLE and
# lasts 10 cycles longer than FSYNC_WIDTH. The ring window still holds it, so the run must fail the first
# pulse and the pulse width of every camera. It stops at 4 ms, after the first live frame.
TBC_FSYNC_BROKEN := $(TBC_BUILD)/geometry_fsync_broken
TBC_FSYNC_FILE   := rtl/top/video_timing.v
TBC_FSYNC_BREAK  := s/cycle == fsync_cycle;/cycle == fsync_cycle + 12'd200;/; s/fsync_width - 12'd1;/fsync_width + 12'd9;/

tb-geometry-fsync-broken: | tb-top-check
	rm -rf $(TBC_FSYNC_BROKEN)/rtl && mkdir -p $(TBC_FSYNC_BROKEN) && cp -r rtl $(TBC_FSYNC_BROKEN)/rtl
	sed -i "$(TBC_FSYNC_BREAK)" $(TBC_FSYNC_BROKEN)/$(TBC_FSYNC_FILE)
	@test $$(diff $(TBC_FSYNC_FILE) $(TBC_FSYNC_BROKEN)/$(TBC_FSYNC_FILE) | grep -c '^>') -eq 2 || \
		{ echo "tbctrl: FAIL the two frame-sync faults were not planted in $(TBC_FSYNC_FILE)"; exit 1; }
	@echo "tbctrl: building the testbench around the copy with the frame-sync pulse moved and widened"
	$(TB_VERILATE) $(TB_PROBES) -Mdir $(TBC_FSYNC_BROKEN)/obj -o tb_sim sim/tb/tb_top.v $(TB_MODELS) \
		$(addprefix $(TBC_FSYNC_BROKEN)/,$(TB_RTL)) $(TB_HARNESS) > $(TBC_FSYNC_BROKEN)/build.log 2>&1 \
		|| { tail -40 $(TBC_FSYNC_BROKEN)/build.log; exit 1; }
	$(PYTHON) -m model.control_cases --case geometry --out $(TBC_FSYNC_BROKEN)/case > $(TBC_FSYNC_BROKEN)/case.log
	$(PYTHON) sim/tb/case_plan.py $(TBC_FSYNC_BROKEN)/case --out $(TBC_FSYNC_BROKEN)/plan.txt $(TBC_GEOMETRY_PLAN)
	! $(TBC_FSYNC_BROKEN)/obj/tb_sim --plan $(TBC_FSYNC_BROKEN)/plan.txt --check-bringup --limit-ms 4 \
		> $(TBC_FSYNC_BROKEN)/run.log 2>&1
	@test $$(grep -c "FAIL camera [0-3] first frame-sync pulse" $(TBC_FSYNC_BROKEN)/run.log) -eq 4 || \
		{ echo "tbctrl: FAIL the moved pulse did not fail the first pulse check of every camera"; exit 1; }
	@test $$(grep -c "FAIL camera [0-3] frame-sync pulses after the restart: [0-9]*, 0 not .*, [1-9][0-9]* not FSYNC_WIDTH" \
		$(TBC_FSYNC_BROKEN)/run.log) -eq 4 || \
		{ echo "tbctrl: FAIL the widened pulse did not fail the pulse width check of every camera"; exit 1; }
	@grep "PASS every camera live" $(TBC_FSYNC_BROKEN)/run.log || \
		{ echo "tbctrl: FAIL the moved pulse also failed the first live frame"; exit 1; }
	@grep "FAIL camera 0 f" $(TBC_FSYNC_BROKEN)/run.log
	@echo "tbctrl: PASS the geometry case fails on the moved and widened frame-sync pulse of every camera"
# The bring-up case at the least TX_CYCLE of 302. Its row start after the timing restart must read
# H_ACTIVE within one tx SCLK period above the check's window on every camera, so that the check is seen
# to bite at its bound, and the case must pass.
TBC_LEAST := $(TBC_BUILD)/bringup_least_tx_cycle

tb-least-tx-cycle: tb-ctrl-bringup_least_tx_cycle
	@for camera in 0 1 2 3; do grep -E "tb_top: camera $$camera H_ACTIVE read at a row start .* above the window" \
		$(TBC_LEAST)/run.log || { echo "tbctrl: FAIL camera $$camera read H_ACTIVE nowhere near the window"; exit 1; }; done
	@echo "tbctrl: PASS every camera's restart row start read H_ACTIVE within one tx SCLK above the window"

# The same case on a testbench build whose window is 2,950 ns, 3.33 ns above the static time derived at
# TX_CYCLE 302. It must fail the H_ACTIVE check of every camera on the restart row start alone. The run
# stops at 2.6 ms, after that row start, so its other failures come from the limit and are not judged.
TBC_LEAST_NEGATIVE := $(TBC_BUILD)/least_tx_cycle_negative
TBC_WIDE_WINDOW    := s/H_ACTIVE_STATIC_NS = 2946;/H_ACTIVE_STATIC_NS = 2950;/

tb-least-tx-cycle-negative: | tb-top-check
	rm -rf $(TBC_LEAST_NEGATIVE) && mkdir -p $(TBC_LEAST_NEGATIVE)
	sed "$(TBC_WIDE_WINDOW)" sim/tb/tb_top.v > $(TBC_LEAST_NEGATIVE)/tb_top.v
	@! cmp -s sim/tb/tb_top.v $(TBC_LEAST_NEGATIVE)/tb_top.v || \
		{ echo "tbctrl: FAIL the wider window was not planted"; exit 1; }
	@echo "tbctrl: building the testbench with the H_ACTIVE window at 2,950 ns"
	$(TB_VERILATE) $(TB_PROBES) -DTB_FLASH_PROBES -DTB_USRMCLK=flash_clock -Mdir $(TBC_LEAST_NEGATIVE)/obj -o tb_sim \
		$(TBC_LEAST_NEGATIVE)/tb_top.v $(TB_MODELS) $(TB_RTL) $(TB_HARNESS) > $(TBC_LEAST_NEGATIVE)/build.log 2>&1 \
		|| { tail -40 $(TBC_LEAST_NEGATIVE)/build.log; exit 1; }
	$(PYTHON) -m model.control_cases --case bringup_least_tx_cycle --out $(TBC_LEAST_NEGATIVE)/case \
		> $(TBC_LEAST_NEGATIVE)/case.log
	$(PYTHON) sim/tb/case_plan.py $(TBC_LEAST_NEGATIVE)/case --out $(TBC_LEAST_NEGATIVE)/plan.txt \
		--sensor-start standby --restart-timing --events $(TBC_LEAST_NEGATIVE)/events.txt
	! $(TBC_LEAST_NEGATIVE)/obj/tb_sim --plan $(TBC_LEAST_NEGATIVE)/plan.txt --control \
		$(TBC_LEAST_NEGATIVE)/case/control.txt --events $(TBC_LEAST_NEGATIVE)/events.txt --limit-ms 2.6 \
		> $(TBC_LEAST_NEGATIVE)/run.log 2>&1
	@test $$(grep -Ec "FAIL camera [0-3] H_ACTIVE held 2950 ns .* \(1 misses, least time held before a read 2946 ns\)" \
		$(TBC_LEAST_NEGATIVE)/run.log) -eq 4 || \
		{ echo "tbctrl: FAIL the wider window did not fail each camera's H_ACTIVE check on one row start"; exit 1; }
	@test $$(grep -Ec "tb_top: camera [0-3] H_ACTIVE read at a row start at .*, 2946\.[0-9]+ ns after it changed$$" \
		$(TBC_LEAST_NEGATIVE)/run.log) -eq 4 || \
		{ echo "tbctrl: FAIL the misses were not the restart row starts at the derived static time"; exit 1; }
	@grep "FAIL camera 0 H_ACTIVE" $(TBC_LEAST_NEGATIVE)/run.log
	@echo "tbctrl: PASS the window 3.33 ns above the derived static time fails on each restart row start"
