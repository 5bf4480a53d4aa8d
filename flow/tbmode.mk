# LED-flicker COUNT 1 and TX_UNDERRUN over a transmitter reset

TBM_BUILD := $(BUILD)/tbmode

.PHONY: tb-flicker_count_one tb-tx-underrun-reset unit-flicker-count-one-broken

test: unit-flicker-count-one-broken

# COUNT 1 on the flicker crops. Camera 0's tile must read 1 up to frame 13 and 0 from frame 14, eight
# walks after its last dark frame (walk 5), and camera 1's tile must read 1 from frame 8, after walk 7.
TBM_COUNT_ONE_READS := "camera 0 frame 13 .*: read 1, expected 1" "camera 0 frame 14 .*: read 0, expected 0" \
	"camera 1 frame 7 .*: read 0, expected 0" "camera 1 frame 8 .*: read 1, expected 1"

tb-flicker_count_one: $(TB_BUILD)/rtl/tb_sim
	$(TB_RUN) $< flicker_count_one $(TB_BUILD)/flicker_count_one $(TB_SHORT) \
		--events $(TB_BUILD)/flicker_count_one/events.txt -- --events $(TB_BUILD)/flicker_count_one/events.txt
	@for read in $(TBM_COUNT_ONE_READS); do grep -q "PASS $$read" $(TB_BUILD)/flicker_count_one/run.log || \
		{ echo "tb: FAIL no passing read '$$read'"; exit 1; }; done
	@echo "tb: PASS camera 0's tile clears eight walks after its last dark frame at COUNT 1, camera 1's activates"

# TX_UNDERRUN over a transmitter reset, on the control testbench. Every round must read TX_UNDERRUN 0
# after the timing restart and after RESET.TX, and at least one must reach RESET.TX with an odd number of
# underrun rows, which a toggle cleared by the reset would turn into an event.
tb-tx-underrun-reset: tb-ctrl-tx_underrun_reset
	@grep -E "PASS [1-9][0-9]* of [1-9][0-9]* underrun rounds read after RESET.TX, [1-9][0-9]* of them with an odd" \
		$(TBC_BUILD)/tx_underrun_reset/run.log || \
		{ echo "tbmode: FAIL no round reached RESET.TX with an odd number of underrun rows"; exit 1; }

$(eval $(call tbc_case,tx_underrun_reset))

# Copies of the RTL with each fault of release 2.0 planted back, on which each case must fail with its own
# message: the dead band's count as COUNT / 2 alone, and the underrun toggle cleared by the tx reset
TBM_FILE          := rtl/top/camera_channel.v
TBM_BREAK_keep    := s/flicker_keep <= flicker_count_in\[8:1\] == 8'd0 ? {7'd0, flicker_count_in\[0\]} : flicker_count_in\[8:1\];/flicker_keep <= flicker_count_in[8:1];/
TBM_BREAK_toggle  := s/^        if (tx_underrun)$$/        if (tx_reset) tx_underrun_toggle <= 1'b0; else if (tx_underrun)/
TBM_FLAGS_keep    := $(TB_PROBES)
TBM_FLAGS_toggle  := $(TB_PROBES) -DTB_FLASH_PROBES -DTB_USRMCLK=flash_clock
TBM_RUN_keep       = $(TB_RUN) $(1)/obj/tb_sim flicker_count_one $(1)/case_run $(TB_SHORT) --events $(1)/events.txt \
	-- --events $(1)/events.txt
TBM_RUN_toggle     = $(TBC_RUN) $(1)/obj/tb_sim tx_underrun_reset $(1)/case_run
TBM_SEEN_keep     := FAIL camera 0 frame 14 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 0
TBM_SEEN_keep_2   := FAIL camera 1 frame 8 FLICKER_STATUS.ACTIVE_TILES: read 0, expected 1
TBM_SEEN_toggle   := FAIL round [0-9]* \([0-9]* extra lines, odd underrun rows\): TX_UNDERRUN f two frames after RESET.TX
TBM_SEEN_toggle_2 := PASS round [0-9]*: TX_UNDERRUN 0 two frames after the timing restart

.PHONY: tb-mode-broken

