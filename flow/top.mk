# Whole-design lint, synthesis, packing and place and route

TOP        ?= panay_isp_top
DEVICE     := --85k --package CABGA756 --speed 8
LPF        := constraints/panay_isp.lpf
SEED       ?= 1
TOP_BUILD  := $(BUILD)/top
RTL_SOURCES := $(sort $(filter-out rtl/top/io_check_top.v,$(wildcard rtl/*/*.v)))
RTL_INCLUDES := $(addprefix -I,$(sort $(dir $(RTL_SOURCES))))
ECP5_MODELS := $(filter-out %_tb.v,$(wildcard sim/ecp5/*.v))

.PHONY: lint docs-check synth pack pnr pnr-seeds bitstream ci full FORCE

lint:
	@echo "lint: verilator --lint-only -Wall on $(words $(RTL_SOURCES)) files"
	verilator --lint-only -Wall --timing $(RTL_INCLUDES) --top-module $(TOP) \
		flow/lint.vlt $(ECP5_MODELS) $(RTL_SOURCES)

# Rebuild on a change of content, not of date, so that a fresh checkout reuses build/
$(TOP_BUILD)/synth.stamp: FORCE
	@python3 scripts/stamp.py $@ $(RTL_SOURCES) $(wildcard rtl/tables/*.hex) rtl/ctrl/regmap.vh flow/synth.tcl

$(TOP_BUILD)/pnr.stamp: FORCE
	@python3 scripts/stamp.py $@ $(LPF) flow/floorplan.py flow/route_clocks.py

FORCE:

$(TOP_BUILD)/synth.json: $(TOP_BUILD)/synth.stamp
	mkdir -p $(TOP_BUILD)
	TOP=$(TOP) OUT=$(TOP_BUILD) SOURCES="$(RTL_SOURCES)" yosys -q -l $(TOP_BUILD)/synth.log -c flow/synth.tcl
	python3 scripts/check_synth.py $(TOP_BUILD)/synth.log

# Release 1.0's merge (1,165 LUTs, 1,798 flip-flops, 11 block RAMs, 9 multipliers) plus a tenth
MERGE_LIMIT := 1281,1977,12,9

synth: $(TOP_BUILD)/synth.json
	python3 scripts/unit_resources.py $< --out $(TOP_BUILD)/unit_resources.md --merge-limit $(MERGE_LIMIT)

# The growth check must refuse a limit that the netlist exceeds
synth-limit-bad: $(TOP_BUILD)/synth.json
	! python3 scripts/unit_resources.py $< --merge-limit 1200,1977,12,9

pack: $(TOP_BUILD)/synth.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only -l $(TOP_BUILD)/pack.log
	python3 scripts/check_pack.py $(TOP_BUILD)/pack.log

# nextpnr 0.11 leaves two of the ten global clocks unrouted; route_clocks.py
# routes them after routing and then writes them into routed.json (doc/clocks.rst)
$(TOP_BUILD)/seed%/routed.config: $(TOP_BUILD)/synth.json $(TOP_BUILD)/pnr.stamp
	mkdir -p $(TOP_BUILD)/seed$*
	CLOCK_ROUTES=$(TOP_BUILD)/seed$*/clock_routes.json \
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --seed $* \
		--pre-place flow/floorplan.py --pre-route flow/floorplan.py --post-route flow/route_clocks.py \
		--textcfg $@.tmp --write $(TOP_BUILD)/seed$*/routed.json \
		--report $(TOP_BUILD)/seed$*/report.json --detailed-timing-report \
		-l $(TOP_BUILD)/seed$*/pnr.log > $(TOP_BUILD)/seed$*/stdout.txt 2>&1; routed=$$?; \
	python3 flow/route_clocks.py $(TOP_BUILD)/seed$*/clock_routes.json $(TOP_BUILD)/seed$*/routed.json \
		&& test $$routed -eq 0
	mv $@.tmp $@

pnr: $(TOP_BUILD)/seed$(SEED)/routed.config
	python3 scripts/timing_summary.py $(TOP_BUILD)/seed$(SEED)

# Committed seed and three others, side by side (nextpnr uses one core)
SEEDS := 1 2 3 4

pnr-seeds: $(TOP_BUILD)/synth.json
	$(MAKE) -j4 $(foreach seed,$(SEEDS),$(TOP_BUILD)/seed$(seed)/routed.config)
	status=0; for seed in $(SEEDS); do python3 scripts/timing_summary.py $(TOP_BUILD)/seed$$seed \
		> $(TOP_BUILD)/seed$$seed/summary.md || status=1; tail -1 $(TOP_BUILD)/seed$$seed/summary.md; done; exit $$status

bitstream: $(TOP_BUILD)/seed$(SEED)/routed.config
	ecppack --compress $< $(TOP_BUILD)/seed$(SEED)/$(TOP).bit

# Full-size results from committed files, outside CI. The simulators that several stages share and
# the netlist are built first, then every stage runs side by side within FULL_JOBS jobs, each into
# build/full/<stage>.log, and build/full/summary.md gives each stage's result and wall time.
FULL_JOBS   ?= 12
FULL_LOGS   := $(BUILD)/full
FULL_SHARED := $(TB_BUILD)/rtl/tb_sim $(TBE_SIM) $(TBC_SIM) $(TOP_BUILD)/synth.json
FULL_STAGES := tb-full-length place-and-route tb-netlist unit-merge-flicker-full tb-bringup tb-bringup-long-blanking \
	tb-relock-long-frame tb-relock-long-frame-broken tb-least-tx-cycle tb-coverage tb-stats tb-stats-negative tb-ctrl \
	tb-geometry tb-geometry-negative tb-geometry-fsync-broken \
	tb-events tb-events-negative tb-reload-broken tb-restart-status-broken tb-full-line tb-r2 \
	tb-bringup-negative tb-bit-order-negative unit-loader-late tb-hactive-broken-hold sim-4state model-report \
	model-vectors tb-flicker_mixed tb-flicker_enable tb-flicker-relock-broken flicker-report full-mutants \
	tb-flicker_count_one tb-tx-underrun-reset tb-mode-broken tb-bad_rows tb-link-broken

.PHONY: place-and-route $(addprefix full-stage-,$(FULL_STAGES))

# Seeds, their reports, the reports' bad inputs and the committed seed's bitstream, going on after a
# miss
place-and-route: $(TOP_BUILD)/synth.json
	$(MAKE) synth; synthesized=$$?; $(MAKE) pnr-seeds; routed=$$?; $(MAKE) sta-reports; reports=$$?; \
		$(MAKE) sta-reports-bad SEED=$(SEED); planted=$$?; $(MAKE) bitstream; packed=$$?; \
		echo "place-and-route: synth $$synthesized, seeds $$routed, reports $$reports, bad inputs $$planted," \
			"bitstream $$packed (0 passed)"; \
		test $$synthesized -eq 0 -a $$routed -eq 0 -a $$reports -eq 0 -a $$planted -eq 0 -a $$packed -eq 0

full:
	@rm -rf $(FULL_LOGS) && mkdir -p $(FULL_LOGS)
	@tree=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
		git diff --quiet HEAD 2>/dev/null || tree="$$tree with uncommitted changes"; \
		echo "full: commit $$tree, started $$(date -u '+%Y-%m-%d %H:%M') UTC" | tee $(FULL_LOGS)/summary.md
	@start=$$(date +%s); \
		if $(MAKE) -k -j$(FULL_JOBS) $(FULL_SHARED) > $(FULL_LOGS)/shared.log 2>&1; then \
			echo "full: shared builds passed in $$(( $$(date +%s) - start )) s" | tee -a $(FULL_LOGS)/summary.md; \
		else echo "full: shared builds FAILED, see $(FULL_LOGS)/shared.log" | tee -a $(FULL_LOGS)/summary.md; fi
	@start=$$(date +%s); $(MAKE) -k -j$(FULL_JOBS) $(addprefix full-stage-,$(FULL_STAGES)); \
		passed=0; failed=0; for stage in $(FULL_STAGES); do \
			if [ -e $(FULL_LOGS)/$$stage.passed ]; then passed=$$((passed + 1)); \
			else failed=$$((failed + 1)); fi; \
		done; \
		echo "full: $$passed stages passed, $$failed failed in $$(( $$(date +%s) - start )) s" \
			| tee -a $(FULL_LOGS)/summary.md; test $$failed -eq 0

$(addprefix full-stage-,$(FULL_STAGES)): full-stage-%:
	@echo "full: stage $* started"; start=$$(date +%s); \
	if $(MAKE) $* > $(FULL_LOGS)/$*.log 2>&1; then \
		touch $(FULL_LOGS)/$*.passed; \
		echo "full: stage $* passed in $$(( $$(date +%s) - start )) s" | tee -a $(FULL_LOGS)/summary.md; \
	else \
		echo "full: stage $* FAILED after $$(( $$(date +%s) - start )) s, see $(FULL_LOGS)/$*.log" \
			| tee -a $(FULL_LOGS)/summary.md; \
		tail -30 $(FULL_LOGS)/$*.log; exit 1; \
	fi

# Continuous integration: lint, unit and model tests, planted bugs, top-level testbench, synthesis
# and packing. The stages run side by side, each into its own log, and CI_JOBS bounds the jobs of
# all of them together through make's job server. They start longest first, and packing reads the
# synthesis result, so it waits.
CI_STAGES := synth pack synth-limit-bad tb-ci test ci-mutants lint docs-check
CI_JOBS   ?= 4
CI_LOGS   := $(BUILD)/ci

# The planted bugs run from a script outside the job server, so they go one at a time
CI_MUTANT_JOBS ?= 1

.PHONY: $(addprefix ci-stage-,$(CI_STAGES))

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); $(MAKE) -k -j$(CI_JOBS) $(addprefix ci-stage-,$(CI_STAGES)); \
		passed=0; failed=0; for stage in $(CI_STAGES); do \
			if [ -e $(CI_LOGS)/$$stage.passed ]; then passed=$$((passed + 1)); \
			else failed=$$((failed + 1)); echo "ci: stage $$stage did not pass, see $(CI_LOGS)/$$stage.log"; fi; \
		done; \
		echo "ci stages: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; test $$failed -eq 0

ci-stage-pack ci-stage-synth-limit-bad: ci-stage-synth

$(addprefix ci-stage-,$(CI_STAGES)): ci-stage-%:
	@echo "ci: stage $* started"; start=$$(date +%s); \
	if $(MAKE) $* MUTANT_JOBS=$(CI_MUTANT_JOBS) > $(CI_LOGS)/$*.log 2>&1; then \
		touch $(CI_LOGS)/$*.passed; echo "ci: stage $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "ci: stage $* FAILED after $$(( $$(date +%s) - start )) s, end of $(CI_LOGS)/$*.log:"; \
		tail -30 $(CI_LOGS)/$*.log; exit 1; \
	fi

docs-check:
	python3 scripts/check_docs.py doc
