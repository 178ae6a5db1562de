# SIGN-OFF AND CONTINUOUS INTEGRATION
.PHONY: test signoff-bank signoff-top

test:
	scripts/test.sh

signoff-bank:
	signoff run signoff/atg_bank.toml

signoff-top:
	signoff run signoff/atg_top.toml
