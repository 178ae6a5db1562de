# OWN CHECKS
# Scan flush, four-state outputs after reset and the specification's targets that sign-off does not
# measure. Each has a target that plants a fault into a copy under build/checks, which must fail.
CHECKS := $(BUILD)/checks
CHECK_STAGES := final route cts place
latest_database = $(firstword $(wildcard $(addprefix $(1)/,$(addsuffix .odb,$(CHECK_STAGES)))))
BANK_DATABASE = $(call latest_database,$(BUILD)/flow_bank)
TOP_DATABASE = $(call latest_database,$(BUILD)/flow_top)

.PHONY: checks doc-tables check-scan-bank check-scan-top check-xprop check-targets check-flat check-lane-queue \
	check-scan-fault check-xprop-fault check-targets-fault check-flat-fault check-lane-queue-fault

# Flat timing reads the sign-off runs' extractions; the other checks read only the layouts and the RTL. The
# checks run one after another even under make -j, since the targets script reads the log that
# bench-workload writes (run in parallel, it read no bench figures).
CHECKS_ON_LAYOUT := check-scan-bank check-scan-top check-xprop bench-workload check-targets
.PHONY: checks-on-layout
.NOTPARALLEL: checks checks-on-layout
checks: $(CHECKS_ON_LAYOUT) check-flat
checks-on-layout: $(CHECKS_ON_LAYOUT)

# SCAN FLUSH
# The netlist is written from the latest database of each level; the top's holds the bank's.
check-scan-bank:
	@test -n "$(BANK_DATABASE)" || { echo "scan atg_bank: not run, no database in $(BUILD)/flow_bank"; exit 1; }
	@mkdir -p $(CHECKS)/scan_bank
	@echo "scan atg_bank: $(BANK_DATABASE)"
	@DATABASE=$(BANK_DATABASE) NETLIST=$(CHECKS)/scan_bank/atg_bank.v openroad -exit -no_init \
	  scripts/write_netlist.tcl > $(CHECKS)/scan_bank/netlist.log 2>&1
	@python3 scripts/scan_flush.py atg_bank $(CHECKS)/scan_bank $(CHECKS)/scan_bank/atg_bank.v

check-scan-top:
	@test -n "$(TOP_DATABASE)" || { echo "scan atg_top: not run, no database in $(BUILD)/flow_top"; exit 1; }
	@test -n "$(BANK_DATABASE)" || { echo "scan atg_top: not run, no database in $(BUILD)/flow_bank"; exit 1; }
	@mkdir -p $(CHECKS)/scan_top
	@echo "scan atg_top: $(TOP_DATABASE) with $(BANK_DATABASE)"
	@DATABASE=$(TOP_DATABASE) NETLIST=$(CHECKS)/scan_top/atg_top.v openroad -exit -no_init \
	  scripts/write_netlist.tcl > $(CHECKS)/scan_top/netlist.log 2>&1
	@DATABASE=$(BANK_DATABASE) NETLIST=$(CHECKS)/scan_top/atg_bank.v openroad -exit -no_init \
	  scripts/write_netlist.tcl >> $(CHECKS)/scan_top/netlist.log 2>&1
	@python3 scripts/scan_flush.py atg_top $(CHECKS)/scan_top $(CHECKS)/scan_top/atg_top.v $(CHECKS)/scan_top/atg_bank.v

# A copy of the bank netlist in which the 600th scan flop has its scan enable tied low, so it captures D
# during shift. The chains still trace, and only the flush can find it.
check-scan-fault:
	@test -n "$(BANK_DATABASE)" || { echo "scan fault: not run, no database in $(BUILD)/flow_bank"; exit 1; }
	@mkdir -p $(CHECKS)/scan_fault
	@DATABASE=$(BANK_DATABASE) NETLIST=$(CHECKS)/scan_fault/clean.v openroad -exit -no_init \
	  scripts/write_netlist.tcl > $(CHECKS)/scan_fault/netlist.log 2>&1
	@awk '/^ [A-Za-z]/ { flop = $$1 ~ /^SDFH/ } \
	  flop && /\.SE\(/ && ++count == 600 { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); print "scan fault: SE tied low at line " NR > "/dev/stderr" } 1' \
	  $(CHECKS)/scan_fault/clean.v > $(CHECKS)/scan_fault/atg_bank.v
	@grep -q "SE(1'b0)" $(CHECKS)/scan_fault/atg_bank.v || { echo "scan fault: not planted"; exit 1; }
	@! python3 scripts/scan_flush.py atg_bank $(CHECKS)/scan_fault $(CHECKS)/scan_fault/atg_bank.v \
	  || { echo "scan fault: the planted fault was not found"; exit 1; }
	@echo "scan fault: found, as it must be"

