FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
RTL_DIR ?= rtl

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) TMPDIR=/tmp
RTL = $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))

# STAGES
# Synthesis ends at the netlist. The placement step loads it into a database with the views
# of the macros (for the top, the partition's abstract) and then gives the floorplan the SDC
# as written, because scan_replace has made new instances since the database step read it.

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so
# stages rerun on changed content, never on dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# PARTITION
include flow/mlc_bank_lane/rtl.mk
BANK = build/mlc_bank_lane
BANK_FLOW = flow/mlc_bank_lane
BANK_ORFS = $(ORFS) DESIGN_CONFIG=$(BANK_FLOW)/config.mk WORK_HOME=$(BANK)
BANK_RESULTS = $(BANK)/results/ihp-sg13g2/mlc_bank_lane/base
BANK_SETUP = $(BANK_FLOW)/config.mk $(BANK_FLOW)/setup.mk $(BANK_FLOW)/mlc_bank_lane.sdc $(FLOW_LIB)

$(BANK)/synth.stamp: $(BANK_RTL) $(BANK_SETUP) $(BANK_FLOW)/rtl.mk FORCE
	$(stamp)

$(BANK)/synth.v: $(BANK)/synth.stamp
	rm -f $(BANK_RESULTS)/1_* $(BANK_RESULTS)/clock_period.txt
	$(BANK_ORFS) do-yosys-canonicalize do-yosys
	cp $(BANK_RESULTS)/1_2_yosys.v $@

$(BANK)/place.stamp: $(BANK)/synth.v $(BANK_SETUP) $(addprefix $(BANK_FLOW)/,floorplan.tcl pdn.tcl scan.tcl capture.tcl detail_place.tcl spares.tcl) FORCE
	$(stamp)

$(BANK)/placed.odb: $(BANK)/place.stamp
	rm -f $(BANK_RESULTS)/1_synth.* $(BANK_RESULTS)/[23]_*
	$(BANK_ORFS) do-1_synth
	cp $(BANK_FLOW)/mlc_bank_lane.sdc $(BANK_RESULTS)/1_synth.sdc
	$(BANK_ORFS) do-floorplan do-place
	cp $(BANK_RESULTS)/3_place.odb $@


# Clock tree and routing start from the placed database each time. Global routing stops the
# run on overflow, ahead of detailed routing.
$(BANK)/cts.stamp: $(BANK)/placed.odb $(BANK_SETUP) $(addprefix $(BANK_FLOW)/,clock.tcl sram_clock.tcl) FORCE
	$(stamp)

$(BANK)/cts.odb: $(BANK)/cts.stamp
	rm -f $(BANK_RESULTS)/4_* $(BANK_RESULTS)/5_* $(BANK_RESULTS)/route.guide
	$(BANK_ORFS) do-cts
	cp $(BANK_RESULTS)/4_cts.odb $@

$(BANK)/grt.stamp: $(BANK)/cts.odb $(BANK_SETUP) FORCE
	$(stamp)

$(BANK)/grt.odb: $(BANK)/grt.stamp
	rm -f $(BANK_RESULTS)/5_* $(BANK_RESULTS)/route.guide
	$(BANK_ORFS) do-grt
	cp $(BANK_RESULTS)/5_1_grt.odb $@

$(BANK)/route.stamp: $(BANK)/grt.odb $(BANK_SETUP) FORCE
	$(stamp)

$(BANK)/routed.odb: $(BANK)/route.stamp
	rm -f $(BANK_RESULTS)/5_[23]_* $(BANK_RESULTS)/5_route.*
	$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(BANK_RESULTS)/5_route.odb $@

# The final stage writes the database, netlist and DEF, and streams the GDS with the SRAMs.
# Between the fill step (no metal fill here) and the final report, eco.tcl repairs, reroutes and
# checks in rounds on parasitics extracted as sign-off extracts them, and fails on a miss. The
# antenna rule is read once more on the final database.
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds
ECO_INPUTS = flow/eco/eco.tcl flow/eco/final_check.tcl flow/eco/fill_parasitics.sh flow/handoff/extract.tcl \
  flow/lib/layer_rc.tcl flow/fill/fill.py flow/fill/fill_boxes.py flow/fill/fill_insert.tcl

