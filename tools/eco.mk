# =============================================================================
# eco.mk  Layout of the release 1.1 ECO with laypnr
# =============================================================================
# Included by the Makefile after flow.mk. The scripts in flow/eco start from
# the routed 1.0 top and the edit file of the netlist patch. Each step writes
# its own DEF into ECO_OUT/layout, and the next step starts from it. ECO_OUT,
# ECO_START, ECO_EDITS and ECO_PICTURE may be set on the command line.

ECO_OUT     ?= $(BUILD)/eco
ECO_START   ?= $(BUILD)/timc/final.def
ECO_EDITS   ?= $(BUILD)/eco/edits.tcl
ECO_PICTURE ?= runs/timc_eco1.png
ECO_PREFIX  := eco1

ECO_LAYOUT  = $(ECO_OUT)/layout
ECO_TIMING  = $(ECO_OUT)/timing
ECO_LEFS    = $(abspath $(CELL_LEFS) $(timc_MACRO_LEFS))
ECO_SLOW    = $(abspath $(SLOW_LIBS) $(timc_MACRO_LIBS))
ECO_FAST    = $(abspath $(FAST_LIBS) $(timc_FAST_MACRO_LIBS))
ECO_TYPICAL = $(abspath $(TYPICAL_LIBS) $(BUILD)/lane/lane_typical.lib $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib))
ECO_func_SDCS  = $(abspath constraints/timc_func_case.sdc $(timc_SDC) constraints/timc_views.sdc)
ECO_shift_SDCS = $(abspath $(timc_TEST_SDC) constraints/timc_views.sdc)

ECO_SETUP_MARGIN := 20
ECO_HOLD_BUFFER  := BUFx2_ASAP7_75t_R

.PHONY: eco-layout eco-views eco-report eco-picture

eco-layout:  $(ECO_OUT)/final.def $(ECO_OUT)/final.gds $(ECO_OUT)/final.v \
             $(foreach corner,SS TT FF,$(ECO_OUT)/final_$(corner).spef) $(ECO_OUT)/final_flow.spef
eco-views:   $(ECO_OUT)/timc.lef $(foreach corner,slow fast typical,$(ECO_OUT)/timc_$(corner).lib)
eco-report:  $(ECO_OUT)/report.txt
eco-picture: $(ECO_PICTURE)

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# $(call eco_step,SCRIPT,STAGE,LIBS,SETTINGS): one laypnr session in the
# layout folder, with its log beside the stage's DEF
define eco_step
	@mkdir -p $(ECO_LAYOUT)
	cd $(ECO_LAYOUT) && LEFS="$(ECO_LEFS)" LIBS="$(3)" $(4) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath flow/eco/$(1)) > $(2).log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/$(2).log; exit 1; }
	@grep -h 'FLW-06[0-9][0-9]\]' $(ECO_LAYOUT)/$(2).log | sed 's/^/$(2): /' || true
endef

# $(call eco_extract,DEF,SPEF): openroad's extraction with the sign-off's rules
define eco_extract
	@mkdir -p $(dir $(2))
	cd $(dir $(2)) && LEFS="$(ECO_LEFS)" LIBS="$(ECO_SLOW)" DEF=$(abspath $(1)) SPEF=$(abspath $(2)) \
	openroad -no_splash -threads $(THREADS) -exit $(abspath scripts/routed_extract.tcl) \
	  > $(abspath $(2:.spef=_extract.log)) 2>&1 \
	  || { tail -20 $(abspath $(2:.spef=_extract.log)); exit 1; }
endef

# $(call eco_route,IN,OUT,NETS)
define eco_route
	$(call eco_step,route.tcl,$(basename $(notdir $(2))),$(ECO_SLOW),\
	  DEF_IN=$(abspath $(1)) DEF_OUT=$(abspath $(2)) NETS_FILES="$(abspath $(3))" \
	  DRC_OUT=$(abspath $(2:.def=.drc)))
endef

