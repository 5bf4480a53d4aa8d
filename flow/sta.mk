# Clock skew and clock-domain crossing reports of a routed whole-design run

SEED_DIR = $(TOP_BUILD)/seed$(SEED)

.PHONY: skew-report cdc-report io-timing sta-reports sta-reports-bad skew-report-bad cdc-report-bad io-timing-bad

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

# Routed delays at every pin for the interface budgets, with the skew report's clock arrivals
io-timing:
	python3 scripts/io_timing.py $(SEED_DIR) --output $(SEED_DIR)/io_timing.md

# Every report on every seed of make full, going on after a failure
sta-reports:
	status=0; for seed in $(SEEDS); do \
		$(MAKE) skew-report SEED=$$seed || status=1; \
		$(MAKE) cdc-report SEED=$$seed || status=1; \
		$(MAKE) io-timing SEED=$$seed || status=1; \
		$(MAKE) placement-report SEED=$$seed || status=1; \
	done; exit $$status

# Each report on a bad copy of its input must fail with the planted fault
sta-reports-bad: skew-report-bad cdc-report-bad io-timing-bad placement-report-bad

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

# A tightened bound, a row without a bound, a crossing left out of the list, one without evidence and an
# H_ACTIVE check window that differs from the table
cdc-report-bad:
	! python3 scripts/cdc_report.py $(SEED_DIR) --bound-scale 0.2 --output $(SEED_DIR)/broken_bound.md
	grep -E 'FAIL .*: FAIL, [0-9]+ over the bound$$' $(SEED_DIR)/broken_bound.md
	sed -e '/^   \* - rx clock present to core/,/^   \* - /{/^     - toggle to its first flop/s/.*/     - none/}' \
		doc/specification.rst > $(SEED_DIR)/broken_specification.rst
	! python3 scripts/cdc_report.py $(SEED_DIR) --spec $(SEED_DIR)/broken_specification.rst \
		--drop-crossing "relock request toggle" --output $(SEED_DIR)/broken_table.md
	grep -q 'FAIL clock-present toggle (rx clock present to core): FAIL, the table gives no bound' \
		$(SEED_DIR)/broken_table.md
	grep -q 'FAIL 4 crossing paths match no crossing of the table' $(SEED_DIR)/broken_table.md
	! python3 scripts/cdc_report.py $(SEED_DIR) --open-crossing H_ACTIVE --output $(SEED_DIR)/broken_open.md
	grep -q 'FAIL H_ACTIVE (``H_ACTIVE`` to tx \*i\*): open' $(SEED_DIR)/broken_open.md
	sed -e 's/H_ACTIVE_STATIC_NS = [0-9]*;/H_ACTIVE_STATIC_NS = 3000;/' sim/tb/tb_top.v > $(SEED_DIR)/broken_tb_top.v
	! python3 scripts/cdc_report.py $(SEED_DIR) --testbench $(SEED_DIR)/broken_tb_top.v --output $(SEED_DIR)/broken_window.md
	grep -q 'FAIL H_ACTIVE (``H_ACTIVE`` to tx \*i\*): FAIL, the table states 2946.000 ns' $(SEED_DIR)/broken_window.md
	@echo "cdc-report-bad: the tightened bound, the row without a bound, the unlisted crossing, the crossing" \
		"without evidence and the H_ACTIVE window that differs from the table failed as they must"