# The streamed GDS is then filled in its top cell, and only the filled GDS is 6_final.gds.
# $(1) level folder, $(2) results, $(3) flow command, $(4) SDC, $(5) slow and $(6) fast
# Liberty, $(7) global-routing layers, $(8) setup slack that the ECO's check asks for, $(9)
# antenna margin in percent for its diodes, $(10) design name, $(11) fill options, $(12) the
# cell GDS files of the stream, $(13) an optional script run on the ECO's database after it. The
# ECO streams and fills each database that it checks as this stage does, with the flow's
# KLayout technology file (flow/eco/fill_parasitics.sh).
define final_stage
	rm -rf $(2)/6_* $(1)/eco
	mkdir -p $(1)/eco
	$(3) do-6_1_fill do-6_1_fill.sdc do-klayout_tech do-klayout
	ODB=$(2)/6_1_fill.odb SDC=$(4) SLOW_LIBS="$(5)" FAST_LIBS="$(6)" LAYERS=$(7) SETUP_TARGET=$(8) ANTENNA_MARGIN=$(9) REPORTS=$(1)/eco \
	  DESIGN=$(10) FILL_OPTIONS="$(11)" GDS_IN="$(12)" FILL_DEF=$(2)/eco_check.def LYT=$(1)/objects/ihp-sg13g2/$(10)/base/klayout.lyt \
	  ODB_OUT=$(1)/eco/6_1_fill.odb FLOW_HOME=$(FLOW_HOME) THREADS=$(NUM_CORES) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco/eco.tcl \
	  > $(1)/eco/eco.log 2>&1 || { tail -20 $(1)/eco/eco.log; exit 1; }
	mv $(1)/eco/6_1_fill.odb $(2)/6_1_fill.odb
	$(if $(13),ODB=$(2)/6_1_fill.odb ODB_OUT=$(1)/eco/6_1_fill.odb LAYERS=$(7) REPORTS=$(1)/eco \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(13) \
	  > $(1)/eco/after_eco.log 2>&1 || { tail -20 $(1)/eco/after_eco.log; exit 1; }; \
	  mv $(1)/eco/6_1_fill.odb $(2)/6_1_fill.odb)
	$(3) do-6_final.sdc do-6_report do-gds
	ODB=$(2)/6_final.odb openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/eco/final_check.tcl \
	  > $(1)/eco/final_check.log 2>&1 || { tail -20 $(1)/eco/final_check.log; exit 1; }
	mv $(2)/6_final.gds $(2)/6_unfilled.gds
	klayout -zz -r flow/fill/fill.py -rd in=$(2)/6_unfilled.gds -rd out=$(2)/6_filled.gds -rd top=$(10) \
	  $(11) > $(1)/eco/fill.log 2>&1 || { tail -20 $(1)/eco/fill.log; exit 1; }
	mv $(2)/6_filled.gds $(2)/6_final.gds
endef

# The partition's TopMetal2 fill keeps clear of the band where the top's straps cross it.
include flow/mlc_top/straps.mk
BANK_FILL = -rd band_layer=TopMetal2 -rd band_pitch=$(TOP_STRAP_PITCH) \
  -rd band_start=$(word 1,$(TOP_STRAP_BAND)) -rd band_height=$(word 2,$(TOP_STRAP_BAND))

$(BANK)/final.stamp: $(BANK)/routed.odb $(BANK_FLOW)/mlc_bank_lane.sdc $(ECO_INPUTS) flow/fill/fill.py flow/mlc_top/straps.mk FORCE
	$(stamp)

$(BANK_RESULTS)/6_final.gds: $(BANK)/final.stamp
	$(call final_stage,$(BANK),$(BANK_RESULTS),$(BANK_ORFS),$(BANK_FLOW)/mlc_bank_lane.sdc,$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib,$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib,flow/lib/route_layers.tcl,0.0,0,mlc_bank_lane,$(BANK_FILL),$(KIT_GDS)/sg13g2_stdcell.gds $(KIT_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds)

# VIEWS
# Parasitics and timing views come from the routed database, one corner a session: with
# several corners loaded, every view would get the slow corner's clock-to-output. The abstract
# then gets each pin's antenna areas from the database, and is renamed into place only once
# they read back right.
BANK_CORNERS = slow typ fast
BANK_SPEF = $(foreach corner,$(BANK_CORNERS),$(BANK)/abstract/mlc_bank_lane_$(corner).spef)
BANK_VIEWS = $(addprefix $(BANK)/abstract/mlc_bank_lane,.lef _slow.lib _typ.lib _fast.lib)

$(BANK)/abstract.stamp: $(BANK_RESULTS)/6_final.gds $(BANK_FLOW)/abstract.tcl $(BANK_FLOW)/mlc_bank_lane.sdc flow/mlc_top/straps.mk flow/handoff/extract.tcl flow/handoff/lef_antenna.tcl scripts/view_check.tcl FORCE
	$(stamp)

$(BANK_SPEF) $(BANK_VIEWS) &: $(BANK)/abstract.stamp
	@mkdir -p $(BANK)/abstract
	for corner in $(BANK_CORNERS); do \
	  CORNER=$$corner ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK)/abstract/mlc_bank_lane_$$corner.spef \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff/extract.tcl \
	    > $(BANK)/abstract/$$corner.extract.log 2>&1 || { tail -20 $(BANK)/abstract/$$corner.extract.log; exit 1; }; \
	  CORNER=$$corner ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK)/abstract/mlc_bank_lane_$$corner.spef \
	    VIEWS=$(BANK)/abstract TIMING_VIEW=1 \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(BANK_FLOW)/abstract.tcl \
	    > $(BANK)/abstract/$$corner.log 2>&1 || { tail -20 $(BANK)/abstract/$$corner.log; exit 1; }; \
	done
	ODB=$(BANK_RESULTS)/6_final.odb LEF_IN=$(BANK)/abstract/mlc_bank_lane_bare.lef LEF_OUT=$(BANK)/abstract/mlc_bank_lane.lef \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff/lef_antenna.tcl \
	  > $(BANK)/abstract/lef_antenna.log 2>&1 || { tail -20 $(BANK)/abstract/lef_antenna.log; exit 1; }

