TOP         := tillite_l1
TOP_BUILD   ?= build/$(TOP)
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_THREADS ?= 6
# The detailed route is most of the top's run and scales with threads: it is
# pinned at a count of its own, so that its result repeats.
ROUTE_THREADS := 12
TOP_SDC     := sdc/$(TOP)_func.sdc
TOP_FLOW_SDC := flow/$(TOP)/flow.sdc
TOP_FLOW_SHIFT_SDC := flow/$(TOP)/flow_shift.sdc
TOP_CONSTRAINTS := $(TOP_FLOW_SDC) $(TOP_SDC) $(TOP_FLOW_SHIFT_SDC) flow/$(TOP)/reference_parasitics.tcl
BANK_GDS    := build/l1_bank/final.gds
VIEWS       := build/views
VIEW_CORNERS := SS TT FF

# The bank's furthest database by stage number, or its final one, gives the
# views. It is read, never made here: it enters the view stamps by checksum
# only, so that no rule of the bank's own flow is started from the top.
BANK_SOURCE ?= $(lastword build/l1_bank/2_floorplan.odb \
	$(sort $(filter-out %.tmp.odb,$(wildcard build/l1_bank/[2-6]_*.odb))) \
	$(wildcard build/l1_bank/final.odb))
BANK_SDC    := sdc/l1_bank_func.sdc

TOP_RTL_FILES := $(shell tclsh flow/lib/design_files.tcl designs/$(TOP).json)
TOP_OPENROAD  := openroad -no_init -threads $(TOP_THREADS) -exit
ROUTE_OPENROAD := openroad -no_init -threads $(ROUTE_THREADS) -exit
TOP_STAMP     = $(TOOLS) threads=$(TOP_THREADS) block=$(TOP)

TOP_ENV  := FLOW_BLOCK=$(TOP) FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(TOP_THREADS) \
	FLOW_SDC=$(TOP_FLOW_SDC) RTL_FILES="$(TOP_RTL_FILES)"
VIEW_ENV := FLOW_BLOCK=l1_bank FLOW_BUILD=$(VIEWS) FLOW_THREADS=$(TOP_THREADS) \
	FLOW_SDC=$(BANK_SDC) ABSTRACT_SOURCE=$(BANK_SOURCE)

TOP_SETUP     := flow/lib/platform.tcl flow/$(TOP)/setup.tcl
TOP_LIBRARY   := $(TOP_SETUP) flow/lib/util.tcl $(VIEWS)/l1_bank.lef $(VIEWS)/l1_bank_SS.lib
TOP_CORNERS   := $(TOP_LIBRARY) $(VIEWS)/l1_bank_FF.lib $(VIEWS)/l1_bank_TT.lib
TOP_FLOORPLAN := flow/lib/floorplan_util.tcl flow/lib/scan.tcl
VIEW_LIBRARY  := flow/lib/platform.tcl flow/lib/util.tcl flow/l1_bank/setup.tcl

.PHONY: feed_points views top_picture top_synth top_floorplan top_pdn top_gplace top_resize top_place top_report top_cts \
	top_groute top_route top_vt top_eco top_fill top_gds top_reports top_signoff top_all

views:         $(VIEWS)/l1_bank.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/l1_bank_$(corner).lib)
top_synth:     $(TOP_BUILD)/1_synth.v
top_floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top_pdn:       $(TOP_BUILD)/2_floorplan.odb
top_gplace:    $(TOP_BUILD)/3_1_gplace.odb
top_resize:    $(TOP_BUILD)/3_2_resize.odb
top_place:     $(TOP_BUILD)/3_place.odb
top_report:    $(TOP_BUILD)/reports/3_place.txt
top_cts:       $(TOP_BUILD)/4_cts.odb
top_groute:    $(TOP_BUILD)/5_1_grt.odb
top_route:     $(TOP_BUILD)/5_route.odb
top_eco:       $(TOP_BUILD)/5_15_route.odb
top_vt:        $(TOP_BUILD)/5_4_vt.odb
top_fill:      $(TOP_BUILD)/final.odb
top_gds:       $(TOP_BUILD)/final.gds
top_reports:   $(foreach stage,3_place 4_cts 5_1_grt final,$(TOP_BUILD)/reports/$(stage).txt)
top_picture:   $(TOP_BUILD)/final_layout.png
top_all:       views top_reports top_gds top_picture

