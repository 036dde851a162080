# Release 1.1: the keep-all ECO on release 1.0's routed block

.PHONY: eco1-src eco1-synth eco1 bench-eco1 eco1-picture eco1-compare

ECO1_PATCH = eco/eco1.patch
ECO1_SRC = build/eco1/src
ECO1_BUILD = $(abspath build/fmc_top_eco1)
ECO1_DESIGN = designs/fmc_top_eco1.json
ECO1_COPIED = rtl tb model tests/cases/top/more_cases.py tests/cases/top/README.rst

# Apply the patch to a copy of the sources and build its vectors
# The copy is made again only when the patch or a copied file changes.
eco1-src:
	@mkdir -p build/eco1
	@hash=$$( { cat $(ECO1_PATCH); find $(ECO1_COPIED) -type f | sort | xargs cat; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f build/eco1/src.stamp ] && [ "$$(cat build/eco1/src.stamp)" = "$$hash" ]; then \
	  echo "[eco1-src] inputs unchanged, $(ECO1_SRC) kept"; \
	else \
	  echo "[eco1-src] copying the sources and applying $(ECO1_PATCH)"; \
	  rm -rf $(ECO1_SRC) build/eco1/src.stamp && mkdir -p $(ECO1_SRC)/tests/cases/top && \
	  cp -r rtl tb model $(ECO1_SRC)/ && \
	  cp tests/cases/top/more_cases.py tests/cases/top/README.rst $(ECO1_SRC)/tests/cases/top/ && \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH) && \
	  python3 $(ECO1_SRC)/tests/cases/top/more_cases.py > build/eco1/cases.log && \
	  echo $$hash > build/eco1/src.stamp; \
	fi

# Synthesize the patched top as release 1.0's top was synthesized
ECO1_VERILOG = $(abspath $(filter-out %/fmc_group.sv,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO1_DESIGN))))
eco1-synth: eco1-src
	@$(MAKE) --no-print-directory -f flow/fmc_group_back.mk GROUP_STAGE_MAKE=1 group-views
	@$(MAKE) --no-print-directory -f flow/fmc_top.mk TOP_STAGE_MAKE=1 TOP_BUILD=$(ECO1_BUILD) \
	  TOP_DESIGN=$(abspath $(ECO1_DESIGN)) VERILOG_FILES="$(ECO1_VERILOG)" top-synth

# Build release 1.0's block, then apply the ECO to its routed database
eco1: eco1-synth top-finish
	@$(MAKE) --no-print-directory -f flow/fmc_top_eco1.mk eco1-finish

# Function of release 1.1: lock, design, bench and coverage of the patched sources
# Its mutants run with the whole sign-off of the ECO configuration.
bench-eco1: eco1-src
	signoff run signoff/fmc_top_eco1.toml --only lock,design,bench,coverage --out build/ci/eco1-bench

# Draw the ECO'd block into runs/
eco1-picture: eco1
	@$(MAKE) --no-print-directory -f flow/fmc_top_eco1.mk eco1-picture

# Before-and-after tables of the ECO into runs/
# Release 1.0's side reads its sign-off and check outputs, release 1.1's the
# outputs of make eco1-checks.
eco1-compare:
	python3 scripts/eco_compare.py --before build/signoff/fmc_top --after build/signoff/fmc_top_eco1 \
	  --before-trees build/reports/flat/flat_clock_tree.txt --after-trees $(ECO1_CHECK_OUT)/flat/flat_clock_tree.txt \
	  --before-em build/reports/em/fmc_top/em_check.rpt --after-em $(ECO1_CHECK_OUT)/em/fmc_top/em_check.rpt \
	  --title "Release 1.1 ECO: before and after" --out runs/eco1_before_after.rst
