# TESTBENCH
TB_BUILD := $(BUILD)/tb
TB_TOP := atg_tb
TB_PERIOD_NS ?= 0.941
TB_THREADS ?= 2
TB_TESTS := workload random_banks one_bank cold thrash faults races ecc credits core_reset cfg_reset collisions

# packages first, then the rest of the RTL
TB_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(sort $(wildcard rtl/*.sv)))
TB_MACROS := $(sort $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv))
TB_FAKERAM := $(if $(wildcard tb/macros/fakeram_256x128.sv),,$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v)
TB_SOURCES := tb/tb_fabric_station.sv tb/tb_link_layer.sv tb/tb_fill_walker.sv tb/tb_axi_master.sv tb/atg_tb.sv
TB_BINARY := $(TB_BUILD)/obj/V$(TB_TOP)

# The bank's own bench, on the bank's ports alone
BANK_TB_TOP := atg_bank_tb
BANK_TB_TESTS := reset_in_flight completion_order
BANK_TB_BINARY := $(TB_BUILD)/bank_obj/V$(BANK_TB_TOP)

.PHONY: bench bench-build bench-bank $(addprefix bench-,$(TB_TESTS))

bench-build: $(TB_BINARY) $(BANK_TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_MACROS) $(TB_FAKERAM) $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module $(TB_TOP) --Mdir $(TB_BUILD)/obj -o V$(TB_TOP) \
	  $(TB_RTL) $(TB_MACROS) $(TB_FAKERAM) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# One run from the project root, as sign-off runs it; the log goes to build/tb/NAME.log.
$(addprefix bench-,$(TB_TESTS)): bench-%: $(TB_BINARY)
	@start=$$(date +%s.%N); \
	$(TB_BINARY) +test=$* +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -m1 "BENCH FAIL" $(TB_BUILD)/$*.log || sed -n '/^- .*Verilog \$$finish/q;p' $(TB_BUILD)/$*.log | tail -1); \
	printf "%-13s %6.2f s  %s\n" $* $$(echo "$$end - $$start" | bc) "$$verdict"

$(BANK_TB_BINARY): $(TB_RTL) $(TB_MACROS) $(TB_FAKERAM) tb/atg_bank_tb.sv
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --top-module $(BANK_TB_TOP) --Mdir $(TB_BUILD)/bank_obj -o V$(BANK_TB_TOP) \
	  $(TB_RTL) $(TB_MACROS) $(TB_FAKERAM) tb/atg_bank_tb.sv > $(TB_BUILD)/bank_build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/bank_build.log; exit 1; }

# Every run of the bank's bench; the logs go to build/tb/bank_NAME.log.
bench-bank: $(BANK_TB_BINARY)
	@for test in $(BANK_TB_TESTS); do \
	  log=$(TB_BUILD)/bank_$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BANK_TB_BINARY) +test=$$test +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -m1 "BENCH FAIL" $$log || sed -n '/^- .*Verilog \$$finish/q;p' $$log | tail -1); \
	  printf "%-13s %6.2f s  %s\n" bank_$$test $$(echo "$$end - $$start" | bc) "$$verdict"; \
	done

bench: $(TB_BINARY) $(BANK_TB_BINARY)
	@for test in $(TB_TESTS); do $(MAKE) --no-print-directory bench-$$test; done
	@$(MAKE) --no-print-directory bench-bank

# GATE-LEVEL BENCH
# The same bench on the final netlists of both levels, every bank instance on the bank's netlist. Cells come
# from the kit's typical Liberty with no delay. Fill and tap cells have no pins and are left out of the
# netlists. Registers and memories start at random values, so nothing is judged before reset has acted.
GATE_BUILD := $(BUILD)/gates
GATE_TESTS := workload random_banks core_reset cfg_reset
GATE_SEED ?= 1
GATE_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_LIBERTY := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO_$(flavour)_TT_nldm_211120.lib.gz \
  INVBUF_$(flavour)_TT_nldm_220122.lib.gz OA_$(flavour)_TT_nldm_211120.lib.gz \
  SIMPLE_$(flavour)_TT_nldm_211120.lib.gz SEQ_$(flavour)_TT_nldm_220123.lib,$(GATE_KIT)/asap7sc7p5t_$(group)))
GATE_NETLISTS := $(GATE_BUILD)/atg_top.v $(GATE_BUILD)/atg_bank.v
GATE_BINARY := $(GATE_BUILD)/obj/V$(TB_TOP)

.PHONY: gates gates-build gates-table gates-fault $(addprefix gates-,$(GATE_TESTS))

$(GATE_BUILD)/atg_%.v: $(BUILD)/flow_%/final.odb scripts/write_netlist.tcl
	@mkdir -p $(GATE_BUILD)
	@DATABASE=$< NETLIST=$(GATE_BUILD)/atg_$*.full.v openroad -exit -no_init -threads 1 scripts/write_netlist.tcl \
	  > $(GATE_BUILD)/netlist_$*.log 2>&1 || { tail -20 $(GATE_BUILD)/netlist_$*.log; exit 1; }
	@grep -Ev '^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(GATE_BUILD)/atg_$*.full.v > $@
	@rm $(GATE_BUILD)/atg_$*.full.v
	@sha256sum $< | sed 's/^/database /' > $(GATE_BUILD)/atg_$*.source
	@echo "gates: $@ from $< ($$(grep -c '^ [A-Za-z]' $@) lines of instances and wires)"

$(GATE_BUILD)/cells.v:
	@mkdir -p $(GATE_BUILD)
	@printf 'read_liberty -ignore_miss_func %s\n' $(GATE_LIBERTY) > $(GATE_BUILD)/cells.ys
	@echo "write_verilog -noattr $@" >> $(GATE_BUILD)/cells.ys
	@yosys -q -s $(GATE_BUILD)/cells.ys > $(GATE_BUILD)/cells.log 2>&1 || { tail -20 $(GATE_BUILD)/cells.log; exit 1; }

gates-build: $(GATE_BINARY)

# The clock gate comes from tb/cells, since read_liberty leaves clock gates out.
$(GATE_BINARY): $(GATE_NETLISTS) $(GATE_BUILD)/cells.v $(TB_MACROS) $(TB_SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -Wno-UNOPTFLAT --x-initial unique --x-assign unique -j $(TB_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 \
	  --top-module $(TB_TOP) --Mdir $(GATE_BUILD)/obj -o V$(TB_TOP) \
	  $(GATE_BUILD)/cells.v $(TB_MACROS) $(GATE_NETLISTS) $(TB_SOURCES) > $(GATE_BUILD)/build.log 2>&1 \
	  || { tail -40 $(GATE_BUILD)/build.log; exit 1; }

# One run from the project root; the log goes to build/gates/NAME.log.
$(addprefix gates-,$(GATE_TESTS)): gates-%: $(GATE_BINARY)
	@start=$$(date +%s); \
	$(GATE_BINARY) +verilator+rand+reset+2 +verilator+seed+$(GATE_SEED) +test=$* +period_ns=$(TB_PERIOD_NS) \
	  > $(GATE_BUILD)/$*.log 2>&1; \
	end=$$(date +%s); \
	verdict=$$(grep -m1 "BENCH FAIL" $(GATE_BUILD)/$*.log || grep -m1 -x "BENCH PASS" $(GATE_BUILD)/$*.log || echo "no verdict"); \
	printf "%-13s %5d s  %s\n" $* $$((end - start)) "$$verdict"

gates: $(GATE_BINARY)
	@status=0; for test in $(GATE_TESTS); do $(MAKE) --no-print-directory gates-$$test || status=1; done; \
	$(MAKE) --no-print-directory gates-table || status=1; exit $$status

# Figures of the four runs, with every run's verdict; a missing log or verdict fails.
gates-table:
	@python3 tb/gate_figures.py $(GATE_BUILD) $(GATE_TESTS)

# A copy of the bank netlist in which the output buffer of req_out_lane[0] is an inverter, so the bank's
# headers leave on the wrong lane. The workload run must fail on it.
GATE_FAULT := $(GATE_BUILD)/fault

gates-fault: $(GATE_NETLISTS) $(GATE_BUILD)/cells.v $(TB_MACROS) $(TB_SOURCES)
	@rm -rf $(GATE_FAULT) && mkdir -p $(GATE_FAULT)
	@perl -0pe 's/ BUFx\w+?_ASAP7_75t_(\w+) (\S+) \(\.A\(([^)]*)\),\n(\s*)\.Y\(req_out_lane\[0\]\)\);/ INVx1_ASAP7_75t_$$1 $$2 (.A($$3),\n$$4.Y(req_out_lane[0]));/' \
	  $(GATE_BUILD)/atg_bank.v > $(GATE_FAULT)/atg_bank.v
	@! diff -q $(GATE_BUILD)/atg_bank.v $(GATE_FAULT)/atg_bank.v > /dev/null \
	  || { echo "gates fault: the buffer of req_out_lane[0] was not found"; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -Wno-UNOPTFLAT --x-initial unique --x-assign unique -j $(TB_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 \
	  --top-module $(TB_TOP) --Mdir $(GATE_FAULT)/obj -o V$(TB_TOP) \
	  $(GATE_BUILD)/cells.v $(TB_MACROS) $(GATE_BUILD)/atg_top.v $(GATE_FAULT)/atg_bank.v $(TB_SOURCES) \
	  > $(GATE_FAULT)/build.log 2>&1 || { tail -40 $(GATE_FAULT)/build.log; exit 1; }
	@$(GATE_FAULT)/obj/V$(TB_TOP) +verilator+rand+reset+2 +verilator+seed+$(GATE_SEED) +test=workload \
	  +period_ns=$(TB_PERIOD_NS) > $(GATE_FAULT)/workload.log 2>&1; \
	  grep -m1 "BENCH FAIL" $(GATE_FAULT)/workload.log \
	  || { echo "gates fault: the workload run passed on the planted fault"; exit 1; }
	@echo "gates fault: found, as it must be"