$(TOP_BUILD)/.%.sum: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(TOP_STAMP)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

$(VIEWS)/.%.sum: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(TOP_STAMP)" flow/lib/stamp.sh $@ $(filter-out FORCE,$^) $(BANK_SOURCE)

# BANK VIEWS
$(VIEWS)/.lef.sum: flow/lib/abstract_lef.tcl $(VIEW_LIBRARY)
$(VIEWS)/l1_bank.lef: $(VIEWS)/.lef.sum
	$(call run_stage,$(VIEWS)/logs,lef,$(VIEW_ENV) ABSTRACT_LEF=$@ $(TOP_OPENROAD) flow/lib/abstract_lef.tcl)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/.liberty_$(corner).sum): \
	flow/lib/abstract_liberty.tcl $(VIEW_LIBRARY) $(BANK_SDC)
$(VIEWS)/l1_bank_%.lib: $(VIEWS)/.liberty_%.sum
	$(call run_stage,$(VIEWS)/logs,liberty_$*,$(VIEW_ENV) ABSTRACT_CORNER=$* ABSTRACT_LIBERTY=$@ \
	  $(TOP_OPENROAD) flow/lib/abstract_liberty.tcl)

# TOP STAGES
$(TOP_BUILD)/.synth.sum: flow/lib/synth.tcl flow/lib/top_synth.tcl $(TOP_SETUP) $(TOP_RTL_FILES)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/.synth.sum
	$(call run_stage,$(TOP_LOGS),synth,$(TOP_ENV) TMPDIR=/tmp yosys -q -c flow/lib/top_synth.tcl)
	cp $@ $(TOP_BUILD)/synth.v

$(TOP_BUILD)/.floorplan.sum: $(TOP_BUILD)/1_synth.v flow/lib/floorplan.tcl flow/$(TOP)/floorplan.tcl \
	$(TOP_LIBRARY) $(TOP_FLOORPLAN)
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/.floorplan.sum
	$(call run_stage,$(TOP_LOGS),floorplan,$(TOP_ENV) $(TOP_OPENROAD) flow/lib/floorplan.tcl)

$(TOP_BUILD)/.pdn.sum: $(TOP_BUILD)/2_1_floorplan.odb flow/lib/pdn.tcl flow/$(TOP)/pdn.tcl \
	flow/$(TOP)/pdn_joints.tcl \
	$(TOP_LIBRARY) $(TOP_FLOORPLAN)
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/.pdn.sum
	$(call run_stage,$(TOP_LOGS),pdn,$(TOP_ENV) $(TOP_OPENROAD) flow/lib/pdn.tcl)

$(TOP_BUILD)/.gplace.sum: $(TOP_BUILD)/2_floorplan.odb flow/lib/top_global_place.tcl flow/lib/scan.tcl \
	flow/lib/top_scan.tcl flow/$(TOP)/fences.tcl flow/$(TOP)/port_cells.tcl flow/$(TOP)/bank_pin_cells.tcl \
	flow/lib/spare_cells.tcl \
	$(TOP_LIBRARY) $(TOP_CONSTRAINTS)
$(TOP_BUILD)/3_1_gplace.odb: $(TOP_BUILD)/.gplace.sum
	$(call run_stage,$(TOP_LOGS),gplace,$(TOP_ENV) $(TOP_OPENROAD) flow/lib/top_global_place.tcl)

$(TOP_BUILD)/.resize.sum: $(TOP_BUILD)/3_1_gplace.odb flow/lib/resize.tcl $(TOP_LIBRARY) $(TOP_CONSTRAINTS)
$(TOP_BUILD)/3_2_resize.odb: $(TOP_BUILD)/.resize.sum
	$(call run_stage,$(TOP_LOGS),resize,$(TOP_ENV) $(TOP_OPENROAD) flow/lib/resize.tcl)