# TOP
TOP = build/mlc_top
TOP_FLOW = flow/mlc_top
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP)
TOP_RESULTS = $(TOP)/results/ihp-sg13g2/mlc_top/base
# The top's flow times the partitions by the budgets of the partition's SDC once the tree is built.
TOP_SETUP = $(TOP_FLOW)/config.mk $(TOP_FLOW)/setup.mk $(TOP_FLOW)/straps.mk $(TOP_FLOW)/mlc_top.sdc $(FLOW_LIB) \
  $(TOP_FLOW)/budgets.tcl $(BANK_FLOW)/mlc_bank_lane.sdc

$(TOP)/synth.stamp: $(RTL) $(TOP_SETUP) $(TOP_FLOW)/synth.tcl FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP)/place.stamp: $(TOP)/synth.v $(BANK_VIEWS) $(TOP_SETUP) $(addprefix $(TOP_FLOW)/,floorplan.tcl pdn.tcl scan.tcl channels.tcl place_repair.tcl spares.tcl) FORCE
	$(stamp)

$(TOP)/placed.odb: $(TOP)/place.stamp
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[23]_*
	$(TOP_ORFS) do-1_synth
	cp $(TOP_FLOW)/mlc_top.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) do-floorplan do-place
	cp $(TOP_RESULTS)/3_place.odb $@

$(TOP)/cts.stamp: $(TOP)/placed.odb $(TOP_SETUP) $(addprefix $(TOP_FLOW)/,clock.tcl partition_clock.tcl) FORCE
	$(stamp)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_RESULTS)/route.guide
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP)/grt.stamp: $(TOP)/cts.odb $(TOP_SETUP) $(addprefix $(TOP_FLOW)/,edge_diodes.tcl route_layers.tcl) FORCE
	$(stamp)

$(TOP)/grt.odb: $(TOP)/grt.stamp
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_RESULTS)/route.guide
	$(TOP_ORFS) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP)/route.stamp: $(TOP)/grt.odb $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/routed.odb: $(TOP)/route.stamp
	rm -f $(TOP_RESULTS)/5_[23]_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# The top's GDS takes the partition's own, SRAMs included, and its ECO times the partitions
# by their final views.
$(TOP)/final.stamp: $(TOP)/routed.odb $(BANK_RESULTS)/6_final.gds $(BANK_VIEWS) $(TOP_SETUP) $(ECO_INPUTS) flow/fill/fill.py $(TOP_FLOW)/eco_diodes.tcl FORCE
	$(stamp)

$(TOP_RESULTS)/6_final.gds: $(TOP)/final.stamp
	$(call final_stage,$(TOP),$(TOP_RESULTS),$(TOP_ORFS),$(TOP_FLOW)/mlc_top.sdc,$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(BANK)/abstract/mlc_bank_lane_slow.lib,$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(BANK)/abstract/mlc_bank_lane_fast.lib,$(TOP_FLOW)/route_layers.tcl,0.10,5,mlc_top,,$(KIT_GDS)/sg13g2_stdcell.gds $(abspath $(BANK_RESULTS)/6_final.gds),$(TOP_FLOW)/eco_diodes.tcl)

# TOP VIEWS
TOP_SPEF = $(foreach corner,$(BANK_CORNERS),$(TOP)/abstract/mlc_top_$(corner).spef)
# Each corner also has an early view, the minimum library for a parent's hold analysis.
TOP_VIEWS = $(addprefix $(TOP)/abstract/mlc_top,.lef _slow.lib _typ.lib _fast.lib _slow_early.lib _typ_early.lib _fast_early.lib)

