# SIGN-OFF AND CONTINUOUS INTEGRATION
.PHONY: test signoff signoff-bank signoff-top

test:
	scripts/test.sh

# Both levels from the netlist to GDS, then the sign-off command at each level and the project's own checks.
# Every step runs even after a failure, and the target fails if any of them did.
signoff: bank-back-end top-back-end top-bumps
	@status=0; \
	signoff run signoff/atg_bank.toml -j 8 || status=1; \
	signoff run signoff/atg_top.toml -j 8 || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

signoff-bank: bank-back-end
	signoff run signoff/atg_bank.toml -j 8

signoff-top: top-back-end top-bumps
	signoff run signoff/atg_top.toml -j 8
