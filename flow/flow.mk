# FLOW
# Each stage runs through flow/stage.py, which repeats it only when the content of its inputs has changed.
# Stages write their database to build/flow_bank or build/flow_top and their log under logs/.
STAGE := python3 flow/stage.py
RTL_FILES := $(sort $(wildcard rtl/*.sv))
BANK_RTL := rtl/atg_pkg.sv $(sort $(wildcard rtl/atg_bank*.sv rtl/atg_secded_*.sv)) rtl/atg_plru.sv \
  rtl/atg_sram_256x128.sv rtl/atg_regfile_128x64.sv rtl/atg_clock_gate.sv
PLATFORM_FILES := flow/platform.tcl flow/platform_lef.tcl
BANK := $(BUILD)/flow_bank
TOP := $(BUILD)/flow_top
BANK_ENV := LEVEL=atg_bank OUT=$(BANK)
TOP_ENV := LEVEL=atg_top OUT=$(TOP)
ABSTRACT_INPUTS = --inputs $(BANK)/place.odb $(PLATFORM_FILES) flow/atg_bank.tcl flow/abstract.tcl \
  constraints/atg_bank.func.sdc
BANK_VIEWS := $(BANK)/atg_bank.lef $(BANK)/atg_bank.slow.lib $(BANK)/atg_bank.typical.lib $(BANK)/atg_bank.fast.lib

.PHONY: place bank-synth bank-floorplan bank-gplace bank-place bank-report bank-abstract \
	top-synth top-floorplan top-gplace top-place top-report top-image ci-flow

place: bank-report bank-abstract top-report top-image

# BANK
bank-synth:
	@mkdir -p $(BANK)
	@$(STAGE) synth $(BANK) --inputs flow/synth.tcl flow/synth_steps.tcl $(BANK_RTL) --outputs $(BANK)/synth.v -- \
	  env $(BANK_ENV) RTL="$(BANK_RTL)" yosys -c flow/synth.tcl

bank-floorplan: bank-synth
	@$(STAGE) floorplan $(BANK) --outputs $(BANK)/floorplan.odb --inputs $(BANK)/synth.v $(PLATFORM_FILES) \
	  flow/atg_bank.tcl flow/floorplan_bank.tcl flow/scan_swap.tcl flow/pins_bank.tcl flow/pdn_bank.tcl -- \
	  env $(BANK_ENV) openroad -exit -no_init flow/floorplan_bank.tcl

bank-gplace: bank-floorplan
	@$(STAGE) gplace $(BANK) --outputs $(BANK)/gplace.odb --inputs $(BANK)/floorplan.odb $(PLATFORM_FILES) \
	  flow/atg_bank.tcl flow/global_place.tcl flow/port_buffers.tcl flow/scan_stitch.tcl constraints/atg_bank.func.sdc -- \
	  env $(BANK_ENV) openroad -exit -no_init flow/global_place.tcl

bank-place: bank-gplace
	@$(STAGE) place $(BANK) --outputs $(BANK)/place.odb --inputs $(BANK)/gplace.odb $(PLATFORM_FILES) \
	  flow/atg_bank.tcl flow/detail_place.tcl constraints/atg_bank.func.sdc -- \
	  env $(BANK_ENV) openroad -exit -no_init flow/detail_place.tcl

bank-report: bank-place
	@$(STAGE) report_place $(BANK) --outputs $(BANK)/reports/place.rpt --inputs $(BANK)/place.odb \
	  $(PLATFORM_FILES) flow/atg_bank.tcl flow/report.tcl constraints/atg_bank.func.sdc -- \
	  env $(BANK_ENV) STAGE=place openroad -exit -no_init flow/report.tcl
	@cat $(BANK)/reports/place.rpt

# The views are written one corner a session, since a session with several corners gives every view the
# slow clock-to-output.
bank-abstract: bank-place
	@$(STAGE) abstract_slow $(BANK) --outputs $(BANK)/atg_bank.lef $(BANK)/atg_bank.slow.lib $(ABSTRACT_INPUTS) -- \
	  env $(BANK_ENV) CORNER=SS openroad -exit -no_init flow/abstract.tcl
	@$(STAGE) abstract_typical $(BANK) --outputs $(BANK)/atg_bank.typical.lib $(ABSTRACT_INPUTS) -- \
	  env $(BANK_ENV) CORNER=TT openroad -exit -no_init flow/abstract.tcl
	@$(STAGE) abstract_fast $(BANK) --outputs $(BANK)/atg_bank.fast.lib $(ABSTRACT_INPUTS) -- \
	  env $(BANK_ENV) CORNER=FF openroad -exit -no_init flow/abstract.tcl

# TOP
top-synth:
	@mkdir -p $(TOP)
	@$(STAGE) synth $(TOP) --inputs flow/synth.tcl flow/synth_steps.tcl $(RTL_FILES) --outputs $(TOP)/synth.v -- \
	  env $(TOP_ENV) RTL="$(RTL_FILES)" BLACKBOXES=atg_bank yosys -c flow/synth.tcl

top-floorplan: top-synth bank-abstract
	@$(STAGE) floorplan $(TOP) --outputs $(TOP)/floorplan.odb --inputs $(TOP)/synth.v $(BANK_VIEWS) \
	  $(PLATFORM_FILES) flow/atg_top.tcl flow/floorplan_top.tcl flow/scan_swap.tcl flow/pins_top.tcl \
	  flow/pdn_top.tcl -- \
	  env $(TOP_ENV) openroad -exit -no_init flow/floorplan_top.tcl

top-gplace: top-floorplan
	@$(STAGE) gplace $(TOP) --outputs $(TOP)/gplace.odb --inputs $(TOP)/floorplan.odb $(BANK_VIEWS) \
	  $(PLATFORM_FILES) flow/atg_top.tcl flow/global_place.tcl flow/port_buffers.tcl flow/scan_stitch.tcl \
	  flow/channel_buffers.tcl constraints/atg_top.func.sdc -- \
	  env $(TOP_ENV) openroad -exit -no_init flow/global_place.tcl

top-place: top-gplace
	@$(STAGE) place $(TOP) --outputs $(TOP)/place.odb --inputs $(TOP)/gplace.odb $(BANK_VIEWS) \
	  $(PLATFORM_FILES) flow/atg_top.tcl flow/detail_place.tcl constraints/atg_top.func.sdc -- \
	  env $(TOP_ENV) openroad -exit -no_init flow/detail_place.tcl

top-report: top-place
	@$(STAGE) report_place $(TOP) --outputs $(TOP)/reports/place.rpt --inputs $(TOP)/place.odb $(BANK_VIEWS) \
	  $(PLATFORM_FILES) flow/atg_top.tcl flow/report.tcl constraints/atg_top.func.sdc -- \
	  env $(TOP_ENV) STAGE=place openroad -exit -no_init flow/report.tcl
	@cat $(TOP)/reports/place.rpt

top-image: top-place
	@$(STAGE) image $(TOP) --outputs $(BUILD)/atg_top_placed.png --inputs $(TOP)/place.odb flow/image.tcl -- \
	  env $(TOP_ENV) IMAGE=$(BUILD)/atg_top_placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl

# CI
# The bank through global placement, then its constraints, macros and supplies, and the floorplan targets
ci-flow: bank-gplace
	@$(STAGE) ci_check $(BANK) --outputs $(BANK)/reports/ci_check.rpt --inputs $(BANK)/gplace.odb \
	  $(PLATFORM_FILES) flow/atg_bank.tcl flow/ci_check.tcl constraints/atg_bank.func.sdc -- \
	  env $(BANK_ENV) STAGE=gplace openroad -exit -no_init flow/ci_check.tcl
	@openroad -python -exit scripts/check_floorplan.py atg_bank $(BANK)/gplace.odb
