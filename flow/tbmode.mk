# LED-flicker COUNT 1 and TX_UNDERRUN over a transmitter reset

TBM_BUILD := $(BUILD)/tbmode

.PHONY: tb-flicker_count_one tb-flicker-count-one-broken

# COUNT 1 on the flicker crops. Camera 0's tile must read 1 up to frame 13 and 0 from frame 14, eight
# walks after its last dark frame (walk 5), and camera 1's tile must be active from the read of frame 7.
TBM_COUNT_ONE_READS := "camera 0 frame 13 .*: read 1, expected 1" "camera 0 frame 14 .*: read 0, expected 0" \
	"camera 1 frame 6 .*: read 0, expected 0" "camera 1 frame 7 .*: read 1, expected 1"

tb-flicker_count_one: $(TB_BUILD)/rtl/tb_sim
	$(TB_RUN) $< flicker_count_one $(TB_BUILD)/flicker_count_one $(TB_SHORT) \
		--events $(TB_BUILD)/flicker_count_one/events.txt -- --events $(TB_BUILD)/flicker_count_one/events.txt
	@for read in $(TBM_COUNT_ONE_READS); do grep -q "PASS $$read" $(TB_BUILD)/flicker_count_one/run.log || \
		{ echo "tb: FAIL no passing read '$$read'"; exit 1; }; done
	@echo "tb: PASS camera 0's tile clears eight walks after its last dark frame at COUNT 1, camera 1's activates"