$(TOP_BUILD)/.place.sum: $(TOP_BUILD)/3_2_resize.odb flow/lib/detail_place.tcl $(TOP_LIBRARY)
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/.place.sum
	$(call run_stage,$(TOP_LOGS),place,$(TOP_ENV) $(TOP_OPENROAD) flow/lib/detail_place.tcl)

# CLOCK TREE AND REPAIR
# The north and east regions' trees come first, in a session of their own.
# The tree session then stitches the top's scan chains again along its leaves.
# Each corner is then repaired in a session of its own: the tree and SS, hold
# at FF, then SS again for the setup paths that the hold buffers slowed.
$(TOP_BUILD)/.cts_regions.sum: $(TOP_BUILD)/3_place.odb flow/lib/clock.tcl flow/$(TOP)/clock.tcl \
	$(TOP_LIBRARY) $(TOP_CONSTRAINTS)
$(TOP_BUILD)/4_0_regions.odb: $(TOP_BUILD)/.cts_regions.sum
	$(call run_stage,$(TOP_LOGS),cts_regions,$(TOP_ENV) CLOCK_PART=regions $(TOP_OPENROAD) \
	  flow/lib/clock.tcl)

$(TOP_BUILD)/.cts_tree.sum: $(TOP_BUILD)/4_0_regions.odb flow/lib/clock.tcl flow/$(TOP)/clock.tcl \
	flow/lib/scan.tcl flow/lib/top_scan.tcl flow/lib/top_restitch.tcl $(TOP_LIBRARY) $(TOP_CONSTRAINTS)
$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/.cts_tree.sum
	$(call run_stage,$(TOP_LOGS),cts_tree,$(TOP_ENV) CLOCK_PART=tree $(TOP_OPENROAD) flow/lib/clock.tcl)

$(TOP_BUILD)/.cts_hold.sum: $(TOP_BUILD)/4_1_cts.odb flow/lib/clock.tcl $(TOP_CORNERS) \
	$(TOP_CONSTRAINTS)
$(TOP_BUILD)/4_2_hold.odb: $(TOP_BUILD)/.cts_hold.sum
	$(call run_stage,$(TOP_LOGS),cts_hold,$(TOP_ENV) CLOCK_PART=repair REPAIR_CORNER=fast REPAIR_SOURCE=4_1_cts \
	  REPAIR_TARGET=4_2_hold $(TOP_OPENROAD) flow/lib/clock.tcl)

# The shift mode is repaired for hold at FF and SS too, each in a session of
# its own, before the last functional session at SS.
SHIFT_SDC := sdc/$(TOP)_shift.sdc
$(TOP_BUILD)/.shift_fast.sum: $(TOP_BUILD)/4_2_hold.odb flow/lib/clock.tcl $(TOP_CORNERS) \
	$(TOP_CONSTRAINTS) $(SHIFT_SDC)
$(TOP_BUILD)/4_3_shift.odb: $(TOP_BUILD)/.shift_fast.sum
	$(call run_stage,$(TOP_LOGS),shift_fast,$(TOP_ENV) CLOCK_PART=repair REPAIR_CORNER=fast REPAIR_SDC=$(TOP_FLOW_SHIFT_SDC) \
	  REPAIR_SOURCE=4_2_hold REPAIR_TARGET=4_3_shift $(TOP_OPENROAD) flow/lib/clock.tcl)

$(TOP_BUILD)/.shift_slow.sum: $(TOP_BUILD)/4_3_shift.odb flow/lib/clock.tcl $(TOP_LIBRARY) \
	$(TOP_CONSTRAINTS) $(SHIFT_SDC)
$(TOP_BUILD)/4_4_shift.odb: $(TOP_BUILD)/.shift_slow.sum
	$(call run_stage,$(TOP_LOGS),shift_slow,$(TOP_ENV) CLOCK_PART=repair REPAIR_CORNER=slow REPAIR_SDC=$(TOP_FLOW_SHIFT_SDC) \
	  REPAIR_SOURCE=4_3_shift REPAIR_TARGET=4_4_shift $(TOP_OPENROAD) flow/lib/clock.tcl)

