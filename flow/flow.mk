FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
RTL_DIR ?= rtl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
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

$(BANK)/place.stamp: $(BANK)/synth.v $(BANK_SETUP) $(addprefix $(BANK_FLOW)/,floorplan.tcl pdn.tcl scan.tcl) FORCE
	$(stamp)

$(BANK)/placed.odb: $(BANK)/place.stamp
	rm -f $(BANK_RESULTS)/1_synth.* $(BANK_RESULTS)/[23]_*
	$(BANK_ORFS) do-1_synth
	cp $(BANK_FLOW)/mlc_bank_lane.sdc $(BANK_RESULTS)/1_synth.sdc
	$(BANK_ORFS) do-floorplan do-place
	cp $(BANK_RESULTS)/3_place.odb $@

BANK_VIEWS = $(addprefix $(BANK)/abstract/mlc_bank_lane,.lef _slow.lib _typ.lib _fast.lib)

$(BANK)/abstract.stamp: $(BANK)/placed.odb $(BANK_FLOW)/abstract.tcl $(BANK_FLOW)/mlc_bank_lane.sdc FORCE
	$(stamp)

# Each corner is written in a session of its own: with several corners loaded, every view
# would get the slow corner's clock-to-output.
$(BANK_VIEWS) &: $(BANK)/abstract.stamp
	@mkdir -p $(BANK)/abstract
	for corner in slow typ fast; do \
	  CORNER=$$corner ODB=$(BANK)/placed.odb VIEWS=$(BANK)/abstract TIMING_VIEW=1 \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(BANK_FLOW)/abstract.tcl \
	    > $(BANK)/abstract/$$corner.log 2>&1 || { tail -20 $(BANK)/abstract/$$corner.log; exit 1; }; \
	done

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

# TOP
TOP = build/mlc_top
TOP_FLOW = flow/mlc_top
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP)
TOP_RESULTS = $(TOP)/results/ihp-sg13g2/mlc_top/base
TOP_SETUP = $(TOP_FLOW)/config.mk $(TOP_FLOW)/setup.mk $(TOP_FLOW)/mlc_top.sdc $(FLOW_LIB)

$(TOP)/synth.stamp: $(RTL) $(TOP_SETUP) $(TOP_FLOW)/synth.tcl FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP)/place.stamp: $(TOP)/synth.v $(BANK_VIEWS) $(TOP_SETUP) $(addprefix $(TOP_FLOW)/,floorplan.tcl pdn.tcl scan.tcl channels.tcl) FORCE
	$(stamp)

$(TOP)/placed.odb: $(TOP)/place.stamp
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[23]_*
	$(TOP_ORFS) do-1_synth
	cp $(TOP_FLOW)/mlc_top.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) do-floorplan do-place
	cp $(TOP_RESULTS)/3_place.odb $@
