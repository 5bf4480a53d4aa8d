# Control block: register map, lint, unit test and out-of-context runs

CTRL_BUILD   := $(BUILD)/ctrl
CTRL_RTL     := rtl/ctrl/spi_slave.v rtl/ctrl/reg_bank.v rtl/ctrl/settings_pack.v rtl/ctrl/settings_unpack.v \
                rtl/ctrl/settings_cdc.v rtl/ctrl/i2c_master.v rtl/ctrl/qspi_loader.v rtl/ctrl/ctrl_top.v
CTRL_SEEDS   ?= 1 2 3
CTRL_FREQ    ?= 67
CTRL_CORE_FREQ ?= 133
CTRL_DEVICE  := --85k --package CABGA756 --speed 8
CTRL_EMPTY :=
CTRL_SPACE := $(CTRL_EMPTY) $(CTRL_EMPTY)

.PHONY: regmap regmap-check lint-ctrl unit-ctrl unit-ctrl-icarus unit-ctrl-mutants ooc-ctrl pins-ctrl \
	ctrl-power-up-check \
	unit-i2c unit-loader unit-i2c-broken unit-loader-broken unit-loader-late

test: regmap-check unit-ctrl unit-i2c unit-loader ctrl-power-up-check
lint: lint-ctrl

# Regenerate the files that come from model/regmap.py
regmap:
	$(PYTHON) scripts/gen_regmap.py

regmap-check:
	$(PYTHON) scripts/gen_regmap.py --check

lint-ctrl:
	@echo "lint-ctrl: verilator --lint-only -Wall on each control module"
	verilator --lint-only -Wall -Irtl/ctrl --top-module ctrl_top $(CTRL_RTL)
	verilator --lint-only -Wall -Irtl/ctrl --top-module settings_cdc rtl/ctrl/settings_cdc.v
	verilator --lint-only -Wall -Irtl/ctrl --top-module settings_unpack rtl/ctrl/settings_unpack.v
	verilator --lint-only -Wall -Irtl/ctrl --top-module i2c_master rtl/ctrl/i2c_master.v
	verilator --lint-only -Wall -Irtl/ctrl --top-module qspi_loader rtl/ctrl/qspi_loader.v

# Unit test: SPI master model against the SPI port, register bank, crossing and top
CTRL_TB_FLAGS := --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY -j 8

$(CTRL_BUILD)/vectors/registers.hex: sim/unit/ctrl/gen_vectors.py model/regmap.py
	$(PYTHON) sim/unit/ctrl/gen_vectors.py --out $(CTRL_BUILD)/vectors

$(CTRL_BUILD)/unit/obj/Vtb_ctrl: sim/unit/ctrl/tb_ctrl.v $(CTRL_RTL) rtl/ctrl/regmap.vh $(CTRL_BUILD)/vectors/registers.hex
	mkdir -p $(CTRL_BUILD)/unit
	verilator $(CTRL_TB_FLAGS) -Irtl/ctrl -I$(CTRL_BUILD)/vectors '-DVECTORS="$(CTRL_BUILD)/vectors"' \
		--top-module tb_ctrl -Mdir $(CTRL_BUILD)/unit/obj sim/unit/ctrl/tb_ctrl.v $(CTRL_RTL) > $(CTRL_BUILD)/unit/build.log

unit-ctrl: $(CTRL_BUILD)/unit/obj/Vtb_ctrl
	$< | tee $(CTRL_BUILD)/unit/run.log
	grep -q '^ctrl: [0-9]* passed, 0 failed$$' $(CTRL_BUILD)/unit/run.log

