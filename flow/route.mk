# ROUTING, FINISHING AND HAND-OFF
# Clock tree, global and detailed routing, fill, final views and GDS, after placement, for each level.
BACK_END_FILES := flow/back_end.tcl flow/corners.tcl
BANK_BACK_END := $(BACK_END_FILES) flow/atg_bank.tcl constraints/atg_bank.func.sdc
BANK_ROUTED_VIEWS := $(foreach corner,slow fast,$(BANK)/views/atg_bank.$(corner).lib $(BANK)/views/atg_bank.$(corner).latency \
  $(BANK)/views/atg_bank.$(corner).port_latency)
TOP_BACK_END := $(BACK_END_FILES) flow/atg_top.tcl constraints/atg_top.func.sdc $(BANK_ROUTED_VIEWS)

ASAP7 := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_128x64.lef
STREAM_GDS := $(foreach flavour,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
VIEW_INPUTS = --inputs $(BANK)/final.odb $(BANK)/final.spef $(BANK_BACK_END) flow/platform.tcl flow/views.tcl \
  flow/port_cone.tcl

.PHONY: bank-cts bank-groute bank-route bank-eco bank-final bank-gds bank-views bank-back-end \
	top-cts top-groute top-route top-eco top-eco-wire top-eco-after top-final top-gds top-back-end top-views top-bumps top-image-routed handoff

bank-back-end: bank-gds bank-views

# BANK
bank-cts: bank-place
	@$(STAGE) cts $(BANK) --outputs $(BANK)/cts.odb --inputs $(BANK)/place.odb $(BANK_BACK_END) flow/cts.tcl -- \
	  env $(BANK_ENV) openroad -exit -no_init flow/cts.tcl

bank-groute: bank-cts
	@$(STAGE) groute $(BANK) --outputs $(BANK)/groute.odb --inputs $(BANK)/cts.odb $(BANK_BACK_END) \
	  flow/global_route.tcl -- \
	  env $(BANK_ENV) openroad -exit -no_init flow/global_route.tcl

bank-route: bank-groute
	@$(STAGE) route $(BANK) --outputs $(BANK)/route.odb --inputs $(BANK)/groute.odb $(BANK_BACK_END) \
	  flow/detail_route.tcl -- \
	  env $(BANK_ENV) openroad -exit -no_init flow/detail_route.tcl

# Setup and slew on the extracted route are repaired by threshold swaps, which keep every wire
bank-eco: bank-route
	@$(STAGE) eco $(BANK) --outputs $(BANK)/eco.odb --inputs $(BANK)/route.odb $(BANK_BACK_END) flow/eco.tcl \
	  flow/eco_apply.tcl -- \
	  env $(BANK_ENV) sh -c 'openroad -exit -no_init flow/eco.tcl && openroad -exit -no_init flow/eco_apply.tcl'
	@head -n 3 $(BANK)/reports/eco_before.rpt; head -n 3 $(BANK)/reports/eco.rpt

bank-final: bank-eco
	@$(STAGE) final $(BANK) --outputs $(BANK)/final.odb $(BANK)/final.def $(BANK)/final.v $(BANK)/final.spef \
	  --inputs $(BANK)/eco.odb $(BANK_BACK_END) flow/finish.tcl -- \
	  env $(BANK_ENV) ROUTED=eco openroad -exit -no_init flow/finish.tcl
	@head -n 12 $(BANK)/reports/final.rpt

# The fake macros have no layout, so their cells stay empty in the GDS
bank-gds: bank-final
	@$(STAGE) gds $(BANK) --outputs $(BANK)/final.gds --inputs $(BANK)/final.def flow/stream.py -- \
	  $(KLAYOUT_PYTHON) flow/stream.py atg_bank $(BANK)/final.def $(BANK)/final.gds \
	  --technology $(ASAP7)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow_empty 'fake.*'

# The bank's views from its routed layout, each corner in a session of its own
bank-views: bank-final
	@$(STAGE) views_slow $(BANK) --outputs $(BANK)/views/atg_bank.slow.lib $(BANK)/views/atg_bank.slow.latency \
	  $(BANK)/views/atg_bank.slow.port_latency \
	  $(BANK)/views/atg_bank.lef $(VIEW_INPUTS) -- env $(BANK_ENV) CORNER=SS openroad -exit -no_init flow/views.tcl
	@$(STAGE) views_typical $(BANK) --outputs $(BANK)/views/atg_bank.typical.lib $(VIEW_INPUTS) -- \
	  env $(BANK_ENV) CORNER=TT openroad -exit -no_init flow/views.tcl
	@$(STAGE) views_fast $(BANK) --outputs $(BANK)/views/atg_bank.fast.lib $(BANK)/views/atg_bank.fast.latency \
	  $(BANK)/views/atg_bank.fast.port_latency \
	  $(VIEW_INPUTS) -- \
	  env $(BANK_ENV) CORNER=FF openroad -exit -no_init flow/views.tcl

# TOP
# The top's tree and timing use the views of the routed bank, and its GDS takes in the bank's own.
top-back-end: top-gds

top-cts: top-place bank-views
	@$(STAGE) cts $(TOP) --outputs $(TOP)/cts.odb --inputs $(TOP)/place.odb $(TOP_BACK_END) flow/cts.tcl flow/port_cone.tcl -- \
	  env $(TOP_ENV) openroad -exit -no_init flow/cts.tcl

# The top's global route ends with steps of its own, in a script that runs the common one first
top-groute: top-cts
	@$(STAGE) groute $(TOP) --outputs $(TOP)/groute.odb --inputs $(TOP)/cts.odb $(TOP_BACK_END) \
	  flow/global_route.tcl flow/global_route_top.tcl flow/port_registers.tcl -- \
	  env $(TOP_ENV) openroad -exit -no_init flow/global_route_top.tcl

top-route: top-groute
	@$(STAGE) route $(TOP) --outputs $(TOP)/route.odb --inputs $(TOP)/groute.odb $(TOP_BACK_END) \
	  flow/detail_route.tcl -- \
	  env $(TOP_ENV) openroad -exit -no_init flow/detail_route.tcl

# Setup on the extracted route is repaired by threshold swaps, which keep every wire
top-eco: top-route
	@$(STAGE) eco $(TOP) --outputs $(TOP)/eco.odb --inputs $(TOP)/route.odb $(TOP_BACK_END) flow/eco.tcl \
	  flow/eco_apply.tcl -- \
	  env $(TOP_ENV) sh -c 'openroad -exit -no_init flow/eco.tcl && openroad -exit -no_init flow/eco_apply.tcl'
	@head -n 3 $(TOP)/reports/eco_before.rpt; head -n 3 $(TOP)/reports/eco.rpt

# A long wire on a path that still fails setup after the swaps gets a repeater at its middle, and the changed
# nets are routed again; with no such wire the database passes unchanged
top-eco-wire: top-eco
	@$(STAGE) eco_wire $(TOP) --outputs $(TOP)/eco_wire.odb --inputs $(TOP)/eco.odb $(TOP_BACK_END) \
	  flow/eco_wire.tcl -- \
	  env $(TOP_ENV) sh -c 'ECO_WIRE_MODE=find openroad -exit -no_init -threads 8 flow/eco_wire.tcl && \
	  ECO_WIRE_MODE=apply openroad -exit -no_init flow/eco_wire.tcl'

# The repeater ECO's routing moves neighbouring wires, so the threshold swaps run once more after it. The
# ECO's scripts read route.odb and write eco.odb in the folder OUT, so this pass runs in a folder of its own
# beside the top's, whose route.odb is the repeater ECO's database, with a hold margin of 4 ps.
TOP_AFTER := $(BUILD)/flow_top_after
top-eco-after: top-eco-wire
	@$(STAGE) eco_after $(TOP) --outputs $(TOP)/eco_after.odb --inputs $(TOP)/eco_wire.odb $(TOP_BACK_END) \
	  flow/eco.tcl flow/eco_apply.tcl -- \
	  sh -c 'rm -rf $(TOP_AFTER) && mkdir -p $(TOP_AFTER)/reports && \
	  ln -s $(abspath $(TOP))/eco_wire.odb $(TOP_AFTER)/route.odb && \
	  env LEVEL=atg_top OUT=$(TOP_AFTER) ECO_HOLD_MARGIN=4.0 openroad -exit -no_init flow/eco.tcl && \
	  env LEVEL=atg_top OUT=$(TOP_AFTER) openroad -exit -no_init flow/eco_apply.tcl && \
	  cp $(TOP_AFTER)/eco.odb $(TOP)/eco_after.odb'
	@head -n 3 $(TOP_AFTER)/reports/eco_before.rpt; head -n 3 $(TOP_AFTER)/reports/eco.rpt

top-final: top-eco-after
	@$(STAGE) final $(TOP) --outputs $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef \
	  --inputs $(TOP)/eco_after.odb $(TOP_BACK_END) flow/finish.tcl -- \
	  env $(TOP_ENV) ROUTED=eco_after openroad -exit -no_init flow/finish.tcl
	@head -n 12 $(TOP)/reports/final.rpt

top-gds: top-final bank-gds
	@$(STAGE) gds $(TOP) --outputs $(TOP)/final.gds --inputs $(TOP)/final.def $(BANK)/final.gds flow/stream.py -- \
	  $(KLAYOUT_PYTHON) flow/stream.py atg_top $(TOP)/final.def $(TOP)/final.gds \
	  --technology $(ASAP7)/KLayout/asap7.lyt --lef $(STREAM_LEFS) $(BANK)/atg_bank.lef \
	  --gds $(STREAM_GDS) $(BANK)/final.gds --allow_empty 'fake.*'

# The top's views from its routed layout, each corner in a session of its own, from the constraints without
# a driving cell
TOP_VIEW_INPUTS = --inputs $(TOP)/final.odb $(TOP)/final.spef $(TOP_BACK_END) flow/platform.tcl flow/views.tcl

top-views: top-final
	@$(STAGE) views_slow $(TOP) --outputs $(TOP)/views/atg_top.slow.lib $(TOP)/views/atg_top.lef \
	  $(TOP)/views/atg_top.func.resolved.sdc $(TOP_VIEW_INPUTS) -- \
	  env $(TOP_ENV) CORNER=SS openroad -exit -no_init flow/views.tcl
	@$(STAGE) views_typical $(TOP) --outputs $(TOP)/views/atg_top.typical.lib $(TOP_VIEW_INPUTS) -- \
	  env $(TOP_ENV) CORNER=TT openroad -exit -no_init flow/views.tcl
	@$(STAGE) views_fast $(TOP) --outputs $(TOP)/views/atg_top.fast.lib $(TOP_VIEW_INPUTS) -- \
	  env $(TOP_ENV) CORNER=FF openroad -exit -no_init flow/views.tcl

# HAND-OFF
# What chip integration takes: the top's GDS with its eight banks, the abstract LEF of both levels with Liberty
# at each corner, the netlists of both levels with the parasitics that the sign-off command extracted from each
# at SS, TT and FF (the bank's go under every u_bank_* instance), the constraints of both modes as the project
# writes them (their port budgets use the sign-off command's clock-arrival helper) and the functional ones
# resolved against the layout by the timer. The list of files with their checksums goes beside them. Run the
# sign-off command at both levels first (SIGNOFF_TOP and SIGNOFF_BANK). Every view is then read back once.
HANDOFF := $(BUILD)/handoff

handoff: top-gds top-views
	@scripts/handoff.sh $(TOP) $(BANK) $(SIGNOFF_TOP) $(SIGNOFF_BANK) $(HANDOFF)

# BUMP FEED POINTS
# The [power] sources of the top's sign-off configuration come from the routed top's M9 straps: this writes
# them into signoff/atg_top.toml in place of the lines that were there.
top-bumps: top-final
	@env OUT=$(TOP) STAGE=final openroad -exit -no_init flow/bumps.tcl > $(TOP)/logs/bumps.log 2>&1
	@test "$$(grep -c '^sources\.' $(TOP)/bumps.toml)" -eq 2 || { echo "bumps: no sources written"; exit 1; }
	@python3 -c 'import sys; new = dict(l.split(" = ", 1) for l in open(sys.argv[1]).read().splitlines()); \
	  lines = open(sys.argv[2]).read().splitlines(); \
	  out = [k + " = " + new[k] if k in new else l for l in lines for k in [l.split(" = ", 1)[0]]]; \
	  open(sys.argv[2], "w").write("\n".join(out) + "\n")' $(TOP)/bumps.toml signoff/atg_top.toml
	@echo "bumps: $$(grep -o '"M9"' $(TOP)/bumps.toml | wc -l) feed points written into signoff/atg_top.toml"

# The routed top's picture, for the README
top-image-routed: top-final
	@$(STAGE) image_routed $(TOP) --outputs $(BUILD)/atg_top_routed.png --inputs $(TOP)/final.odb flow/image.tcl -- \
	  env $(TOP_ENV) STAGE=final IMAGE=$(BUILD)/atg_top_routed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	  flow/image.tcl