# A link net without its routing, a run without its report and a late forwarded clock
IO_BAD_DIR = $(SEED_DIR)/broken_io
io-timing-bad:
	rm -rf $(IO_BAD_DIR) && mkdir -p $(IO_BAD_DIR)/unrouted $(IO_BAD_DIR)/no_report $(IO_BAD_DIR)/late_clock
	for name in routed.json report.json pnr.log clocks.json; do \
		ln -s $(abspath $(SEED_DIR))/$$name $(IO_BAD_DIR)/no_report/$$name; \
		ln -s $(abspath $(SEED_DIR))/$$name $(IO_BAD_DIR)/late_clock/$$name; \
	done
	for name in report.json pnr.log clocks.json; do \
		ln -s $(abspath $(SEED_DIR))/$$name $(IO_BAD_DIR)/unrouted/$$name; \
	done
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
		top = [m for m in d['modules'].values() if 'top' in m.get('attributes', {})][0]; \
		bits = top['netnames']['cam1_tx_data[0]\$$TRELLIS_IO_OUT']['bits']; \
		[n['attributes'].pop('ROUTING', None) for n in top['netnames'].values() if n['bits'] == bits]; \
		json.dump(d, open(sys.argv[2], 'w'))" $(SEED_DIR)/routed.json $(IO_BAD_DIR)/unrouted/routed.json
	! python3 scripts/io_timing.py $(IO_BAD_DIR)/unrouted --output $(IO_BAD_DIR)/unrouted.md > $(IO_BAD_DIR)/unrouted.txt
	grep 'FAIL net cam1_tx_data\[0\]$$TRELLIS_IO_OUT has no routing' $(IO_BAD_DIR)/unrouted.txt
	rm $(IO_BAD_DIR)/no_report/report.json
	! python3 scripts/io_timing.py $(IO_BAD_DIR)/no_report --output $(IO_BAD_DIR)/no_report.md > $(IO_BAD_DIR)/no_report.txt
	grep 'FAIL report .*no_report/report.json is missing' $(IO_BAD_DIR)/no_report.txt
	rm $(IO_BAD_DIR)/late_clock/clocks.json
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
		[g.update(eclk_ps=[g['eclk_ps'][0] + 300, g['eclk_ps'][1] + 300]) for g in d['gearboxes'] \
		 if g['iologic'].startswith('cam2_tx_clk')]; \
		json.dump(d, open(sys.argv[2], 'w'))" $(SEED_DIR)/clocks.json $(IO_BAD_DIR)/late_clock/clocks.json
	! python3 scripts/io_timing.py $(IO_BAD_DIR)/late_clock --output $(IO_BAD_DIR)/late_clock.md > $(IO_BAD_DIR)/late_clock.txt
	grep 'FAIL camera 2 output clock-to-data skew: 0.300 ns, over the allowance of 0.100 ns' $(IO_BAD_DIR)/late_clock.txt
	test $$(grep -c 'FAIL camera' $(IO_BAD_DIR)/late_clock.txt) -eq 1
	@echo "io-timing-bad: the unrouted net, the missing report and the late clock failed as they must"

# Placement of each camera against the floorplan regions, with the device's sites from nextpnr
.PHONY: placement-sites placement-report placement-report-bad

placement-sites:
	PLACEMENT_SITES=$(SEED_DIR)/sites.json nextpnr-ecp5 $(DEVICE) --run scripts/placement_report.py \
		-l $(SEED_DIR)/sites_nextpnr.log > /dev/null

placement-report: placement-sites
	python3 scripts/placement_report.py $(SEED_DIR)/routed.json --sites $(SEED_DIR)/sites.json \
		--output $(SEED_DIR)/placement.md

# A missing design, an unplaced cell, a camera with no cells, and a block RAM, a multiplier's
# flip-flop and a STOP flip-flop moved out of their regions must each fail. The seed's own failures,
# if any, are taken out first, so the planted faults run and count whatever the seed's result.
PLACEMENT_BAD = $(SEED_DIR)/broken_placement
PLACEMENT_EDIT = import json, sys; d = json.load(open(sys.argv[1])); \
	cells = next(m for m in d['modules'].values() if m['attributes'].get('top'))['cells']; \
	first = lambda prefix, kind: min(n for n, c in cells.items() if n.startswith(prefix) and c['type'] == kind)

