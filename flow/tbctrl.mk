# Top-level control-plane cases: sensor I2C, calibration loader and control reset (R10)

TBC_BUILD := $(BUILD)/tbctrl
TBC_SIM   := $(TBC_BUILD)/rtl/tb_sim
TBC_CASES := i2c_sensors loader_boot loader_corrupt loader_spi_write loader_reload r10_control_reset r10_corrupt
TBC_RUN   := sim/tb/run_control_case.sh

.PHONY: calib-images calib-images-check tb-ctrl $(addprefix tb-ctrl-,$(TBC_CASES)) tb-i2c tb-loader tb-r10 \
	tb-r10-corrupt tb-reload-broken tb-ctrl-bringup tb-bringup tb-bringup-negative tb-ctrl-bringup_long_blanking \
	tb-bringup-long-blanking

test: calib-images-check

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
$(foreach name,$(TBC_CASES) bringup bringup_long_blanking,$(eval $(call tbc_case,$(name))))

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
