# hdr_merge, reciprocal and scale

MERGE_BUILD := $(BUILD)/merge
MERGE_FREQ  ?= 133
MERGE_SEEDS ?= 1 2 3
DIVIDE_RTL  := rtl/common/recip.v rtl/common/scale.v
MERGE_RTL   := $(DIVIDE_RTL) rtl/common/delay_line.v rtl/merge/flicker_tiles.v rtl/merge/hdr_merge.v
MERGE_TB_FLAGS := --binary --timing -Wno-fatal -j 4 -Isim/unit/merge

# Run a testbench, show its progress and require a clean exit and a summary with no failures
merge_check = { $(1); echo "exit status $$?"; } 2>&1 | tee $(2); \
	grep -q '^exit status 0$$' $(2) && grep -q '^[1-9][0-9]* passed, 0 failed$$' $(2)

.PHONY: lint-merge unit-recip unit-merge unit-flicker unit-flicker-short unit-flicker-sign-bad unit-merge-flicker ooc-recip ooc-merge

lint: lint-merge
test: unit-recip unit-merge unit-flicker unit-flicker-short unit-flicker-sign-bad unit-merge-flicker unit-merge-flicker-bad

lint-merge:
	verilator --lint-only -Wall rtl/common/recip.v
	verilator --lint-only -Wall rtl/common/scale.v
	verilator --lint-only -Wall -GNUMERATOR_SHIFT=16 rtl/common/scale.v
	verilator --lint-only -Wall -GQUOTIENT_WIDTH=36 rtl/common/scale.v
	verilator --lint-only -Wall --top-module hdr_merge $(MERGE_RTL)

unit-recip:
	mkdir -p $(MERGE_BUILD)/unit-recip
	$(PYTHON) sim/unit/recip/vectors.py $(MERGE_BUILD)/unit-recip
	verilator $(MERGE_TB_FLAGS) --top-module tb_recip -GDIVISOR_WIDTH=18 -Mdir $(MERGE_BUILD)/unit-recip/recip18 \
		-o tb sim/unit/recip/tb_recip.v rtl/common/recip.v
	verilator $(MERGE_TB_FLAGS) --top-module tb_recip -GDIVISOR_WIDTH=24 -Mdir $(MERGE_BUILD)/unit-recip/recip24 \
		-o tb sim/unit/recip/tb_recip.v rtl/common/recip.v
	verilator $(MERGE_TB_FLAGS) --top-module tb_scale -Mdir $(MERGE_BUILD)/unit-recip/scale \
		-o tb sim/unit/recip/tb_scale.v rtl/common/scale.v
	$(call merge_check,$(MERGE_BUILD)/unit-recip/recip18/tb +vectors=$(MERGE_BUILD)/unit-recip/recip18.hex,$(MERGE_BUILD)/unit-recip/recip18.log)
	$(call merge_check,$(MERGE_BUILD)/unit-recip/recip24/tb +vectors=$(MERGE_BUILD)/unit-recip/recip24.hex,$(MERGE_BUILD)/unit-recip/recip24.log)
	$(call merge_check,$(MERGE_BUILD)/unit-recip/scale/tb +vectors=$(MERGE_BUILD)/unit-recip/scale.hex,$(MERGE_BUILD)/unit-recip/scale.log)