placement-report-bad: placement-sites
	python3 scripts/placement_report.py $(SEED_DIR)/routed.json --sites $(SEED_DIR)/sites.json \
		--output $(PLACEMENT_BAD)_seed.md > $(PLACEMENT_BAD)_seed.txt || true
	grep '^- FAIL ' $(PLACEMENT_BAD)_seed.md > $(PLACEMENT_BAD)_own.txt || true
	@echo "placement-report-bad: the seed itself has $$(grep -c . $(PLACEMENT_BAD)_own.txt) failure lines"
	! python3 scripts/placement_report.py $(SEED_DIR)/missing.json --sites $(SEED_DIR)/sites.json \
		--output $(PLACEMENT_BAD).md > $(PLACEMENT_BAD).txt
	grep 'FAIL placed design .*missing.json not found' $(PLACEMENT_BAD).txt
	python3 -c "$(PLACEMENT_EDIT); del cells[first('gen_camera[2].', 'TRELLIS_FF')]['attributes']['NEXTPNR_BEL']; \
		json.dump(d, open(sys.argv[2], 'w'))" $(SEED_DIR)/routed.json $(PLACEMENT_BAD).json
	! python3 scripts/placement_report.py $(PLACEMENT_BAD).json --sites $(SEED_DIR)/sites.json \
		--output $(PLACEMENT_BAD).md > $(PLACEMENT_BAD).txt
	grep 'FAIL 1 cells have no placement, first gen_camera\[2\]' $(PLACEMENT_BAD).txt
	python3 -c "$(PLACEMENT_EDIT); json.dump({'modules': {'top': {'attributes': {'top': '1'}, \
		'cells': {n.replace('gen_camera[3].', 'gen_camera[7].'): c for n, c in cells.items()}}}}, \
		open(sys.argv[2], 'w'))" $(SEED_DIR)/routed.json $(PLACEMENT_BAD).json
	! python3 scripts/placement_report.py $(PLACEMENT_BAD).json --sites $(SEED_DIR)/sites.json \
		--output $(PLACEMENT_BAD).md > $(PLACEMENT_BAD).txt
	grep 'FAIL camera 3 has no cells' $(PLACEMENT_BAD).txt
	grep 'FAIL camera 7 has cells but no region' $(PLACEMENT_BAD).txt
	python3 -c "$(PLACEMENT_EDIT); \
		cells[first('gen_camera[0].', 'DP16KD')]['attributes']['NEXTPNR_BEL'] = 'X116/Y70/EBR0'; \
		cells[first('gen_camera[1].channel.tx_sequencer.eclk_stop', 'TRELLIS_FF')]['attributes']['NEXTPNR_BEL'] \
		= 'X30/Y47/SLICEA.FF0'; \
		operands = {bit for port, bits in cells[first('gen_camera[3].channel.recon.', 'MULT18X18D')]['connections'].items() \
		            if port[0] in 'AB' and port[1:].isdigit() for bit in bits}; \
		cells[min(n for n, c in cells.items() if c['type'] == 'TRELLIS_FF' and c['connections']['Q'][0] in operands)] \
		['attributes']['NEXTPNR_BEL'] = 'X100/Y80/SLICEA.FF0'; \
		json.dump(d, open(sys.argv[2], 'w'))" $(SEED_DIR)/routed.json $(PLACEMENT_BAD).json
	! python3 scripts/placement_report.py $(PLACEMENT_BAD).json --sites $(SEED_DIR)/sites.json \
		--output $(PLACEMENT_BAD).md > $(PLACEMENT_BAD).txt
	grep '^- FAIL ' $(PLACEMENT_BAD).md | grep -v -x -F -f $(PLACEMENT_BAD)_own.txt > $(PLACEMENT_BAD)_planted.txt || true
	cat $(PLACEMENT_BAD)_planted.txt
	grep -q 'FAIL camera 0 DP16KD gen_camera\[0\].* at X116/Y70 is outside its region camera0' $(PLACEMENT_BAD)_planted.txt
	grep -q 'FAIL camera 3 TRELLIS_FF gen_camera\[3\].* at X100/Y80 is outside its region right_lower' \
		$(PLACEMENT_BAD)_planted.txt
	grep -q 'FAIL STOP flip-flop gen_camera\[1\].* at X30/Y47 is outside the left STOP region' $(PLACEMENT_BAD)_planted.txt
	test $$(grep -c . $(PLACEMENT_BAD)_planted.txt) -eq 3
	rm -f $(PLACEMENT_BAD).json
	@echo "placement-report-bad: the missing design, the unplaced cell, the empty camera and the three moved cells" \
		"failed as they must"