tb-mode-broken: tb-mode-broken-keep tb-mode-broken-toggle

tb-mode-broken-%: | tb-top-check
	rm -rf $(TBM_BUILD)/$* && mkdir -p $(TBM_BUILD)/$* && cp -r rtl $(TBM_BUILD)/$*/rtl
	sed -i "$(TBM_BREAK_$*)" $(TBM_BUILD)/$*/$(TBM_FILE)
	@! cmp -s $(TBM_FILE) $(TBM_BUILD)/$*/$(TBM_FILE) || \
		{ echo "tbmode: FAIL the fault '$*' was not planted in $(TBM_FILE)"; exit 1; }
	@echo "tbmode: building the testbench around the copy with the fault '$*'"
	$(TB_VERILATE) $(TBM_FLAGS_$*) -Mdir $(TBM_BUILD)/$*/obj -o tb_sim sim/tb/tb_top.v $(TB_MODELS) \
		$(addprefix $(TBM_BUILD)/$*/,$(TB_RTL)) $(TB_HARNESS) > $(TBM_BUILD)/$*/build.log 2>&1 \
		|| { tail -40 $(TBM_BUILD)/$*/build.log; exit 1; }
	! $(call TBM_RUN_$*,$(TBM_BUILD)/$*) > $(TBM_BUILD)/$*/run.out 2>&1
	@tail -1 $(TBM_BUILD)/$*/case_run/run.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
		{ echo "tbmode: FAIL the copy '$*' did not end in failed checks"; exit 1; }
	@grep -E "$(TBM_SEEN_$*)" $(TBM_BUILD)/$*/case_run/run.log && \
		grep -E "$(TBM_SEEN_$*_2)" $(TBM_BUILD)/$*/case_run/run.log || \
		{ echo "tbmode: FAIL the copy '$*' did not fail as the fault of release 2.0 did"; exit 1; }
	@echo "tbmode: PASS the copy with the fault '$*' fails ($$(tail -1 $(TBM_BUILD)/$*/case_run/run.log))"

# The tile map test with the dead band's count at COUNT / 2 alone, as the camera channel formed it, which
# must fail at the first walk of its COUNT 1 phase
TBM_UNIT      := $(TBM_BUILD)/unit-keep
TBM_UNIT_KEEP := s/\.keep_count     (.*),/.keep_count     (count[8:1]),/

unit-flicker-count-one-broken:
	mkdir -p $(TBM_UNIT)
	sed "$(TBM_UNIT_KEEP)" sim/unit/merge/tb_flicker_tiles.v > $(TBM_UNIT)/tb_flicker_tiles.v
	@! cmp -s sim/unit/merge/tb_flicker_tiles.v $(TBM_UNIT)/tb_flicker_tiles.v || \
		{ echo "tbmode: FAIL the dead band's count was not planted"; exit 1; }
	verilator $(MERGE_TB_FLAGS) --top-module tb_flicker_tiles -GWIDTH=132 -GGAP=8 -Mdir $(TBM_UNIT)/obj -o tb \
		$(TBM_UNIT)/tb_flicker_tiles.v rtl/merge/flicker_tiles.v > $(TBM_UNIT)/build.log 2>&1 \
		|| { tail -20 $(TBM_UNIT)/build.log; exit 1; }
	{ $(TBM_UNIT)/obj/tb; echo "exit status $$?"; } > $(TBM_UNIT)/run.log 2>&1; \
		grep -q '^exit status [1-9]' $(TBM_UNIT)/run.log && grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(TBM_UNIT)/run.log \
		|| { tail -5 $(TBM_UNIT)/run.log; echo "tbmode: FAIL the copy with COUNT / 2 passed the tile map test"; exit 1; }
	@grep -m1 -E " [1-9][0-9]* words differ" $(TBM_UNIT)/run.log | grep "frame 26," || \
		{ echo "tbmode: FAIL the copy with COUNT / 2 did not first differ at the first walk at COUNT 1"; exit 1; }
	@echo "tbmode: PASS the tile map test fails with the dead band's count at COUNT / 2 ($$(grep -E \
		'^[0-9]+ passed, [0-9]+ failed$$' $(TBM_UNIT)/run.log))"