# $(call eco_round,IN,SPEF,OUT,CORNER,MODE,REPAIR,ECO_FILES)
define eco_round
	$(call eco_step,timing.tcl,$(basename $(notdir $(3))),$(ECO_$(4)),\
	  DEF_IN=$(abspath $(1)) SPEF=$(abspath $(2)) SDCS="$(ECO_$(5)_SDCS)" \
	  ECO_FILES="$(abspath $(7))" ECO_REPAIR=$(6) ECO_PREFIX=$(ECO_PREFIX) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=10 ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) \
	  ECO_BUFFER_PS=$(ECO_BUFFER_PS_$(call eco_corner,$(4))) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	  TABLE=$(abspath $(3:.def=.txt)) REPORT=$(abspath $(3:.def=.rpt)) DEF_OUT=$(abspath $(3)) \
	  NETS_OUT=$(abspath $(3:.def=.nets)) CELLS_OUT=$(abspath $(3:.def=.cells)))
endef
eco_corner = $(if $(filter FAST,$(1)),fast,slow)

$(ECO_LAYOUT)/start.spef: $(ECO_START) scripts/routed_extract.tcl
	$(call eco_extract,$<,$@)

# Netlist edits, fillers and decaps out
$(ECO_LAYOUT)/1_edit.def: $(ECO_START) $(ECO_EDITS) flow/eco/edit.tcl
	$(call eco_step,edit.tcl,1_edit,$(ECO_SLOW),\
	  DEF_IN=$(abspath $(ECO_START)) EDITS=$(abspath $(ECO_EDITS)) DEF_OUT=$(abspath $@) \
	  NETS_OUT=$(abspath $(ECO_LAYOUT)/1_edit.nets) CELLS_OUT=$(abspath $(ECO_LAYOUT)/1_edit.cells))

# New cells placed and new registers on their trees, timed on the start's
# extraction
$(ECO_LAYOUT)/2_place.def: $(ECO_LAYOUT)/1_edit.def $(ECO_LAYOUT)/start.spef $(ECO_EDITS) flow/eco/place.tcl \
                           $(ECO_func_SDCS)
	$(call eco_step,place.tcl,2_place,$(ECO_SLOW),\
	  DEF_IN=$(abspath $<) SPEF=$(abspath $(ECO_LAYOUT)/start.spef) SDCS="$(ECO_func_SDCS)" \
	  EDITS=$(abspath $(ECO_EDITS)) DEF_OUT=$(abspath $@) NETS_OUT=$(abspath $(ECO_LAYOUT)/2_place.nets))

$(ECO_LAYOUT)/3_route.def: $(ECO_LAYOUT)/2_place.def flow/eco/route.tcl
	$(call eco_route,$<,$@,$(ECO_LAYOUT)/1_edit.nets $(ECO_LAYOUT)/2_place.nets)

# Repair rounds on new paths: setup at SS in func, then hold at FF in each
# mode, each routed and extracted again before the next.
$(ECO_LAYOUT)/%.spef: $(ECO_LAYOUT)/%.def scripts/routed_extract.tcl
	$(call eco_extract,$<,$@)

$(ECO_LAYOUT)/4_setup.def: $(ECO_LAYOUT)/3_route.def $(ECO_LAYOUT)/3_route.spef flow/eco/timing.tcl $(ECO_func_SDCS)
	$(call eco_round,$<,$(ECO_LAYOUT)/3_route.spef,$@,SLOW,func,setup,$(ECO_LAYOUT)/1_edit.cells)

$(ECO_LAYOUT)/4_route.def: $(ECO_LAYOUT)/4_setup.def flow/eco/route.tcl
	$(call eco_route,$<,$@,$(ECO_LAYOUT)/4_setup.nets)

$(ECO_LAYOUT)/5_hold_func.def: $(ECO_LAYOUT)/4_route.def $(ECO_LAYOUT)/4_route.spef flow/eco/timing.tcl $(ECO_func_SDCS)
	$(call eco_round,$<,$(ECO_LAYOUT)/4_route.spef,$@,FAST,func,hold,$(ECO_LAYOUT)/1_edit.cells)

