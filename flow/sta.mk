# Clock skew and clock-domain crossing reports of a routed whole-design run

SEED_DIR = $(TOP_BUILD)/seed$(SEED)

.PHONY: skew-report cdc-report sta-reports sta-reports-bad skew-report-bad cdc-report-bad

# Walk the routed clock trees inside nextpnr, then check skew, STOP windows and unrouted sinks
skew-report:
	@test -f $(SEED_DIR)/routed.json -a -f $(SEED_DIR)/report.json -a -f $(SEED_DIR)/pnr.log \
		|| { echo "skew-report: $(SEED_DIR) holds no routed run, run make pnr SEED=$(SEED) first"; exit 1; }
	@echo "skew-report: loading $(SEED_DIR)/routed.json into nextpnr"
	IO_CLOCK_JSON=$(SEED_DIR)/clocks.json nextpnr-ecp5 $(DEVICE) --json $(SEED_DIR)/routed.json --lpf $(LPF) \
		--run scripts/io_check_report.py -l $(SEED_DIR)/skew_nextpnr.log > /dev/null
	python3 scripts/io_check_report.py --whole-design $(SEED_DIR)/clocks.json $(SEED_DIR)/report.json \
		$(SEED_DIR)/pnr.log > $(SEED_DIR)/skew.txt; status=$$?; cat $(SEED_DIR)/skew.txt; exit $$status

# List every crossing path with its bound from the specification's table
cdc-report:
	python3 scripts/cdc_report.py $(SEED_DIR) --output $(SEED_DIR)/cdc.md

# Both reports on every seed of make full, going on after a failure
sta-reports:
	status=0; for seed in $(SEEDS); do \
		$(MAKE) skew-report SEED=$$seed || status=1; \
		$(MAKE) cdc-report SEED=$$seed || status=1; \
	done; exit $$status

# Each report on a bad copy of its input must fail with the planted fault
sta-reports-bad: skew-report-bad cdc-report-bad

skew-report-bad:
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
		[g.update(eclk_ps=[1500, 1500]) for g in d['gearboxes'] if g['iologic'].startswith('cam1_tx_data[0]')]; \
		[g.update(sclk_ps=[1400, 1400]) for g in d['gearboxes'] if g['iologic'].startswith('cam2_rx_data[1]')]; \
		json.dump(d, open(sys.argv[2], 'w'))" $(SEED_DIR)/clocks.json $(SEED_DIR)/broken_clocks.json
	! python3 scripts/io_check_report.py --whole-design $(SEED_DIR)/broken_clocks.json $(SEED_DIR)/report.json \
		$(SEED_DIR)/pnr.log > $(SEED_DIR)/broken_skew.txt
	grep -E '^cam(1_tx_data\[0\]|2_rx_data\[1\]).* MISS$$' $(SEED_DIR)/broken_skew.txt
	test $$(grep -cE '^cam(1_tx_data\[0\]|2_rx_data\[1\]).* MISS$$' $(SEED_DIR)/broken_skew.txt) -eq 2
	@echo "skew-report-bad: the two edited gearboxes failed as they must"

# A tightened bound, a row without a bound, a crossing left out of the list and one without evidence
cdc-report-bad:
	! python3 scripts/cdc_report.py $(SEED_DIR) --bound-scale 0.2 --output $(SEED_DIR)/broken_bound.md
	grep 'FAIL line strobe toggle (core line strobe to tx \*i\*): FAIL, [0-9]* over the bound' $(SEED_DIR)/broken_bound.md
	sed -e '/^   \* - rx clock present to core/,/^   \* - /{/^     - toggle to its first flop/s/.*/     - none/}' \
		doc/specification.rst > $(SEED_DIR)/broken_specification.rst
	! python3 scripts/cdc_report.py $(SEED_DIR) --spec $(SEED_DIR)/broken_specification.rst \
		--drop-crossing "relock request toggle" --output $(SEED_DIR)/broken_table.md
	grep -q 'FAIL clock-present toggle (rx clock present to core): FAIL, the table gives no bound' \
		$(SEED_DIR)/broken_table.md
	grep -q 'FAIL 4 crossing paths match no crossing of the table' $(SEED_DIR)/broken_table.md
	! python3 scripts/cdc_report.py $(SEED_DIR) --open-crossing H_ACTIVE --output $(SEED_DIR)/broken_open.md
	grep -q 'FAIL H_ACTIVE (``H_ACTIVE`` to tx \*i\*): open' $(SEED_DIR)/broken_open.md
	@echo "cdc-report-bad: the tightened bound, the row without a bound, the unlisted crossing and the crossing" \
		"without evidence failed as they must"
