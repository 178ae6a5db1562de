# SIGN-OFF AND CONTINUOUS INTEGRATION
.PHONY: test signoff signoff-bank signoff-top

test:
	scripts/test.sh

# Both levels from the netlist to GDS, then the sign-off command at each level and the project's own checks.
# Every step runs even after a failure, and the target fails if any of them did. The checks are called as
# plain make, not through the MAKE variable, since make runs a line that names it even under 'make -n'.
signoff: bank-back-end top-back-end top-bumps
	@status=0; \
	signoff run signoff/atg_bank.toml -j 8 || status=1; \
	signoff run signoff/atg_top.toml -j 8 || status=1; \
	make --no-print-directory checks || status=1; \
	exit $$status

signoff-bank: bank-back-end
	signoff run signoff/atg_bank.toml -j 8

signoff-top: top-back-end top-bumps
	signoff run signoff/atg_top.toml -j 8
