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

.PHONY: bench bench-build $(addprefix bench-,$(TB_TESTS))

bench-build: $(TB_BINARY)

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

bench: $(TB_BINARY)
	@for test in $(TB_TESTS); do $(MAKE) --no-print-directory bench-$$test; done