$(TOP_BUILD)/.cts.sum: $(TOP_BUILD)/4_4_shift.odb flow/lib/clock.tcl $(TOP_LIBRARY) \
	$(TOP_CONSTRAINTS)
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/.cts.sum
	$(call run_stage,$(TOP_LOGS),cts,$(TOP_ENV) CLOCK_PART=repair REPAIR_CORNER=slow REPAIR_SOURCE=4_4_shift \
	  REPAIR_TARGET=4_cts $(TOP_OPENROAD) flow/lib/clock.tcl)

$(TOP_BUILD)/.groute.sum: $(TOP_BUILD)/4_cts.odb flow/lib/global_route.tcl flow/$(TOP)/global_route.tcl \
	flow/$(TOP)/route.tcl $(TOP_LIBRARY) $(TOP_CONSTRAINTS)
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/.groute.sum
	$(call run_stage,$(TOP_LOGS),groute,$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) \
	  flow/lib/global_route.tcl)

$(TOP_BUILD)/.route.sum: private TOP_STAMP = $(TOOLS) threads=$(ROUTE_THREADS) block=$(TOP)
$(TOP_BUILD)/.route.sum: $(TOP_BUILD)/5_1_grt.odb flow/lib/top_detail_route.tcl flow/$(TOP)/route.tcl \
	$(TOP_LIBRARY)
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/.route.sum
	$(call run_stage,$(TOP_LOGS),route,$(TOP_ENV) FLOW_THREADS=$(ROUTE_THREADS) \
	  $(ROUTE_OPENROAD) flow/lib/top_detail_route.tcl)

# THRESHOLD-VOLTAGE ECO
# Setup misses on the routed layout are mended by swapping the cells of each
# failing path to SLVT, which moves no cell and no wire; the fast session
# takes back any swap on a path that then misses hold.
# vt_session NAME,CORNER,SOURCE,TARGET[,ENV]
define vt_session
$(TOP_BUILD)/.$(1).sum: $(TOP_BUILD)/$(3).odb flow/lib/top_vt_eco.tcl $(TOP_CORNERS) $(TOP_CONSTRAINTS)
$(TOP_BUILD)/$(4).odb: $(TOP_BUILD)/.$(1).sum
	$$(call run_stage,$(TOP_LOGS),$(1),$(TOP_ENV) $(5) ECO_CORNER=$(2) ECO_SOURCE=$(3) \
	  ECO_TARGET=$(4) $(TOP_OPENROAD) flow/lib/top_vt_eco.tcl)
endef
$(eval $(call vt_session,vt_setup,slow,5_route,5_3_vt))
$(eval $(call vt_session,vt_hold,fast,5_3_vt,5_4_vt))

# ECO ROUND
# The routed layout is repaired on the SPEF that the threshold-voltage stage
# extracted, one corner a session (flow/lib/top_eco.tcl): the port registers'
# clocks, repeaters on the routed paths of long nets, slew on estimates for
# the rest, and hold in the functional and the shift mode. The edit sessions
# leave the nets that they change without wires, and one detailed route
# routes them all; a late slew session and a second route follow (below).
ECO_INPUTS := flow/lib/top_eco.tcl flow/lib/hold_cells.tcl flow/lib/held_cells.tcl flow/$(TOP)/route.tcl flow/$(TOP)/port_skew.tcl $(TOP_CORNERS) \
	$(TOP_CONSTRAINTS) $(SHIFT_SDC)
ECO_ENV := $(TOP_ENV) FLOW_THREADS=$(ROUTE_THREADS) ECO_SPEF=5_3_vt