# LANE QUEUE PROOFS
# The queue without its read pointer against the last one with it, under the slot scheduler's contract,
# and the scheduler keeping that contract (SymbiYosys)
check-lane-queue:
	@bash tests/formal/run.sh

# Three planted faults, each of which must fail
check-lane-queue-fault:
	@bash tests/formal/run.sh seeded

# FOUR-STATE OUTPUTS
check-xprop:
	@scripts/xprop.sh rtl $(CHECKS)/xprop

# A copy of the RTL in which the AXI write response valid has lost its reset
check-xprop-fault:
	@rm -rf $(CHECKS)/xprop_fault && mkdir -p $(CHECKS)/xprop_fault/rtl
	@cp rtl/*.sv $(CHECKS)/xprop_fault/rtl/
	@sed -i '0,/^      axi_bvalid <= 1.b0;/{/^      axi_bvalid <= 1.b0;/d}' $(CHECKS)/xprop_fault/rtl/atg_control.sv
	@! diff -q rtl/atg_control.sv $(CHECKS)/xprop_fault/rtl/atg_control.sv > /dev/null \
	  || { echo "xprop fault: the reset line was not found"; exit 1; }
	@scripts/xprop.sh $(CHECKS)/xprop_fault/rtl $(CHECKS)/xprop_fault | tee $(CHECKS)/xprop_fault/summary.txt; \
	  grep -q "^XPROP axi_bvalid .*unknown" $(CHECKS)/xprop_fault/summary.txt \
	  || { echo "xprop fault: the planted fault was not found"; exit 1; }
	@echo "xprop fault: found, as it must be"

# TARGETS
# The bench figures come from the log of 'make bench-workload'.
check-targets:
	@openroad -python -exit scripts/check_targets.py $(BUILD)

# A copy of the top's database with bank 5 turned and bank 1 moved, and a bench log whose rate and hit
# latency miss the targets
check-targets-fault:
	@test -n "$(TOP_DATABASE)" || { echo "targets fault: not run, no database in $(BUILD)/flow_top"; exit 1; }
	@rm -rf $(CHECKS)/targets_fault && mkdir -p $(CHECKS)/targets_fault/flow_top $(CHECKS)/targets_fault/tb
	@ln -s $(abspath $(BUILD)/flow_bank) $(CHECKS)/targets_fault/flow_bank
	@openroad -python -exit scripts/plant_target_faults.py $(TOP_DATABASE) \
	  $(CHECKS)/targets_fault/flow_top/$(notdir $(TOP_DATABASE)) 2>&1 | grep '^planted'
	@cp tests/cases/workload_figures_short.log $(CHECKS)/targets_fault/tb/workload.log
	@openroad -python -exit scripts/check_targets.py $(CHECKS)/targets_fault 2>&1 \
	  | grep -v -e '^swig' -e '^\[WARNING' | tee $(CHECKS)/targets_fault/report.txt; \
	  for row in "^orientation u_bank_5 .* FAIL" "^channel width .* FAIL" "^translations_per_cycle .* FAIL" \
	    "^hit_latency .* FAIL"; do \
	    grep -q "$$row" $(CHECKS)/targets_fault/report.txt || { echo "targets fault: no row '$$row'"; exit 1; }; \
	  done
	@echo "targets fault: found, as it must be"

# FLAT TIMING
# Both levels' final netlists with the parasitics that the sign-off command extracted at each corner (the
# bank's under each of its eight instances), from the whole sign-off runs of both levels, in both modes at
# the slow and fast corners: four sta sessions side by side, each printing one FLAT line. Then the worst
# slack into and out of every bank instance, and the bank's port budgets derived from the functional runs
# (atg_bank.func.budgets.sdc and the CSV tables in $(FLAT)). The top's constraints are first written back with
# every port budget resolved against the top's own routed layout (scripts/resolve_sdc.tcl), so that each budget
# counts from the same register as at the top's sign-off. Read flat as they stand, the clock-arrival helper
# takes its mean over the banks' registers too: in F5 the reference register sat at 519.7 ps against the
# top's own mean of 450.6 ps (slow corner), which moved every port budget of the top by about 70 ps.
FLAT := $(CHECKS)/flat
FLAT_THREADS ?= 2
SIGNOFF_TOP := $(BUILD)/signoff/atg_top
SIGNOFF_BANK := $(BUILD)/signoff/atg_bank
FLAT_RUNS := func.slow func.fast shift.slow shift.fast
flat_inputs = TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(1).spef \
  TOP_DEF=$(SIGNOFF_TOP)/layout/final.def \
  BANK_NETLIST=$(SIGNOFF_BANK)/layout/final.v BANK_SPEF=$(SIGNOFF_BANK)/parasitics/$(1).spef
flat_sta = sta -threads $(FLAT_THREADS) -exit -no_init scripts/flat_timing.tcl

check-flat:
	@for file in $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_TOP)/layout/final.def $(SIGNOFF_BANK)/layout/final.v \
	  $(foreach tag,SS FF,$(SIGNOFF_TOP)/parasitics/$(tag).spef $(SIGNOFF_BANK)/parasitics/$(tag).spef); do \
	  test -f $$file || { echo "flat timing: not run, no $$file (run the sign-off command at both levels)"; exit 1; }; \
	done
	@cmp -s $(TOP)/final.v $(SIGNOFF_TOP)/layout/final.v || { echo "flat timing: not run, $(SIGNOFF_TOP)" \
	  "was extracted from another layout than $(TOP)/final.v (run the sign-off command again)"; exit 1; }
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@for mode in func shift; do \
	  env $(TOP_ENV) MODE=$$mode CORNER=SS SDC_OUT=$(FLAT)/atg_top.$$mode.resolved.sdc openroad -exit -no_init \
	    -threads 1 scripts/resolve_sdc.tcl > $(FLAT)/resolve_$$mode.log 2>&1 & \
	done; wait; \
	for mode in func shift; do \
	  grep -h '^RESOLVED ' $(FLAT)/resolve_$$mode.log \
	  || { echo "flat timing: not run, the $$mode constraints were not resolved (see $(FLAT)/resolve_$$mode.log)"; exit 1; }; \
	done
	@env $(call flat_inputs,SS) MODE=func CORNER=slow REPORT=$(FLAT)/func.slow.rpt SDC=$(FLAT)/atg_top.func.resolved.sdc \
	  $(flat_sta) > $(FLAT)/func.slow.log 2>&1 & \
	env $(call flat_inputs,FF) MODE=func CORNER=fast REPORT=$(FLAT)/func.fast.rpt SDC=$(FLAT)/atg_top.func.resolved.sdc \
	  $(flat_sta) > $(FLAT)/func.fast.log 2>&1 & \
	env $(call flat_inputs,SS) MODE=shift CORNER=slow REPORT=$(FLAT)/shift.slow.rpt SDC=$(FLAT)/atg_top.shift.resolved.sdc \
	  $(flat_sta) > $(FLAT)/shift.slow.log 2>&1 & \
	env $(call flat_inputs,FF) MODE=shift CORNER=fast REPORT=$(FLAT)/shift.fast.rpt SDC=$(FLAT)/atg_top.shift.resolved.sdc \
	  $(flat_sta) > $(FLAT)/shift.fast.log 2>&1 & \
	wait
	@status=0; for run in $(FLAT_RUNS); do \
	  line=$$(grep -h '^FLAT ' $(FLAT)/$$run.log); \
	  if [ -z "$$line" ]; then echo "FLAT $$run: FAIL (no result, see $(FLAT)/$$run.log)"; status=1; \
	  else echo "$$line"; case "$$line" in *"; pass") ;; *) status=1 ;; esac; fi; \
	done; \
	python3 scripts/bank_budgets.py $(FLAT) constraints/atg_bank \
	  $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).rpt) | tee $(FLAT)/banks.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; exit $$status

# The integration notes' tables of the eight placements, the bank's budgets and each placement's margin,
# written into doc/tables from the last flat run's tables. RUN names that run in the tables' titles.
doc-tables:
	@test -n "$(RUN)" || { echo "doc tables: not written, name the flat run (RUN=...)"; exit 1; }
	@python3 scripts/doc_tables.py $(FLAT) doc/tables $(RUN)

# The functional constraints with core_clk at 700 ps in place of 941, which setup must miss. Its report,
# once with the bank boundary section cut out, must then fail the bank table.
check-flat-fault:
	@mkdir -p $(CHECKS)/flat_fault
	@sed 's/create_clock -name core_clk -period 941/create_clock -name core_clk -period 700/' \
	  constraints/atg_top.func.sdc > $(CHECKS)/flat_fault/atg_top.func.sdc
	@grep -q 'period 700' $(CHECKS)/flat_fault/atg_top.func.sdc || { echo "flat fault: not planted"; exit 1; }
	@env $(call flat_inputs,SS) MODE=func CORNER=slow SDC=$(CHECKS)/flat_fault/atg_top.func.sdc \
	  REPORT=$(CHECKS)/flat_fault/func.slow.rpt $(flat_sta) \
	  > $(CHECKS)/flat_fault/func.slow.log 2>&1; \
	  grep -h '^FLAT ' $(CHECKS)/flat_fault/func.slow.log; \
	  grep -q '^FLAT func slow: .*FAIL (.*setup slack' $(CHECKS)/flat_fault/func.slow.log \
	  || { echo "flat fault: the planted fault was not found"; exit 1; }
	@echo "flat fault: found, as it must be"
	@mkdir -p $(CHECKS)/flat_fault/cut
	@sed '/^bank boundaries:/,/^end of bank boundaries$$/d' $(CHECKS)/flat_fault/func.slow.rpt \
	  > $(CHECKS)/flat_fault/cut/func.slow.rpt
	@grep -q '^BANK ' $(CHECKS)/flat_fault/func.slow.rpt || { echo "flat table fault: no section to cut"; exit 1; }
	@! grep -q '^BANK ' $(CHECKS)/flat_fault/cut/func.slow.rpt || { echo "flat table fault: not planted"; exit 1; }
	@! python3 scripts/bank_budgets.py $(CHECKS)/flat_fault/cut constraints/atg_bank \
	  $(CHECKS)/flat_fault/cut/func.slow.rpt > $(CHECKS)/flat_fault/cut/banks.txt \
	  || { echo "flat table fault: the missing section was not found"; exit 1; }
	@grep -h '^FLAT BANK' $(CHECKS)/flat_fault/cut/banks.txt
	@grep -q '^FLAT BANK func slow: FAIL (no bank boundary section)' $(CHECKS)/flat_fault/cut/banks.txt \
	  || { echo "flat table fault: failed for another reason"; exit 1; }
	@echo "flat table fault: found, as it must be"
	@mkdir -p $(CHECKS)/flat_fault/budget
	@for mode in func shift; do \
	  sed 's/-max \([0-9]*\) \[get_ports {req_in_offset\[\*\]}\]/-max 600 [get_ports {req_in_offset[*]}]/' \
	    constraints/atg_bank.$$mode.sdc > $(CHECKS)/flat_fault/budget/atg_bank.$$mode.sdc; \
	done
	@grep -q -- '-max 600 \[get_ports {req_in_offset' $(CHECKS)/flat_fault/budget/atg_bank.func.sdc \
	  || { echo "budget fault: not planted"; exit 1; }
	@! python3 scripts/bank_budgets.py $(CHECKS)/flat_fault/budget $(CHECKS)/flat_fault/budget/atg_bank \
	  $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).rpt) > $(CHECKS)/flat_fault/budget/banks.txt \
	  || { echo "budget fault: a budget below the placements was not found"; exit 1; }
	@grep -h '^BUDGETS func' $(CHECKS)/flat_fault/budget/banks.txt
	@grep -q '^BUDGETS func: FAIL (.*req_in_offset setup' $(CHECKS)/flat_fault/budget/banks.txt \
	  || { echo "budget fault: failed for another reason"; exit 1; }
	@echo "budget fault: found, as it must be"