$(ECO_LAYOUT)/5_route.def: $(ECO_LAYOUT)/5_hold_func.def flow/eco/route.tcl
	$(call eco_route,$<,$@,$(ECO_LAYOUT)/5_hold_func.nets)

$(ECO_LAYOUT)/6_hold_shift.def: $(ECO_LAYOUT)/5_route.def $(ECO_LAYOUT)/5_route.spef flow/eco/timing.tcl \
                                $(ECO_shift_SDCS)
	$(call eco_round,$<,$(ECO_LAYOUT)/5_route.spef,$@,FAST,shift,hold,\
	  $(ECO_LAYOUT)/1_edit.cells $(ECO_LAYOUT)/5_hold_func.cells)

$(ECO_LAYOUT)/6_route.def: $(ECO_LAYOUT)/6_hold_shift.def flow/eco/route.tcl
	$(call eco_route,$<,$@,$(ECO_LAYOUT)/6_hold_shift.nets)

# Fill, supplies, netlist and the database of the views
$(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.odb &: $(ECO_LAYOUT)/6_route.def flow/eco/finish.tcl
	$(call eco_step,finish.tcl,7_finish,$(ECO_SLOW),\
	  DEF_IN=$(abspath $<) FILL_CELLS="$(FILL_CELLS)" DEF_OUT=$(abspath $(ECO_OUT)/final.def) \
	  VERILOG_OUT=$(abspath $(ECO_OUT)/final.v) DB_OUT=$(abspath $(ECO_OUT)/final.odb))

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction.
$(ECO_OUT)/final_SS.spef: $(ECO_OUT)/final.def scripts/routed_extract.tcl
	$(call eco_extract,$<,$@)

$(ECO_OUT)/final_TT.spef $(ECO_OUT)/final_FF.spef: $(ECO_OUT)/final_SS.spef
	cp $< $@

# laypnr's own extraction with the same rules, as the flow's final report
# gives 1.0's: the own checks time the ECO's top with it, so that their
# figures compare with 1.0's.
$(ECO_OUT)/final_flow.spef: $(ECO_OUT)/final.def scripts/routed_extract.tcl
	cd $(ECO_OUT) && LEFS="$(ECO_LEFS)" LIBS="$(ECO_SLOW)" DEF=$(abspath $<) SPEF=$(abspath $@) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath scripts/routed_extract.tcl) \
	  > $(abspath $(ECO_OUT)/final_flow_extract.log) 2>&1 \
	  || { tail -20 $(abspath $(ECO_OUT)/final_flow_extract.log); rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# As the stock flow's final stage: KLayout streams the DEF with the cells'
# and the lane's GDS. The technology file finds its LEFs relative to the
# DEF's folder, so it is written there.
ECO_GDS_FILES = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(BUILD)/lane/final.gds)

