# Bit-exact model, default tables, test cases and the merge accuracy report

MODEL_BUILD := $(BUILD)/model
MODEL_CASES := smoke dropped_row
MODEL_BUILD_CASES := smoke full_line r2_blanking dropped_row

.PHONY: tables tables-check model-smoke model-cases model-cases-check model-vectors model-report \
	flicker-report flicker-report-bad flicker-test-bad

tables:
	$(PYTHON) -m model.tables --out rtl/tables

tables-check:
	$(PYTHON) -m model.tables --check rtl/tables

model-smoke:
	$(PYTHON) -m model.smoke

model-cases:
	for name in $(MODEL_CASES); do $(PYTHON) -m model.vectors --case $$name --out tests/cases/$$name || exit 1; done

model-cases-check:
	for name in $(MODEL_CASES); do $(PYTHON) -m model.vectors --case $$name --check tests/cases/$$name || exit 1; done

model-vectors:
	for name in $(MODEL_BUILD_CASES); do \
		$(PYTHON) -m model.vectors --case $$name --out $(MODEL_BUILD)/cases/$$name || exit 1; done

model-report:
	$(PYTHON) -m model.report --out $(MODEL_BUILD)/report

# LED-flicker scenes through the detector and the merge
FLICKER_JOBS ?= 6

flicker-report:
	$(PYTHON) -m model.flicker_report --jobs $(FLICKER_JOBS) --out $(MODEL_BUILD)/flicker

# Expect exit status 1 and the LED named, because the 16 x 16 LED "third" cannot reach a COUNT of 511
flicker-report-bad:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -m model.flicker_report --jobs $(FLICKER_JOBS) --scenes led_100 --spd 20 --frames 12 --margin 16 \
		--count 511 --out $(MODEL_BUILD)/flicker-bad > $(MODEL_BUILD)/flicker-bad.log 2>&1; \
		status=$$?; cat $(MODEL_BUILD)/flicker-bad.log; \
		if [ $$status -ne 1 ] || ! grep -q "MISS led_100 (20.0 ms), LED third: tile" $(MODEL_BUILD)/flicker-bad.log; then \
			echo "flicker-report-bad: FAIL, exit status $$status without the expected miss"; exit 1; fi; \
		echo "flicker-report-bad: PASS, COUNT 511 caught"

# Every broken copy of the model listed in tests/model/test_flicker.py must fail one of its tests
flicker-test-bad:
	PYTHONPATH=. $(PYTHON) tests/model/test_flicker.py $(MODEL_BUILD)/flicker-mutants

test: tables-check model-smoke model-cases-check flicker-report-bad flicker-test-bad
