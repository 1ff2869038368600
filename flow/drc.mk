# Full-die DRC: sign-off's drc draws a fifth of the die's windows on each seed, so seeds are
# added until their windows cover the whole die

DRC_SEEDS_DIR ?= $(FLOW_DIR)/drc_seeds
DRC_COVER_REPORT ?= $(REPORTS_DIR)/drc_cover.txt
# The seeds whose windows covered 192 of the 231 windows of release 1.1's die
DRC_SEEDS ?= 1 25 16 6 18 20 8 23 28 3 5 30 33 7 10 11 17 21
DRC_SEED_BUDGET ?= 18
# With DRC_PLAN = N, seeds 1 to N are probed for the windows that they draw and only a set that
# covers the die runs in full
DRC_PLAN ?= 0
# One core a run and three runs at once; a run peaks at about 2.6 GB
DRC_JOBS ?= 3
DRC_THREADS ?= 1
DRC_COVER = $(PYTHON_EXE) flow/drc_cover.py --config signoff/lart_900.toml --report $(DRC_COVER_REPORT)

.PHONY: drc-cover check-drc-cover-cases

drc-cover:
	@for file in $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds; do \
	  test -f $$file || { echo "drc-cover: $$file is missing" >&2; exit 1; }; done
	$(DRC_COVER) --flow $(FLOW_DIR) --out $(DRC_SEEDS_DIR) --seeds $(DRC_SEEDS) --budget $(DRC_SEED_BUDGET) \
	  --jobs $(DRC_JOBS) --threads $(DRC_THREADS) --plan $(DRC_PLAN)

# Run folders that must fail, each with the lines that its report must give
check-drc-cover-cases:
	@mkdir -p build/cases
	@for case in tests/cases/drc_cover/*/; do \
	  name=$$(basename $$case); \
	  if $(PYTHON_EXE) flow/drc_cover.py --tally $$case --report build/cases/drc_cover_$$name.txt > /dev/null; then \
	    echo "check-drc-cover-cases: $$name passed, a failure was expected" >&2; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -qxF -- "$$line" build/cases/drc_cover_$$name.txt || { \
	      echo "check-drc-cover-cases: $$name lacks '$$line'" >&2; exit 1; }; \
	  done < $$case/expected.txt || exit 1; \
	  echo "check-drc-cover-cases: $$name failed as expected"; \
	done
