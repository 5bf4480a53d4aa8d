# Planted bugs

MUTANT_BUILD := $(BUILD)/mutants
MUTANT_TABLE := tests/mutations.csv
MUTANT_JOBS  ?= 12
DRAW_RTL     ?= 1
DRAW_FLOW    ?= 0
DRAW_FILES   ?=
DRAW_SINCE   ?=

.PHONY: mutants mutants-draw mutants-lookup ci-mutants full-mutants

# Append rows to the table, which is then committed on its own before any run. DRAW_FILES and
# DRAW_SINCE limit the RTL rows to some files and to the lines changed after a commit.
mutants-draw:
	$(PYTHON) scripts/mutation/draw.py --table $(MUTANT_TABLE) --build $(MUTANT_BUILD) \
		--rtl $(DRAW_RTL) --flow $(DRAW_FLOW) $(if $(DRAW_FILES),--files $(DRAW_FILES)) \
		$(if $(DRAW_SINCE),--since $(DRAW_SINCE))

# Every active row in its own copy of the repository, side by side
mutants:
	$(PYTHON) scripts/mutation/run.py --table $(MUTANT_TABLE) --build $(MUTANT_BUILD) --jobs $(MUTANT_JOBS)

# Rows whose text is absent or repeated must be stale before anything runs
mutants-lookup:
	$(PYTHON) scripts/mutation/lookup_check.py

ci-mutants: mutants-lookup mutants

# Rows whose checks are top-level cases, a Verilator build and a run of several minutes each for the
# clean copy and again for the fault, which CI has no time for
FULL_MUTANT_JOBS ?= 4

full-mutants: mutants-lookup
	$(PYTHON) scripts/mutation/run.py --table $(MUTANT_TABLE) --build $(BUILD)/mutants-full \
		--jobs $(FULL_MUTANT_JOBS) --status full