# The same test in Icarus, four-state, outside CI (about three minutes)
unit-ctrl-icarus: $(CTRL_BUILD)/vectors/registers.hex
	mkdir -p $(CTRL_BUILD)/icarus
	iverilog -g2012 -o $(CTRL_BUILD)/icarus/tb.vvp -Irtl/ctrl -I$(CTRL_BUILD)/vectors '-DVECTORS="$(CTRL_BUILD)/vectors"' \
		-s tb_ctrl sim/unit/ctrl/tb_ctrl.v $(CTRL_RTL)
	vvp -n $(CTRL_BUILD)/icarus/tb.vvp | tee $(CTRL_BUILD)/icarus/run.log
	grep -q '^ctrl: [0-9]* passed, 0 failed$$' $(CTRL_BUILD)/icarus/run.log

# Each deliberately broken copy must fail the unit test
CTRL_MUTANTS := sample-on-fall no-loader-guard copy-on-first-flop holding-every-cycle miso-late \
	no-counter-bypass dropped-pending-lost read-source-late serve-while-loading flicker-sample-early
unit-ctrl-mutants: $(CTRL_BUILD)/vectors/registers.hex
	$(PYTHON) sim/unit/ctrl/run_broken.py --build $(CTRL_BUILD)/mutants --vectors $(CTRL_BUILD)/vectors $(CTRL_MUTANTS)

# I2C master against a target model, with the slowest (300 ns) and a fast (20 ns) bus rise time, in Icarus
I2C_BUILD := $(CTRL_BUILD)/i2c
I2C_RISE_TIMES := 300 20

unit-i2c: sim/unit/i2c/tb_i2c.v rtl/ctrl/i2c_master.v | sim/unit/ctrl/unit_checks.vh
	mkdir -p $(I2C_BUILD)
	for rise in $(I2C_RISE_TIMES); do \
		iverilog -g2012 -Isim/unit/ctrl -Ptb_i2c.RISE=$$rise -o $(I2C_BUILD)/tb_rise$$rise.vvp -s tb_i2c $^ \
			|| exit 1; \
		vvp -n $(I2C_BUILD)/tb_rise$$rise.vvp | tee $(I2C_BUILD)/run_rise$$rise.log; \
		grep -q '^i2c: [0-9]* passed, 0 failed$$' $(I2C_BUILD)/run_rise$$rise.log || exit 1; \
	done

# Loader in ctrl_top against a flash model, on images written by sim/unit/loader/images.py
LOADER_BUILD := $(CTRL_BUILD)/loader
LOADER_IMAGES := $(LOADER_BUILD)/images

$(LOADER_IMAGES)/images.vh: sim/unit/loader/images.py model/regmap.py
	$(PYTHON) sim/unit/loader/images.py --out $(LOADER_IMAGES)

unit-loader: sim/unit/loader/tb_loader.v $(CTRL_RTL) rtl/ctrl/regmap.vh sim/unit/ctrl/unit_checks.vh \
	$(LOADER_IMAGES)/images.vh
	iverilog -g2012 -Irtl/ctrl -Isim/unit/ctrl -I$(LOADER_IMAGES) '-DIMAGES="$(LOADER_IMAGES)"' -o $(LOADER_BUILD)/tb.vvp \
		-s tb_loader sim/unit/loader/tb_loader.v $(CTRL_RTL)
	vvp -n $(LOADER_BUILD)/tb.vvp | tee $(LOADER_BUILD)/run.log
	grep -q '^loader: [0-9]* passed, 0 failed$$' $(LOADER_BUILD)/run.log

# The loader test with the flash's output valid time raised from 8 to 32 ns, which puts the unknown
# nibble at the loader's fixed sampling edge. It must fail, which shows that the test checks the
# sampling phase.
LOADER_LATE := $(LOADER_BUILD)/late

