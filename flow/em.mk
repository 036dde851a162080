# DC electromigration check of the supply grids

.PHONY: em-check em-check-faults

EM_SECONDS ?= 1800
EM_CHECK = timeout $(EM_SECONDS) openroad -python -exit -no_splash -no_init -threads 4 scripts/em_check.py

# Each level's sign-off currents against its own routed layout
# Both levels always run, and the target fails at the end if either did.
em-check:
	@failed=0; \
	for level in fmc_group fmc_top; do \
	  echo "== em-check $$level"; \
	  $(EM_CHECK) $$level --report build/reports/em/$$level/em_check.rpt || failed=1; \
	done; \
	exit $$failed

# Bad inputs planted in copies of the partition's outputs
em-check-faults:
	EM_SECONDS=$(EM_SECONDS) scripts/test_em_check.sh fmc_group