# eco_session NAME,PART,CORNER,SDC,SOURCE,TARGET[,ENV]
define eco_session
$(TOP_BUILD)/.eco_$(1).sum: private TOP_STAMP = $(TOOLS) threads=$(ROUTE_THREADS) block=$(TOP)
$(TOP_BUILD)/.eco_$(1).sum: $(TOP_BUILD)/$(5).odb $(ECO_INPUTS)
$(TOP_BUILD)/$(6).odb: $(TOP_BUILD)/.eco_$(1).sum
	$$(call run_stage,$(TOP_LOGS),eco_$(1),$(ECO_ENV) $(7) ECO_PART=$(2) ECO_CORNER=$(3) ECO_SDC=$(4) \
	  ECO_SOURCE=$(5) ECO_TARGET=$(6) $(ROUTE_OPENROAD) flow/lib/top_eco.tcl)
endef
$(eval $(call eco_session,skew,skew,slow,$(TOP_SDC),5_4_vt,5_5_skew))
$(eval $(call eco_session,slew,slew,slow,$(TOP_SDC),5_5_skew,5_6_slew))
$(eval $(call eco_session,path,path,slow,$(TOP_SDC),5_6_slew,5_7_path))
$(eval $(call eco_session,design,design,slow,$(TOP_SDC),5_7_path,5_8_design))
$(eval $(call eco_session,hold,hold,fast,$(TOP_SDC),5_8_design,5_9_hold))
$(eval $(call eco_session,shift,hold,fast,$(SHIFT_SDC),5_9_hold,5_10_shift))

# eco_route NAME,SOURCE,TARGET[,ENV]
# A route session that the router stops (DRT-1231) writes the net to
# TARGET.unroute, and the next of three sessions starts from the list.
define eco_route
$(TOP_BUILD)/.eco_$(1).sum: private TOP_STAMP = $(TOOLS) threads=$(ROUTE_THREADS) block=$(TOP)
$(TOP_BUILD)/.eco_$(1).sum: $(TOP_BUILD)/$(2).odb $(ECO_INPUTS)
$(TOP_BUILD)/$(3).odb: $(TOP_BUILD)/.eco_$(1).sum
	@rm -f $(TOP_BUILD)/$(3).unroute
	$$(call run_stage,$(TOP_LOGS),eco_$(1),for attempt in 1 2 3; do $(ECO_ENV) $(4) ECO_PART=route \
	  ECO_CORNER=slow ECO_SDC=$(TOP_SDC) ECO_SOURCE=$(2) ECO_TARGET=$(3) \
	  $(ROUTE_OPENROAD) flow/lib/top_eco.tcl && break; \
	  test $$$$attempt -lt 3 && test -s $(TOP_BUILD)/$(3).unroute || exit 1; done)
endef
# The net that stopped earlier routes of this layout (DRT-1231 at
# response_slot_q[49]_reg/SI) is routed fresh from the first pass.
$(eval $(call eco_route,route,5_10_shift,5_11_route,ECO_FRESH_NETS=_06390_))

# The threshold-voltage stage runs again on the repaired layout, since the
# hold sessions judge no setup at SS.
# With VT_OUTPUTS, the slow session also gives SLVT drivers to pins over the
# slew limit and both sessions choose the AXI outputs' flavours.
$(eval $(call vt_session,vt_eco_setup,slow,5_11_route,5_12_vt,VT_OUTPUTS=1))
$(eval $(call vt_session,vt_eco_hold,fast,5_12_vt,5_13_vt,VT_OUTPUTS=1))

# LATE SLEW
# The round's route moves nets that no session touched, and nets that the
# slew session made are judged there by estimates only: after the second
# single-round try's route, five pins read 323.7 to 344.3 ps at SS (a new
# repeater's 200 um net, a BUFx3 driving 166 um, a bank's scan output over
# a bank). The slew session runs again on the routed layout's own
# extraction for the nets over the limit itself, a second route routes its
# nets, and the threshold-voltage stage runs on that layout again.
$(eval $(call eco_session,late_slew,slew,slow,$(TOP_SDC),5_13_vt,5_14_slew,ECO_SPEF=5_12_vt ECO_LATE=1))
$(eval $(call eco_route,late_route,5_14_slew,5_15_route))
$(eval $(call vt_session,vt_late_setup,slow,5_15_route,5_16_vt,VT_OUTPUTS=1))
$(eval $(call vt_session,vt_late_hold,fast,5_16_vt,5_17_vt,VT_OUTPUTS=1))