$(TOP)/abstract.stamp: $(TOP_RESULTS)/6_final.gds $(BANK_VIEWS) $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/mlc_top.sdc flow/handoff/extract.tcl flow/handoff/lef_antenna.tcl flow/handoff/early_view.tcl scripts/view_check.tcl FORCE
	$(stamp)

$(TOP_SPEF) $(TOP_VIEWS) &: $(TOP)/abstract.stamp
	@mkdir -p $(TOP)/abstract
	for corner in $(BANK_CORNERS); do \
	  CORNER=$$corner ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP)/abstract/mlc_top_$$corner.spef \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff/extract.tcl \
	    > $(TOP)/abstract/$$corner.extract.log 2>&1 || { tail -20 $(TOP)/abstract/$$corner.extract.log; exit 1; }; \
	  CORNER=$$corner ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP)/abstract/mlc_top_$$corner.spef \
	    VIEWS=$(TOP)/abstract PARTITION_VIEWS=$(BANK)/abstract TIMING_VIEW=1 \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(TOP_FLOW)/abstract.tcl \
	    > $(TOP)/abstract/$$corner.log 2>&1 || { tail -20 $(TOP)/abstract/$$corner.log; exit 1; }; \
	done
	ODB=$(TOP_RESULTS)/6_final.odb LEF_IN=$(TOP)/abstract/mlc_top_bare.lef LEF_OUT=$(TOP)/abstract/mlc_top.lef \
	  PARTITION_LEF=$(BANK)/abstract/mlc_bank_lane.lef \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff/lef_antenna.tcl \
	  > $(TOP)/abstract/lef_antenna.log 2>&1 || { tail -20 $(TOP)/abstract/lef_antenna.log; exit 1; }

# HAND-OFF
# Each level's GDS, abstract, timing views, netlist and parasitics for each corner, its spare
# cells, and its constraints for each mode, written out resolved so that they stand alone: one set for the
# netlist, and one a corner for the timing view, with the reference pins turned into figures.
# $(4), $(5) and $(6) are the slow, typical and fast Liberty.
HANDOFF = build/handoff

define handoff_level
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
	for corner in $(BANK_CORNERS); do [ ! -f $(3)/$(1)_$${corner}_early.lib ] || cp $(3)/$(1)_$${corner}_early.lib $(HANDOFF)/$(1)/; done
	for corner in $(BANK_CORNERS); do cp $(3)/$(1)_$$corner.spef $(HANDOFF)/$(1)/; done
	ODB=$(2)/6_final.odb OUT=$(HANDOFF)/$(1)/$(1)_spares.csv openroad -no_init -no_splash -exit flow/handoff/spares_report.tcl \
	  > $(HANDOFF)/$(1)/spares.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/spares.log; exit 1; }
	rm $(HANDOFF)/$(1)/spares.log
	for mode in func shift; do \
	  sdc=flow/$(1)/$(1).sdc; [ ! -f flow/$(1)/$(1)_$$mode.sdc ] || sdc="$$sdc flow/$(1)/$(1)_$$mode.sdc"; \
	  for corner in $(BANK_CORNERS); do \
	    case $$corner in slow) libs="$(4)" ;; typ) libs="$(5)" ;; fast) libs="$(6)" ;; esac; \
	    out=; [ $$corner != slow ] || out=$(HANDOFF)/$(1)/$(1)_$$mode.sdc; \
	    LIBERTY="$$libs" ODB=$(2)/6_final.odb SPEF=$(3)/$(1)_$$corner.spef MODE=$$mode CORNER=$$corner SDC="$$sdc" \
	      OUT=$$out VIEW_OUT=$(HANDOFF)/$(1)/$(1)_$${mode}_$${corner}_view.sdc \
	      openroad -no_init -no_splash -exit flow/handoff/constraints.tcl \
	      > $(HANDOFF)/$(1)/$$mode.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/$$mode.log; exit 1; }; \
	    rm $(HANDOFF)/$(1)/$$mode.log; \
	  done; \
	done
endef

$(HANDOFF)/mlc_bank_lane/mlc_bank_lane.gds: $(BANK_VIEWS) $(BANK_SPEF) flow/handoff/constraints.tcl flow/handoff/spares_report.tcl
	$(call handoff_level,mlc_bank_lane,$(BANK_RESULTS),$(BANK)/abstract,$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib,$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib,$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib)

$(HANDOFF)/mlc_top/mlc_top.gds: $(TOP_VIEWS) $(TOP_SPEF) flow/handoff/constraints.tcl flow/handoff/spares_report.tcl
	$(call handoff_level,mlc_top,$(TOP_RESULTS),$(TOP)/abstract,$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(BANK)/abstract/mlc_bank_lane_slow.lib,$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(BANK)/abstract/mlc_bank_lane_typ.lib,$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(BANK)/abstract/mlc_bank_lane_fast.lib)