$(ECO_OUT)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ECO_LEFS) --reference-dir $(abspath $(ECO_OUT)) \
	  --map-files $(wildcard $(PLATFORM)/*map)

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def $(ECO_OUT)/klayout.lyt $(BUILD)/lane/final.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=timc -rd in_def=$(abspath $<) \
	  -rd in_files="$(ECO_GDS_FILES)" -rd seal_file="" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(ECO_OUT)/klayout.lyt) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/gds.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# One corner a session, from the functional SDC without set_driving_cell,
# as the 1.0 views are written.
$(ECO_OUT)/abstract.sdc: constraints/timc_func_case.sdc $(timc_SDC)
	@mkdir -p $(ECO_OUT)
	cat $^ | grep -v '^set_driving_cell' > $@

# $(call eco_view,CORNER,LIBS,LEF)
define eco_view
	cd $(ECO_OUT) && DESIGN_DB=$(abspath $(ECO_OUT)/final.odb) DESIGN_SDC=$(abspath $(ECO_OUT)/abstract.sdc) \
	LIBS="$(2)" CORNER=$(1) LIB_OUT=$(abspath $(ECO_OUT)/timc_$(1).lib) LEF_OUT=$(3) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath flow/common/abstract.tcl) \
	  > $(abspath $(ECO_OUT)/abstract_$(1).log) 2>&1 \
	  || { tail -20 $(abspath $(ECO_OUT)/abstract_$(1).log); exit 1; }
endef

ECO_VIEW_INPUTS = $(ECO_OUT)/final.odb $(ECO_OUT)/abstract.sdc flow/common/abstract.tcl

$(ECO_OUT)/timc_slow.lib $(ECO_OUT)/timc.lef &: $(ECO_VIEW_INPUTS)
	$(call eco_view,slow,$(ECO_SLOW),$(abspath $(ECO_OUT)/timc.lef))

$(ECO_OUT)/timc_fast.lib: $(ECO_VIEW_INPUTS)
	$(call eco_view,fast,$(ECO_FAST),)

$(ECO_OUT)/timc_typical.lib: $(ECO_VIEW_INPUTS)
	$(call eco_view,typical,$(ECO_TYPICAL),)

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# Each mode at SS and FF, on the start and on the final layout, one session
# each.
ECO_CHECKS = $(foreach side,start eco,$(foreach mode,func shift,$(foreach corner,slow fast,\
               $(ECO_TIMING)/$(side)_$(mode)_$(corner).txt)))

eco_side_def  = $(if $(filter start,$(1)),$(ECO_START),$(ECO_OUT)/final.def)
eco_side_spef = $(if $(filter start,$(1)),$(ECO_LAYOUT)/start.spef,$(ECO_OUT)/final_SS.spef)
eco_side_ecos = $(if $(filter eco,$(1)),$(ECO_LAYOUT)/1_edit.cells $(ECO_LAYOUT)/5_hold_func.cells $(ECO_LAYOUT)/6_hold_shift.cells)

$(ECO_TIMING)/start_%.txt: $(ECO_START) $(ECO_LAYOUT)/start.spef flow/eco/timing.tcl $(ECO_func_SDCS) $(ECO_shift_SDCS)
	$(call eco_check,start,$*,$@)

$(ECO_TIMING)/eco_%.txt: $(ECO_OUT)/final.def $(ECO_OUT)/final_SS.spef flow/eco/timing.tcl \
                         $(ECO_func_SDCS) $(ECO_shift_SDCS)
	$(call eco_check,eco,$*,$@)

# $(call eco_check,SIDE,MODE_CORNER,TABLE)
define eco_check
	@mkdir -p $(ECO_TIMING)
	cd $(ECO_TIMING) && LEFS="$(ECO_LEFS)" \
	LIBS="$(ECO_$(call eco_upper,$(lastword $(subst _, ,$(2)))))" \
	DEF_IN=$(abspath $(call eco_side_def,$(1))) SPEF=$(abspath $(call eco_side_spef,$(1))) \
	SDCS="$(ECO_$(firstword $(subst _, ,$(2)))_SDCS)" ECO_FILES="$(abspath $(call eco_side_ecos,$(1)))" \
	ECO_REPAIR=none TABLE=$(abspath $(3)) REPORT=$(abspath $(3:.txt=.rpt)) \
	$(LAYPNR) -threads $(THREADS) -exit $(abspath flow/eco/timing.tcl) \
	  > $(abspath $(3:.txt=.log)) 2>&1 \
	  || { tail -20 $(abspath $(3:.txt=.log)); exit 1; }
endef
eco_upper = $(if $(filter fast,$(1)),FAST,SLOW)

$(ECO_OUT)/report.txt: $(ECO_START) $(ECO_OUT)/final.def $(ECO_CHECKS) flow/eco/report.py
	python3 flow/eco/report.py $(ECO_START) $(ECO_OUT)/final.def $(ECO_TIMING) $@
	@sed -n '/^Worst slack/,/^Worst endpoints/p' $@

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
$(ECO_PICTURE): $(ECO_OUT)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(ECO_LEFS)" DEF_IN=$(abspath $<) PICTURE=$(abspath $@) \
	openroad -exit -no_splash flow/common/picture.tcl > $(ECO_OUT)/picture.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/picture.log; exit 1; }
