# Top-level event cases: resets of one domain, cable drop and relock

TBE_BUILD := $(BUILD)/tbevents
TBE_SIM   := $(TBE_BUILD)/rtl/tb_sim
TBE_CASES := reset_rx reset_pipeline reset_tx cable_drop staggered_reconnect reset_control reset_device \
	first_cycle_rx first_cycle_pipeline first_cycle_tx frame_grow
TBE_PLAIN := single_drop
TBE_JOBS  ?= 5

.PHONY: $(addprefix tb-,$(TBE_CASES) $(TBE_PLAIN)) tb-events tb-events-negative tb-reset-negative tb-table-broken

# Own copy of the testbench around the image, with the link monitor state probe, so that these runs
# share no build with the other cases
$(TBE_SIM): $(TB_DEPENDS) $(TB_MODELS) $(TB_RTL) $(wildcard rtl/tables/*.hex) | tb-top-check
	@mkdir -p $(TBE_BUILD)/rtl
	@echo "tbevents: building the testbench around $(TB_TOP_FILE)"
	$(TB_VERILATE) $(TB_PROBES) -DTB_LINK_STATE -CFLAGS -DTB_LINK_STATE -Mdir $(TBE_BUILD)/rtl -o tb_sim \
		sim/tb/tb_top.v $(TB_MODELS) $(TB_RTL) $(TB_HARNESS) > $(TBE_BUILD)/rtl/build.log 2>&1 || \
		{ tail -40 $(TBE_BUILD)/rtl/build.log; exit 1; }

# Run one case, with its timed events in their own file for the harness
define tbe_case
tb-$(1): $$(TBE_SIM)
	$$(TB_RUN) $$< $(1) $$(TBE_BUILD)/$(1) $$(TB_SHORT) --events $$(TBE_BUILD)/$(1)/events.txt \
		-- --events $$(TBE_BUILD)/$(1)/events.txt
endef
$(foreach name,$(TBE_CASES),$(eval $(call tbe_case,$(name))))

# Run a case whose only events are rows the sensor leaves out, with the state log
define tbe_plain
tb-$(1): $$(TBE_SIM)
	$$(TB_RUN) $$< $(1) $$(TBE_BUILD)/$(1) $$(TB_SHORT)
endef
$(foreach name,$(TBE_PLAIN),$(eval $(call tbe_plain,$(name))))

# Build once, then run the cases side by side
tb-events: $(TBE_SIM)
	$(MAKE) -k -j$(TBE_JOBS) $(addprefix tb-,$(TBE_CASES) $(TBE_PLAIN))

# Run reset_rx with its gray window taken away, which must fail on the gray rows of camera 1
TBE_NEGATIVE := $(TBE_BUILD)/negative

tb-events-negative: $(TBE_SIM)
	@mkdir -p $(TBE_NEGATIVE)
	$(PYTHON) -m model.vectors --case reset_rx --out $(TBE_NEGATIVE)/case > $(TBE_NEGATIVE)/case.log
	$(PYTHON) sim/tb/case_plan.py $(TBE_NEGATIVE)/case --out $(TBE_NEGATIVE)/plan.txt $(TB_SHORT) \
		--events $(TBE_NEGATIVE)/events.txt
	sed 's/ spi_write \([0-9a-f]*\) \([0-9a-f]*\) [0-9a-f]* / spi_write \1 \2 0 /' $(TBE_NEGATIVE)/events.txt \
		> $(TBE_NEGATIVE)/events_no_window.txt
	@! cmp -s $(TBE_NEGATIVE)/events.txt $(TBE_NEGATIVE)/events_no_window.txt || \
		{ echo "tbevents: FAIL the gray window was not taken away"; exit 1; }
	! $< --plan $(TBE_NEGATIVE)/plan.txt --events $(TBE_NEGATIVE)/events_no_window.txt > $(TBE_NEGATIVE)/run.log 2>&1
	@tail -1 $(TBE_NEGATIVE)/run.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
		{ echo "tbevents: FAIL the run without the gray window ended without failures"; exit 1; }
	@grep -E "camera 1: [1-9][0-9]* unexpected gray rows" $(TBE_NEGATIVE)/run.log || \
		{ echo "tbevents: FAIL the run without the gray window did not fail on camera 1's gray rows"; exit 1; }
	@echo "tbevents: PASS reset_rx without its gray window fails on the gray rows of camera 1"

# Run reset_control with its control reset sent as a plain register write, with no windows and no
# configuration afterwards, which must fail on the gray rows that follow the reset. The run stops at
# 0.8 ms, 0.3 ms after the reset, because the case can never end.
TBE_RESET_NEGATIVE := $(TBE_BUILD)/reset_negative

tb-reset-negative: $(TBE_SIM)
	@mkdir -p $(TBE_RESET_NEGATIVE)
	$(PYTHON) -m model.vectors --case reset_control --out $(TBE_RESET_NEGATIVE)/case > $(TBE_RESET_NEGATIVE)/case.log
	$(PYTHON) sim/tb/case_plan.py $(TBE_RESET_NEGATIVE)/case --out $(TBE_RESET_NEGATIVE)/plan.txt $(TB_SHORT) \
		--events $(TBE_RESET_NEGATIVE)/events.txt
	sed 's/ control_reset \([0-9a-f]*\) \([0-9a-f]*\) [0-9]* / spi_write \1 \2 0 0 0 /' $(TBE_RESET_NEGATIVE)/events.txt \
		> $(TBE_RESET_NEGATIVE)/events_plain.txt
	@! cmp -s $(TBE_RESET_NEGATIVE)/events.txt $(TBE_RESET_NEGATIVE)/events_plain.txt || \
		{ echo "tbevents: FAIL the control reset was not turned into a plain write"; exit 1; }
	! $< --plan $(TBE_RESET_NEGATIVE)/plan.txt --events $(TBE_RESET_NEGATIVE)/events_plain.txt --limit-ms 0.8 \
		> $(TBE_RESET_NEGATIVE)/run.log 2>&1
	@tail -1 $(TBE_RESET_NEGATIVE)/run.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
		{ echo "tbevents: FAIL the run with a plain reset write ended without failures"; exit 1; }
	@echo "tbevents: PASS reset_control without its windows and configuration fails ($$(tail -1 \
		$(TBE_RESET_NEGATIVE)/run.log))"

# Run first_cycle_pipeline on a copy of the RTL whose bank takes table writes for a live camera. The
# table write of the case then meets the camera while it is live, which must fail the table write
# check of tb_top.v.
TBE_TABLE_BROKEN := $(TBE_BUILD)/table_broken
TBE_TABLE_FILE   := rtl/ctrl/reg_bank.v
TBE_TABLE_BREAK  := s/wire table_guard = .*;/wire table_guard = 1'b0;/

tb-table-broken: | tb-top-check
	rm -rf $(TBE_TABLE_BROKEN) && mkdir -p $(TBE_TABLE_BROKEN) && cp -r rtl $(TBE_TABLE_BROKEN)/rtl
	sed -i "$(TBE_TABLE_BREAK)" $(TBE_TABLE_BROKEN)/$(TBE_TABLE_FILE)
	@! cmp -s $(TBE_TABLE_FILE) $(TBE_TABLE_BROKEN)/$(TBE_TABLE_FILE) || \
		{ echo "tbevents: FAIL the fault was not planted in $(TBE_TABLE_FILE)"; exit 1; }
	@echo "tbevents: building the testbench around the copy that writes tables of a live camera"
	$(TB_VERILATE) $(TB_PROBES) -Mdir $(TBE_TABLE_BROKEN)/obj -o tb_sim sim/tb/tb_top.v $(TB_MODELS) \
		$(addprefix $(TBE_TABLE_BROKEN)/,$(TB_RTL)) $(TB_HARNESS) > $(TBE_TABLE_BROKEN)/build.log 2>&1 \
		|| { tail -40 $(TBE_TABLE_BROKEN)/build.log; exit 1; }
	! $(TB_RUN) $(TBE_TABLE_BROKEN)/obj/tb_sim first_cycle_pipeline $(TBE_TABLE_BROKEN)/first_cycle_pipeline \
		$(TB_SHORT) --events $(TBE_TABLE_BROKEN)/events.txt -- --events $(TBE_TABLE_BROKEN)/events.txt \
		> $(TBE_TABLE_BROKEN)/run.out 2>&1
	@grep -E "FAIL camera [0-3]: [1-9][0-9]* table writes, none while live .* \([1-9][0-9]* misses\)" \
		$(TBE_TABLE_BROKEN)/first_cycle_pipeline/run.log || \
		{ echo "tbevents: FAIL the copy did not fail the table write check"; exit 1; }
	@echo "tbevents: PASS first_cycle_pipeline fails the table write check on a bank that writes a live camera"