TOP_ROUTED := 5_17_vt
$(TOP_BUILD)/.fill.sum: $(TOP_BUILD)/$(TOP_ROUTED).odb flow/lib/fill.tcl $(TOP_LIBRARY)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/.fill.sum
	$(call run_stage,$(TOP_LOGS),fill,$(TOP_ENV) FILL_SOURCE=$(TOP_ROUTED) $(TOP_OPENROAD) flow/lib/fill.tcl)

# The banks are streamed from their own GDS, so the top's GDS waits for it.
$(TOP_BUILD)/.gds.sum: $(TOP_BUILD)/final.odb flow/lib/gds.py $(VIEWS)/l1_bank.lef $(wildcard $(BANK_GDS))
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/.gds.sum
	@test -f $(BANK_GDS) || { echo "$(TOP): no $(BANK_GDS), so the top's GDS is not streamed"; exit 1; }
	$(call run_stage,$(TOP_LOGS),gds,$(TOP_ENV) $(PYTHON_EXE) flow/lib/gds.py \
	  $(TOP_BUILD)/final.def $@ fakeram7_64x256 --block $(VIEWS)/l1_bank.lef $(BANK_GDS))

# The routed layout's picture, for the run records.
$(TOP_BUILD)/.picture.sum: $(TOP_BUILD)/final.odb flow/lib/layout_picture.tcl
$(TOP_BUILD)/final_layout.png: $(TOP_BUILD)/.picture.sum
	$(call run_stage,$(TOP_LOGS),picture,PICTURE_SOURCE=$(TOP_BUILD)/final.odb PICTURE_TARGET=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/lib/layout_picture.tcl)

# REPORTS
# Placement is reported at SS with ideal clocks, later stages at each corner
# in a session of its own, SS first because it extracts the routed stages.
# The detailed route is reported as the final layout only: until the
# threshold-voltage stage renames them, the tree's sampler tap nets carry
# escapes that a SPEF cannot give back.
$(TOP_BUILD)/.report_3_place.sum: $(TOP_BUILD)/3_place.odb
$(TOP_BUILD)/.report_4_cts.sum: $(TOP_BUILD)/4_cts.odb
$(TOP_BUILD)/.report_5_1_grt.sum: $(TOP_BUILD)/5_1_grt.odb
$(TOP_BUILD)/.report_final.sum: $(TOP_BUILD)/final.odb
$(foreach stage,3_place 4_cts 5_1_grt final,$(TOP_BUILD)/.report_$(stage).sum): \
	flow/lib/top_report.tcl flow/lib/report_util.tcl flow/lib/scan.tcl $(TOP_CORNERS) $(TOP_CONSTRAINTS)
report_corners = $(if $(filter 3_place,$(1)),slow,slow fast typical)
$(TOP_BUILD)/reports/%.txt: $(TOP_BUILD)/.report_%.sum
	$(call run_stage,$(TOP_LOGS),report_$*,for corner in $(call report_corners,$*); do \
	  $(TOP_ENV) REPORT_STAGE=$* REPORT_CORNER=$$corner QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) flow/lib/top_report.tcl || exit 1; done)
	cat $(foreach corner,$(call report_corners,$*),$(TOP_BUILD)/reports/$*_$(corner).txt) > $@

# SIGN-OFF
top_signoff: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
	nice signoff run -j $(TOP_THREADS) signoff/$(TOP).toml --out build/signoff_top --record

# FEED POINTS
# The top's drop analysis is fed at the bumps of the parent grid. The list is
# written by the placement report from the M9 straps and committed, since the
# sign-off configuration includes it.
FEED_POINTS := signoff/$(TOP)_feed_points.toml
feed_points: $(TOP_BUILD)/reports/3_place.txt
	{ echo "# Generated by 'make feed_points' from the M9 straps (flow/lib/top_report.tcl)."; \
	  echo "[power]"; cat $(TOP_BUILD)/reports/feed_points.toml; } > $(FEED_POINTS)
