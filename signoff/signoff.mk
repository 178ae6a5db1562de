# SIGN-OFF AND CONTINUOUS INTEGRATION
.PHONY: test signoff signoff-bank signoff-top

test:
	scripts/test.sh

# Both levels from the netlist to GDS, the sign-off command at each level and the project's own checks.
# Under make -j, the bank's sign-off runs as soon as the bank is built, beside the top's back end; the checks
# that read only the layouts run beside the top's sign-off, and flat timing, which reads both sign-off runs'
# extractions, after both. Each step writes its exit status, so every step runs even after a failure, and
# the target fails if any of them did. SIGNOFF_FLAGS passes flags to both sign-off runs
# (make -j3 signoff SIGNOFF_FLAGS=--record writes their figures to runs/signoff.csv). The checks are called
# as plain make, not through the MAKE variable, since make runs a line that names it even under 'make -n'.
SIGNOFF_FLAGS ?=
SIGNOFF_BANK_CORES ?= 6
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_STATUS := $(BUILD)/signoff_status
SIGNOFF_STEPS := atg_bank atg_top checks flat
.PHONY: signoff-bank-step signoff-top-step signoff-checks-step signoff-flat-step

signoff: signoff-bank-step signoff-top-step signoff-checks-step signoff-flat-step
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
	  echo "signoff: $$step exit status $$code"; [ "$$code" = 0 ] || status=1; \
	done; exit $$status

signoff-bank-step: bank-back-end
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/atg_bank
	@signoff run signoff/atg_bank.toml -j $(SIGNOFF_BANK_CORES) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/atg_bank

# The top's check of its levels reads the bank's own sign-off run, so the top waits for it even when every
# layout stage is kept.
signoff-top-step: top-back-end top-bumps signoff-bank-step
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/atg_top
	@signoff run signoff/atg_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/atg_top

signoff-checks-step: bank-back-end top-back-end top-bumps
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/checks
	@make --no-print-directory checks-on-layout; echo $$? > $(SIGNOFF_STATUS)/checks

signoff-flat-step: signoff-bank-step signoff-top-step
	@mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/flat
	@make --no-print-directory check-flat; echo $$? > $(SIGNOFF_STATUS)/flat

# RELEASE
# After a recorded make signoff: the release bars at both levels, which compare the figures with the record
# (the command refuses --record together with --release). Each run has a folder of its own, so the
# recorded runs' reports and extractions stay for the checks and the hand-off.
.PHONY: release
release:
	@status=0; \
	signoff run signoff/atg_bank.toml -j $(SIGNOFF_BANK_CORES) --release --out $(BUILD)/signoff/release_atg_bank \
	  || status=1; \
	signoff run signoff/atg_top.toml -j $(SIGNOFF_TOP_CORES) --release --out $(BUILD)/signoff/release_atg_top \
	  || status=1; \
	exit $$status

signoff-bank: bank-back-end
	signoff run signoff/atg_bank.toml -j 8

signoff-top: top-back-end top-bumps
	signoff run signoff/atg_top.toml -j 8