# Place and route one netlist on every seed side by side, then require every clock of every seed
# to meet its constraint in the routed report
merge_pnr = rm -f $(1)_seed*.json; \
	for seed in $(MERGE_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(MERGE_FREQ) \
			--json $(1).json --seed $$seed --log $(1)_seed$$seed.log --report $(1)_seed$$seed.json \
			> /dev/null 2>&1 & \
	done; wait; \
	$(PYTHON) -c 'import json, sys; \
		paths = sys.argv[1:]; reports = [json.load(open(path)) for path in paths]; \
		[print(path, {c: round(v["achieved"], 2) for c, v in r["fmax"].items()}, \
			{k: v["used"] for k, v in r["utilization"].items() if v["used"]}) for path, r in zip(paths, reports)]; \
		sys.exit(0 if reports and all(r["fmax"] and all(v["achieved"] >= v["constraint"] \
			for v in r["fmax"].values()) for r in reports) else 1)' \
		$(foreach seed,$(MERGE_SEEDS),$(1)_seed$(seed).json)

ooc-recip:
	mkdir -p $(MERGE_BUILD)/ooc-recip
	yosys -q -l $(MERGE_BUILD)/ooc-recip/recip_synth.log -p "read_verilog rtl/common/recip.v; \
		synth_ecp5 -top recip -json $(MERGE_BUILD)/ooc-recip/recip.json; tee -o $(MERGE_BUILD)/ooc-recip/recip_stat.txt stat"
	yosys -q -l $(MERGE_BUILD)/ooc-recip/scale_synth.log -p "read_verilog rtl/common/scale.v; \
		chparam -set NUMERATOR_SHIFT 17 -set QUOTIENT_WIDTH 17 scale; \
		synth_ecp5 -top scale -json $(MERGE_BUILD)/ooc-recip/scale.json; tee -o $(MERGE_BUILD)/ooc-recip/scale_stat.txt stat"
	grep -E "DP16KD|MULT18X18D|LUT4|TRELLIS_FF" $(MERGE_BUILD)/ooc-recip/recip_stat.txt $(MERGE_BUILD)/ooc-recip/scale_stat.txt
	grep -qE '^ +1 +DP16KD$$' $(MERGE_BUILD)/ooc-recip/recip_stat.txt
	grep -qE '^ +2 +MULT18X18D$$' $(MERGE_BUILD)/ooc-recip/recip_stat.txt
	grep -qE '^ +1 +MULT18X18D$$' $(MERGE_BUILD)/ooc-recip/scale_stat.txt
	$(call merge_pnr,$(MERGE_BUILD)/ooc-recip/recip)
	$(call merge_pnr,$(MERGE_BUILD)/ooc-recip/scale)

# Run the merge cases twice: tables through the write port, then tables loaded from files at start-up
MERGE_UNIT := $(MERGE_BUILD)/unit-merge
MERGE_TABLE_FILES := -GLPD_WEIGHT_FILE='"$(MERGE_UNIT)/lpd_weight.hex"' -GSPD_WEIGHT_FILE='"$(MERGE_UNIT)/spd_weight.hex"' \
	-GNOISE_FILE='"$(MERGE_UNIT)/noise.hex"' -GMOTION_FILE='"$(MERGE_UNIT)/motion.hex"'

unit-merge:
	mkdir -p $(MERGE_UNIT)
	$(PYTHON) sim/unit/merge/vectors.py $(MERGE_UNIT)
	verilator $(MERGE_TB_FLAGS) --top-module tb_merge -Mdir $(MERGE_UNIT)/port -o tb \
		sim/unit/merge/tb_merge.v $(MERGE_RTL)
	verilator $(MERGE_TB_FLAGS) --top-module tb_merge -Mdir $(MERGE_UNIT)/init -o tb $(MERGE_TABLE_FILES) \
		sim/unit/merge/tb_merge.v $(MERGE_RTL)
	$(call merge_check,$(MERGE_UNIT)/port/tb +vectors=$(MERGE_UNIT)/port.hex,$(MERGE_UNIT)/port.log)
	$(call merge_check,$(MERGE_UNIT)/init/tb +vectors=$(MERGE_UNIT)/init.hex,$(MERGE_UNIT)/init.log)

# Run the flicker tile map's directed test at the least row blanking, 2 x ceil(H_ACTIVE / 64) + 2
# idle cycles, for one, three and 32 tiles a row, then the flicker select through the whole merge at
# MARGIN 0 and, with quiet sites, at MARGIN 2
FLICKER_UNIT := $(MERGE_BUILD)/unit-flicker
FLICKER_TB   := sim/unit/merge/tb_flicker_tiles.v rtl/merge/flicker_tiles.v
flicker_build = verilator $(MERGE_TB_FLAGS) --top-module tb_flicker_tiles -GWIDTH=$(1) -GGAP=$(2) \
	-Mdir $(FLICKER_UNIT)/$(3) -o tb $(FLICKER_TB)

unit-flicker:
	mkdir -p $(FLICKER_UNIT)
	$(call flicker_build,60,4,one)
	$(call flicker_build,132,8,three)
	$(call flicker_build,2046,66,full)
	$(call merge_check,$(FLICKER_UNIT)/one/tb,$(FLICKER_UNIT)/one.log)
	$(call merge_check,$(FLICKER_UNIT)/three/tb,$(FLICKER_UNIT)/three.log)
	$(call merge_check,$(FLICKER_UNIT)/full/tb,$(FLICKER_UNIT)/full.log)
	verilator $(MERGE_TB_FLAGS) --top-module tb_flicker_merge -Mdir $(FLICKER_UNIT)/merge -o tb \
		sim/unit/merge/tb_flicker_merge.v $(MERGE_RTL)
	verilator $(MERGE_TB_FLAGS) --top-module tb_flicker_merge -GMARGIN=2 -GNOISE_FILE='"rtl/tables/noise.hex"' -Mdir $(FLICKER_UNIT)/quiet -o tb \
		sim/unit/merge/tb_flicker_merge.v $(MERGE_RTL)
	$(call merge_check,$(FLICKER_UNIT)/merge/tb,$(FLICKER_UNIT)/merge.log)
	$(call merge_check,$(FLICKER_UNIT)/quiet/tb,$(FLICKER_UNIT)/quiet.log)

# Require the merge-level flicker test to fail on a copy whose dark sign ignores the neighbours
FLICKER_BAD_RTL := $(filter-out rtl/merge/hdr_merge.v,$(MERGE_RTL)) $(FLICKER_UNIT)/sign-bad/hdr_merge.v

unit-flicker-sign-bad:
	mkdir -p $(FLICKER_UNIT)/sign-bad
	sed 's/<= centre_above_s8 & left_agrees_s8 & right_agrees_s8;/<= centre_above_s8;/' rtl/merge/hdr_merge.v \
		> $(FLICKER_UNIT)/sign-bad/hdr_merge.v
	! cmp -s rtl/merge/hdr_merge.v $(FLICKER_UNIT)/sign-bad/hdr_merge.v
	verilator $(MERGE_TB_FLAGS) --top-module tb_flicker_merge -Mdir $(FLICKER_UNIT)/sign-bad -o tb \
		sim/unit/merge/tb_flicker_merge.v $(FLICKER_BAD_RTL)
	{ $(FLICKER_UNIT)/sign-bad/tb; echo "exit status $$?"; } 2>&1 | tee $(FLICKER_UNIT)/sign-bad.log; \
		grep -q '^exit status [1-9]' $(FLICKER_UNIT)/sign-bad.log && \
		grep -q 'striped sites counted as dark' $(FLICKER_UNIT)/sign-bad.log

# Require the same test to fail with one idle cycle less than the walk needs
unit-flicker-short:
	mkdir -p $(FLICKER_UNIT)
	$(call flicker_build,132,7,short)
	{ $(FLICKER_UNIT)/short/tb; echo "exit status $$?"; } 2>&1 | tee $(FLICKER_UNIT)/short.log; \
		grep -q '^exit status [1-9]' $(FLICKER_UNIT)/short.log && \
		grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(FLICKER_UNIT)/short.log

# Block RAM and multiplier counts that the merge must synthesize to, and its LUTs and flip-flops
# counted as the resource script counts them (a carry cell as two LUTs, a distributed RAM as six).
# Out of context, release 1.0 synthesizes to 1,251 LUTs against the 1,165 that the resource script
# finds in the whole design, so the LUT limit is that count plus the growth limit of 116.
MERGE_DP16KD     := 12
MERGE_MULT18X18D := 9
MERGE_LUTS       ?= 1367
MERGE_FFS        ?= 1977

ooc-merge:
	mkdir -p $(MERGE_BUILD)/ooc-merge
	yosys -q -l $(MERGE_BUILD)/ooc-merge/synth.log -p "read_verilog -DSYNTHESIS $(MERGE_RTL); \
		synth_ecp5 -nowidelut -top hdr_merge -json $(MERGE_BUILD)/ooc-merge/hdr_merge.json; \
		tee -o $(MERGE_BUILD)/ooc-merge/stat.txt stat"
	grep -E "DP16KD|MULT18X18D|LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF" $(MERGE_BUILD)/ooc-merge/stat.txt
	grep -qE '^ +$(MERGE_DP16KD) +DP16KD$$' $(MERGE_BUILD)/ooc-merge/stat.txt
	grep -qE '^ +$(MERGE_MULT18X18D) +MULT18X18D$$' $(MERGE_BUILD)/ooc-merge/stat.txt
	awk '$$2 == "LUT4" { luts += $$1; seen++ } $$2 == "CCU2C" { luts += 2 * $$1; seen++ } \
		$$2 == "TRELLIS_DPR16X4" { luts += 6 * $$1 } $$2 == "TRELLIS_FF" { ffs = $$1; seen++ } \
		END { printf "ooc-merge: %d LUTs (limit %d), %d flip-flops (limit %d)\n", luts, $(MERGE_LUTS), ffs, $(MERGE_FFS); \
		exit !(seen == 3 && luts <= $(MERGE_LUTS) && ffs <= $(MERGE_FFS)) }' $(MERGE_BUILD)/ooc-merge/stat.txt
	$(call merge_pnr,$(MERGE_BUILD)/ooc-merge/hdr_merge)

# Stream the flicker scenes through the merge and check every plane value, select, active tile
# count and tile word against the model, frame by frame
MERGE_FLICKER    := $(MERGE_BUILD)/unit-merge-flicker
MERGE_FLICKER_TB := sim/unit/merge/tb_merge_flicker.v

$(MERGE_FLICKER)/tb/tb: $(MERGE_FLICKER_TB) sim/unit/merge/merge_harness.vh $(MERGE_RTL)
	mkdir -p $(MERGE_FLICKER)
	verilator $(MERGE_TB_FLAGS) --top-module tb_merge_flicker -Mdir $(MERGE_FLICKER)/tb -o tb $(MERGE_FLICKER_TB) $(MERGE_RTL)

$(MERGE_FLICKER)/%.bin: sim/unit/merge/flicker_vectors.py $(wildcard model/*.py)
	$(PYTHON) sim/unit/merge/flicker_vectors.py $* $@.part
	mv $@.part $@

unit-merge-flicker: $(MERGE_FLICKER)/tb/tb $(MERGE_FLICKER)/short.bin
	$(call merge_check,$< +vectors=$(MERGE_FLICKER)/short.bin,$(MERGE_FLICKER)/short.log)

# Require the testbench to fail on every broken copy of the tile map, by a comparison with the model
# or, for the collision copy, by the assertion on the tile words, and on vectors one idle cycle short
# of the least row blanking by the assertion on the walk
MERGE_FLICKER_MUTANTS := recurrence saturation clear dead_band gray collision
MERGE_FLICKER_OTHER   := $(filter-out rtl/merge/flicker_tiles.v,$(MERGE_RTL))
MERGE_FLICKER_FLAGS   := $(filter-out -j 4,$(MERGE_TB_FLAGS)) -j 1
merge_flicker_fails = { $(1); echo "exit status $$?"; } > $(2) 2>&1; tail -3 $(2); \
	grep -q '^exit status [1-9]' $(2) && grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(2) && \
	grep -q '$(3)' $(2) && echo "$(2): failed as required"

.PHONY: unit-merge-flicker-bad unit-merge-flicker-blanking unit-merge-flicker-full

unit-merge-flicker-bad: $(addprefix unit-merge-flicker-mutant-,$(MERGE_FLICKER_MUTANTS)) unit-merge-flicker-blanking

unit-merge-flicker-mutant-%: $(MERGE_FLICKER_TB) sim/unit/merge/merge_harness.vh $(MERGE_RTL) $(MERGE_FLICKER)/short.bin
	$(PYTHON) sim/unit/merge/flicker_mutants.py $* $(MERGE_FLICKER)/mutant-$*/flicker_tiles.v
	verilator $(MERGE_FLICKER_FLAGS) --top-module tb_merge_flicker -Mdir $(MERGE_FLICKER)/mutant-$* -o tb \
		$(MERGE_FLICKER_TB) $(MERGE_FLICKER_OTHER) $(MERGE_FLICKER)/mutant-$*/flicker_tiles.v \
		> $(MERGE_FLICKER)/mutant-$*/build.log 2>&1 || { tail -20 $(MERGE_FLICKER)/mutant-$*/build.log; exit 1; }
	$(call merge_flicker_fails,$(MERGE_FLICKER)/mutant-$*/tb +vectors=$(MERGE_FLICKER)/short.bin,$(MERGE_FLICKER)/mutant-$*.log,$(if $(filter collision,$*),read and written in one cycle,model [0-9a-f]))

unit-merge-flicker-blanking: $(MERGE_FLICKER)/tb/tb $(MERGE_FLICKER)/blanking.bin
	$(call merge_flicker_fails,$< +vectors=$(MERGE_FLICKER)/blanking.bin,$(MERGE_FLICKER)/blanking.log,walk still running)

# Run twelve frames of the 100 Hz LEDs at 1,920 x 1,080 with the master line and frame blanking,
# outside CI
unit-merge-flicker-full: $(MERGE_FLICKER)/tb/tb $(MERGE_FLICKER)/full.bin
	$(call merge_check,$< +vectors=$(MERGE_FLICKER)/full.bin,$(MERGE_FLICKER)/full.log)
