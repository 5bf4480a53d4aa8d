# Statistics unit: lint, unit test, broken copies and out-of-context run

STATS_BUILD := $(BUILD)/stats
STATS_RTL   := rtl/stats/stats_window.v rtl/stats/stats_histogram.v rtl/stats/camera_stats.v

.PHONY: lint-stats unit-stats unit-stats-netlist unit-stats-broken ooc-stats

lint: lint-stats
test: unit-stats unit-stats-broken-shown

lint-stats:
	verilator --lint-only -Wall --top-module camera_stats $(STATS_RTL)

unit-stats:
	sim/unit/stats/run.sh $(STATS_BUILD)/unit pass $(STATS_RTL)

# The same test on the synthesized netlist, which checks the block RAM mapping of the
# bins and of the dual-clock double buffer. The testbench's DP16KD model must come
# before Yosys's cells_sim.v, whose DP16KD is a black box.
STATS_CELLS := $(shell yosys-config --datdir)/ecp5

unit-stats-netlist:
	mkdir -p $(STATS_BUILD)/netlist
	yosys -q -l $(STATS_BUILD)/netlist/synth.log -p "read_verilog -DSYNTHESIS $(STATS_RTL); \
		synth_ecp5 -nowidelut -top camera_stats; write_verilog -noattr $(STATS_BUILD)/netlist/camera_stats_netlist.v"
	grep -c "DP16KD #" $(STATS_BUILD)/netlist/camera_stats_netlist.v | grep -qx 2
	VERILATOR_FLAGS="-Wno-lint -Wno-style -Wno-MULTIDRIVEN -DSTATS_NETLIST -I$(STATS_CELLS)" sim/unit/stats/run.sh \
		$(STATS_BUILD)/netlist pass $(STATS_BUILD)/netlist/camera_stats_netlist.v sim/tb/netlist/DP16KD.v \
		$(STATS_CELLS)/cells_sim.v

# Broken copies that the test must catch: no forwarding at distance three in the
# bin update, a reset that keeps the shown buffer, gray rows in the sums, and writes
# to the shown half, which must fail the collision check as well
STATS_BROKEN := hazard reset gray shown
STATS_BROKEN_hazard := s/wire hit_f = write_f \&\& /wire hit_f = 1'b0 \&\& /
STATS_BROKEN_reset  := s/shown\[0\] <= 1'b0;/shown[0] <= shown[0];/
STATS_BROKEN_gray   := s/plane_inside \&\& !plane_window_data\[26\]/plane_inside/
STATS_BROKEN_shown  := s/store_address <= {fill_half, /store_address <= {shown[1], /
STATS_EXPECT_shown  := FAIL no buffer quarter read while written

unit-stats-broken: $(addprefix unit-stats-broken-,$(STATS_BROKEN))

unit-stats-broken-%:
	mkdir -p $(STATS_BUILD)/broken-$*/rtl
	for file in $(STATS_RTL); do sed -e "$(STATS_BROKEN_$*)" $$file > $(STATS_BUILD)/broken-$*/rtl/$$(basename $$file); done
	! diff -r rtl/stats $(STATS_BUILD)/broken-$*/rtl
	sim/unit/stats/run.sh $(STATS_BUILD)/broken-$* fail $(addprefix $(STATS_BUILD)/broken-$*/rtl/,$(notdir $(STATS_RTL)))
	$(if $(STATS_EXPECT_$*),grep "$(STATS_EXPECT_$*)" $(STATS_BUILD)/broken-$*/check.log)

# Out of context at the core aim on clk and the control aim on read_clk
STATS_SEEDS     ?= 1 2 3
STATS_CORE_FREQ ?= 133
STATS_CTRL_FREQ ?= 67
STATS_DEVICE := --85k --package CABGA756 --speed 8

$(STATS_BUILD)/ooc/camera_stats.json: $(STATS_RTL)
	mkdir -p $(STATS_BUILD)/ooc
	yosys -q -l $(STATS_BUILD)/ooc/synth.log -p "read_verilog -DSYNTHESIS $(STATS_RTL); \
		synth_ecp5 -nowidelut -top camera_stats -json $@; tee -o $(STATS_BUILD)/ooc/stat.txt stat"
	$(PYTHON) scripts/check_synth.py $(STATS_BUILD)/ooc/synth.log

ooc-stats: $(STATS_BUILD)/ooc/camera_stats.json
	printf '%s\n' "ctx.addClock('clk', $(STATS_CORE_FREQ))" "ctx.addClock('read_clk', $(STATS_CTRL_FREQ))" \
		> $(STATS_BUILD)/ooc/clocks.py
	rm -f $(STATS_BUILD)/ooc/seed*.json
	for seed in $(STATS_SEEDS); do \
		nextpnr-ecp5 $(STATS_DEVICE) --out-of-context --placer static --pre-pack $(STATS_BUILD)/ooc/clocks.py --seed $$seed \
			--json $(STATS_BUILD)/ooc/camera_stats.json --report $(STATS_BUILD)/ooc/seed$$seed.json \
			--detailed-timing-report -l $(STATS_BUILD)/ooc/seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) -c 'import json, sys; \
		reports = [(path, json.load(open(path))) for path in sys.argv[1:]]; \
		[print("ooc-stats:", path, {c: round(v["achieved"], 2) for c, v in r["fmax"].items()}, \
			{k: v["used"] for k, v in r["utilization"].items() if v["used"]}) for path, r in reports]; \
		ok = len(reports) == len(sys.argv) - 1 and all(len(r["fmax"]) == 2 \
			and all(v["achieved"] >= v["constraint"] for v in r["fmax"].values()) for path, r in reports); \
		print("ooc-stats:", "PASS" if ok else "FAIL"); sys.exit(0 if ok else 1)' \
		$(foreach seed,$(STATS_SEEDS),$(STATS_BUILD)/ooc/seed$(seed).json)