unit-loader-late: sim/unit/loader/tb_loader.v $(CTRL_RTL) rtl/ctrl/regmap.vh sim/unit/ctrl/unit_checks.vh \
	$(LOADER_IMAGES)/images.vh
	mkdir -p $(LOADER_LATE)
	sed 's/localparam real FLASH_VALID = 8.0;/localparam real FLASH_VALID = 32.0;/' sim/unit/loader/tb_loader.v \
		> $(LOADER_LATE)/tb_loader.v
	@! cmp -s sim/unit/loader/tb_loader.v $(LOADER_LATE)/tb_loader.v || \
		{ echo "unit-loader-late: FAIL the valid time was not raised"; exit 1; }
	iverilog -g2012 -Irtl/ctrl -Isim/unit/ctrl -I$(LOADER_IMAGES) '-DIMAGES="$(LOADER_IMAGES)"' -o $(LOADER_LATE)/tb.vvp \
		-s tb_loader $(LOADER_LATE)/tb_loader.v $(CTRL_RTL)
	vvp -n $(LOADER_LATE)/tb.vvp > $(LOADER_LATE)/run.log 2>&1 || true
	@grep -Eq '^loader: [0-9]+ passed, [1-9][0-9]* failed$$' $(LOADER_LATE)/run.log || \
		{ tail -5 $(LOADER_LATE)/run.log; echo "unit-loader-late: FAIL the late flash data was not caught"; exit 1; }
	@echo "unit-loader-late: PASS the loader test fails with flash data valid 32 ns after the clock ($$(grep \
		'^loader: ' $(LOADER_LATE)/run.log))"

# Each broken copy must fail its unit test
I2C_BROKEN := no-stretch-wait short-low no-glitch-filter no-recovery acknowledge-ignored no-timeout
LOADER_BROKEN := crc-high-nibble-first writes-in-first-pass no-read-stall any-address table-end-plus-one \
	ready-during-load ready-during-restore

unit-i2c-broken:
	$(PYTHON) sim/unit/ctrl/run_broken.py --build $(CTRL_BUILD)/broken --images $(LOADER_IMAGES) $(I2C_BROKEN)

unit-loader-broken: $(LOADER_IMAGES)/images.vh
	$(PYTHON) sim/unit/ctrl/run_broken.py --build $(CTRL_BUILD)/broken --images $(LOADER_IMAGES) $(LOADER_BROKEN)

# Out-of-context place and route of ctrl_top and of the settings crossing
$(CTRL_BUILD)/ooc/ctrl_top.json: $(CTRL_RTL) rtl/ctrl/regmap.vh
	mkdir -p $(CTRL_BUILD)/ooc
	yosys -q -l $(CTRL_BUILD)/ooc/ctrl_top_synth.log -p "read_verilog -DSYNTHESIS -Irtl/ctrl $(CTRL_RTL); \
		synth_ecp5 -nowidelut -top ctrl_top -json $@; tee -o $(CTRL_BUILD)/ooc/ctrl_top_stat.txt stat"

$(CTRL_BUILD)/ooc/settings_cdc.json: rtl/ctrl/settings_cdc.v rtl/ctrl/regmap.vh
	mkdir -p $(CTRL_BUILD)/ooc
	yosys -q -l $(CTRL_BUILD)/ooc/settings_cdc_synth.log -p "read_verilog -DSYNTHESIS -Irtl/ctrl rtl/ctrl/settings_cdc.v; \
		synth_ecp5 -nowidelut -top settings_cdc -json $@; tee -o $(CTRL_BUILD)/ooc/settings_cdc_stat.txt stat"

$(CTRL_BUILD)/ooc/clocks.py:
	mkdir -p $(CTRL_BUILD)/ooc
	printf 'ctx.addClock("clk_ctrl", $(CTRL_FREQ))\nctx.addClock("clk_core", $(CTRL_CORE_FREQ))\n' > $@

