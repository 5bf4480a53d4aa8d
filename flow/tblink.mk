# Top-level link cases: row watchdog, data pairs dropped alone and single broken rows

TBL_BUILD := $(BUILD)/tblink
TBL_CASES := row_loss row_loss_single data_drop bad_sor bad_rows

.PHONY: $(addprefix tb-,$(TBL_CASES)) tb-bad_sor-flipped tb-link tb-link-broken

# Run each case on the event testbench as the event cases run, which flow/tbevents.mk defines before
# this file is read
$(foreach name,$(TBL_CASES),$(eval $(call tbe_case,$(name))))

# The changed start code with both gearbox orders reversed in the models and cleared in the image,
# on the build of tb-bit-order, which has no state probe
tb-bad_sor-flipped: $(TB_BUILD)/both_flipped/tb_sim
	$(TB_RUN) $< bad_sor $(TBL_BUILD)/bad_sor_flipped $(TB_SHORT) --events $(TBL_BUILD)/bad_sor_flipped/events.txt \
		-- --events $(TBL_BUILD)/bad_sor_flipped/events.txt

# CI runs the cases of about 25 s, make full all of them and the broken copies
TB_CI_LINK := tb-row_loss tb-row_loss_single tb-data_drop tb-bad_sor tb-bad_sor-flipped

tb-link: $(TBE_SIM) $(TB_BUILD)/both_flipped/tb_sim
	$(MAKE) -k $(TB_JOBS) $(addprefix tb-,$(TBL_CASES)) tb-bad_sor-flipped

# The cases on copies of the RTL with each fault planted back. The watchdog copy clears the count of
# missing rows at every read start, before the aligner's decision, so WATCHDOG 2 never declares a
# loss. row_loss and data_drop must fail on their LOST reads, and row_loss on camera valid too.
# row_loss_single passes on it, because WATCHDOG 1 declares a loss at the first missing row. The
# errors copy counts every error event against the receiver's limit and leaves LIVE when the receiver
# drops its lock, so the changed start code costs the camera its lock. bad_rows must fail on that
# row's status read and on the state log. Either of its two plants alone passes bad_rows.
TBL_BROKEN         := $(TBL_BUILD)/broken
TBL_WATCHDOG_FILE  := rtl/top/camera_channel.v
TBL_WATCHDOG_BREAK := s/\.row_present    (row_present),/.row_present    (read_start \&\& read_row < v_active \&\& !row_missing),/
TBL_MONITOR_FILE   := rtl/top/link_monitor.v
TBL_MONITOR_BREAK  := s/if (row_loss) begin/if (row_loss || !rx_locked) begin/
TBL_COUNT_FILE     := rtl/rx/lvds_rx.v
TBL_COUNT_BREAK    := s/(error_row \&\& errors == ERROR_LIMIT - 1)/(error_event \&\& errors == ERROR_LIMIT - 1)/; \
	s/end else if (error_row) begin/end else if (error_event) begin/
TBL_PLANTS_watchdog := WATCHDOG
TBL_PLANTS_errors   := MONITOR COUNT

# Plant each fault of copy $(1) and check that its file changed
define tbl_plant
	sed -i "$(TBL_$(2)_BREAK)" $(TBL_BROKEN)/$(1)/$(TBL_$(2)_FILE)
	@! cmp -s $(TBL_$(2)_FILE) $(TBL_BROKEN)/$(1)/$(TBL_$(2)_FILE) || \
		{ echo "tblink: FAIL the fault was not planted in $(TBL_$(2)_FILE) of the $(1) copy"; exit 1; }

endef

$(TBL_BROKEN)/%/obj/tb_sim: $(TB_DEPENDS) $(TB_MODELS) $(TB_RTL) $(wildcard rtl/tables/*.hex) | tb-top-check
	rm -rf $(TBL_BROKEN)/$* && mkdir -p $(TBL_BROKEN)/$* && cp -r rtl $(TBL_BROKEN)/$*/rtl
	$(foreach plant,$(TBL_PLANTS_$*),$(call tbl_plant,$*,$(plant)))
	@test $$(grep -c "error_event && errors == ERROR_LIMIT - 1\|else if (error_event) begin" \
		$(TBL_BROKEN)/$*/$(TBL_COUNT_FILE)) -eq $(if $(filter COUNT,$(TBL_PLANTS_$*)),2,0) || \
		{ echo "tblink: FAIL the error count of the $* copy is not as planted"; exit 1; }
	@echo "tblink: building the event testbench around the $* copy"
	$(TB_VERILATE) $(TB_PROBES) -DTB_LINK_STATE -CFLAGS -DTB_LINK_STATE -Mdir $(TBL_BROKEN)/$*/obj -o tb_sim \
		sim/tb/tb_top.v $(TB_MODELS) $(addprefix $(TBL_BROKEN)/$*/,$(TB_RTL)) $(TB_HARNESS) \
		> $(TBL_BROKEN)/$*/build.log 2>&1 || { tail -40 $(TBL_BROKEN)/$*/build.log; exit 1; }

# Run case $(2) on copy $(1), which must fail, and print its first FAIL line that matches $(3)
define tbl_broken_run
	! $(TB_RUN) $(TBL_BROKEN)/$(1)/obj/tb_sim $(2) $(TBL_BROKEN)/$(1)/$(2) $(TB_SHORT) \
		--events $(TBL_BROKEN)/$(1)/$(2)/events.txt -- --events $(TBL_BROKEN)/$(1)/$(2)/events.txt \
		> $(TBL_BROKEN)/$(1)/$(2).out 2>&1
	@tail -1 $(TBL_BROKEN)/$(1)/$(2)/run.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
		{ tail -20 $(TBL_BROKEN)/$(1)/$(2).out; echo "tblink: FAIL $(2) on the $(1) copy ended without failures"; exit 1; }
	@grep -m1 -E "FAIL $(3)" $(TBL_BROKEN)/$(1)/$(2)/run.log || \
		{ echo "tblink: FAIL $(2) on the $(1) copy did not fail on: $(3)"; exit 1; }

endef

TBL_SEEN_row_loss  := camera 2 lost after 2 missing rows: read 4, expected 2
TBL_SEEN_data_drop := camera 3 lost after 2 missing rows: read 4, expected 2
TBL_SEEN_bad_rows  := IRQ_STATUS of camera 1 after its row with start code 0x801 on lane 1: read [0-9]+, expected 8192

tb-link-broken: $(TBL_BROKEN)/watchdog/obj/tb_sim $(TBL_BROKEN)/errors/obj/tb_sim
	$(call tbl_broken_run,watchdog,row_loss,$(TBL_SEEN_row_loss))
	@grep -m1 "FAIL camera 2 frame 1 row 6 gray with camera valid set after the row loss" \
		$(TBL_BROKEN)/watchdog/row_loss/run.log || \
		{ echo "tblink: FAIL row_loss on the watchdog copy sent no row with camera valid set after the loss row"; exit 1; }
	$(call tbl_broken_run,watchdog,data_drop,$(TBL_SEEN_data_drop))
	$(call tbl_broken_run,errors,bad_rows,$(TBL_SEEN_bad_rows))
	@grep -m1 "FAIL camera 1 link monitor stayed LIVE" $(TBL_BROKEN)/errors/bad_rows/run.log || \
		{ echo "tblink: FAIL bad_rows on the errors copy kept camera 1 in LIVE"; exit 1; }
	@echo "tblink: PASS the watchdog copy fails row_loss and data_drop on LOST, the errors copy fails bad_rows" \
		"on the changed start code"