ooc-ctrl: $(CTRL_BUILD)/ooc/ctrl_top.json $(CTRL_BUILD)/ooc/settings_cdc.json $(CTRL_BUILD)/ooc/clocks.py
	@echo "ooc-ctrl: ctrl_top at $(CTRL_FREQ) MHz, settings_cdc at $(CTRL_FREQ) and $(CTRL_CORE_FREQ) MHz, seeds $(CTRL_SEEDS)"
	pids=""; for seed in $(CTRL_SEEDS); do \
		nextpnr-ecp5 $(CTRL_DEVICE) --out-of-context --freq $(CTRL_FREQ) --seed $$seed \
			--json $(CTRL_BUILD)/ooc/ctrl_top.json --report $(CTRL_BUILD)/ooc/ctrl_top_seed$$seed.json \
			--detailed-timing-report -l $(CTRL_BUILD)/ooc/ctrl_top_seed$$seed.log > /dev/null 2>&1 & \
		pids="$$pids $$!"; \
		nextpnr-ecp5 $(CTRL_DEVICE) --out-of-context --pre-pack $(CTRL_BUILD)/ooc/clocks.py --seed $$seed \
			--json $(CTRL_BUILD)/ooc/settings_cdc.json --report $(CTRL_BUILD)/ooc/settings_cdc_seed$$seed.json \
			--detailed-timing-report -l $(CTRL_BUILD)/ooc/settings_cdc_seed$$seed.log > /dev/null 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "Max frequency for clock" $(CTRL_BUILD)/ooc/*_seed*.log || status=1; \
	grep -H -A30 "^Info: Device utilisation" $(CTRL_BUILD)/ooc/ctrl_top_seed1.log | grep -E "TRELLIS_(COMB|FF)|DP16KD|MULT18"; \
	exit $$status

# Power-up values that synthesis must keep: the flash pins at their idle levels, and the
# crossing's holding register at the core's reset values
ctrl-power-up-check: $(CTRL_BUILD)/ooc/ctrl_top.json $(CTRL_BUILD)/ooc/settings_cdc.json
	$(PYTHON) scripts/check_power_up.py --json $(CTRL_BUILD)/ooc/ctrl_top.json --top ctrl_top \
		--value qspi_cs_n=1 --value qspi_clk=0 --value qspi_out=1100 --value qspi_oe=1101
	$(PYTHON) scripts/check_power_up.py --json $(CTRL_BUILD)/ooc/settings_cdc.json --top settings_cdc \
		--same holding=core_settings

# Routed delays between the SPI pins and their flops, on the committed pinout and clock_gen
CTRL_PINS := osc_clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso irq_n

pins-ctrl: $(CTRL_RTL) sim/unit/ctrl/spi_pin_top.v rtl/io/clock_gen.v rtl/io/camera_pll.v constraints/panay_isp.lpf
	mkdir -p $(CTRL_BUILD)/pins
	grep -E '"($(subst $(CTRL_SPACE),|,$(CTRL_PINS)))"' constraints/panay_isp.lpf > $(CTRL_BUILD)/pins/spi.lpf
	for pin in $(CTRL_PINS); do grep -q "LOCATE COMP \"$$pin\"" $(CTRL_BUILD)/pins/spi.lpf || \
		{ echo "pins-ctrl: no LOCATE for $$pin in constraints/panay_isp.lpf"; exit 1; }; done
	yosys -q -l $(CTRL_BUILD)/pins/synth.log -p "read_verilog -DSYNTHESIS -Irtl/ctrl sim/unit/ctrl/spi_pin_top.v \
		rtl/io/clock_gen.v rtl/io/camera_pll.v $(filter-out rtl/ctrl/settings_cdc.v rtl/ctrl/settings_unpack.v,$(CTRL_RTL)); \
		synth_ecp5 -nowidelut -top spi_pin_top -json $(CTRL_BUILD)/pins/synth.json"
	nextpnr-ecp5 $(CTRL_DEVICE) --json $(CTRL_BUILD)/pins/synth.json --lpf $(CTRL_BUILD)/pins/spi.lpf \
		--report $(CTRL_BUILD)/pins/report.json --detailed-timing-report -l $(CTRL_BUILD)/pins/pnr.log > /dev/null 2>&1
	grep -E "Max (frequency|delay)" $(CTRL_BUILD)/pins/pnr.log | tail -4
