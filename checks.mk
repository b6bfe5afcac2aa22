.PHONY: ci ci-function ci-flow model bench probe signoff-function-top signoff-function-bank
.PHONY: early-bank early-top floorplan-bank

SIGNOFF_CORES ?= 4
SIGNOFF_ARGS ?=                 # --record writes the figures to runs/signoff.csv, --release applies the release bars

# CONTINUOUS INTEGRATION
# Every check runs side by side with the others, the partition's placement on 6 threads and
# each sign-off run on 4, which fills a machine of 15 cores.
ci:
	$(MAKE) --no-print-directory -j6 -O NUM_CORES=6 SIGNOFF_CORES=4 \
	  model bench probe signoff-function-top signoff-function-bank floorplan-bank early-bank early-top
	@echo "ci: every check passed"

ci-function: model bench probe signoff-function-top signoff-function-bank

ci-flow: floorplan-bank early-bank early-top

# FUNCTION
model:
	python3 model/test_model.py

bench:
	bash tests/run_bench.sh

probe:
	bash scripts/latency_probe.sh

signoff-function-top:
	signoff run signoff/mlc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top

signoff-function-bank:
	signoff run signoff/mlc_bank_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_bank

# FLOW CHECKS
floorplan-bank: build/mlc_bank_lane/placed.odb
	LEVEL=mlc_bank_lane ODB=build/mlc_bank_lane/placed.odb SETUP=flow/mlc_bank_lane/setup.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

early-bank: build/mlc_bank_lane/placed.odb
	signoff run signoff/mlc_bank_lane.toml --early build/mlc_bank_lane/placed.odb -j $(SIGNOFF_CORES) --out build/signoff/early_bank

early-top: build/mlc_top/synth.v
	signoff run signoff/mlc_top.toml --early build/mlc_top/synth.v -j $(SIGNOFF_CORES) --out build/signoff/early_top

# SIGN-OFF
# Every level from a clean checkout to GDS and its hand-off views, then the sign-off command at
# each level, partition first because the top's levels check reads its run, then the project's
# own checks on the final layouts. The partition's sign-off run goes beside the top's build, and
# the layout checks beside the top's sign-off run. Every part runs, and the target fails if any
# of them did.
.PHONY: signoff signoff-bank signoff-top own-checks clock-report scan-shift four-state
.PHONY: flat-timing ir-drop floorplan-top sram-loads bank-paths antenna-strict layout-checks timing-checks
.PHONY: lef-antenna clock-offset budget-check view-check fill-timing fill-edges utilization
.PHONY: spares-bad utilization-bad eco-diodes-bad

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 -O signoff-bank handoff || status=1; \
	$(MAKE) --no-print-directory -k -j2 -O signoff-top layout-checks || status=1; \
	$(MAKE) --no-print-directory -k timing-checks || status=1; \
	if [ $$status = 0 ]; then echo "signoff: every part passed"; else echo "signoff: some part failed"; fi; \
	exit $$status

signoff-bank: $(HANDOFF)/mlc_bank_lane/mlc_bank_lane.gds
	signoff run signoff/mlc_bank_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-top: handoff
	signoff run signoff/mlc_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The layout checks read only the build, so they run beside the top's sign-off run, one at a
# time. The timing checks read the sign-off runs' netlists and parasitics, so they come after.
own-checks: layout-checks timing-checks
layout-checks: probe four-state scan-shift bank-paths ir-drop clock-report sram-loads floorplan-bank floorplan-top utilization antenna-strict lef-antenna fill-timing fill-edges
timing-checks: flat-timing clock-offset budget-check view-check

four-state:
	bash scripts/four_state.sh

scan-shift: $(BANK_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	bash scripts/scan_shift.sh

flat-timing:
	bash scripts/flat_timing.sh

# Mean register arrivals of both levels in every position, and the partition's budgets against
# the top's paths, both in flat timing.
clock-offset:
	bash scripts/clock_offset.sh

budget-check:
	bash scripts/budget_check.sh

# Each level's timing views against its final netlist and parasitics, and the hand-off
# constraints for the views read on them.
view-check: $(HANDOFF)/mlc_bank_lane/mlc_bank_lane.gds $(HANDOFF)/mlc_top/mlc_top.gds
	bash scripts/view_check.sh

# Each level timed with its metal fill added to the database as grounded shapes, which bounds
# the floating fill's effect from above, against the same extraction without it.
fill-timing: $(BANK_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds $(BANK_VIEWS)
	status=0; for level in mlc_bank_lane mlc_top; do bash scripts/fill_timing.sh $$level || status=1; done; exit $$status

# The top's own wires inside each partition outline against the partition's fill, which the
# top's sign-off does not see inside its checked black box.
fill-edges: $(TOP_RESULTS)/6_final.gds
	python3 scripts/fill_edges.py $(TOP_RESULTS)/6_final.gds

# The abstract's antenna check, on the partition's LEF and on copies with one value removed.
lef-antenna: $(BANK_VIEWS)
	bash tests/antenna/lef_antenna_bad.sh

bank-paths: $(BANK_SPEF) $(TOP_SPEF)
	bash scripts/bank_paths.sh

# The stricter antenna deck on the top's GDS, which holds the four partitions' layouts.
antenna-strict: $(TOP_RESULTS)/6_final.gds
	THREADS=4 bash scripts/antenna_strict.sh $(TOP_RESULTS)/6_final.gds mlc_top build/own_checks/antenna_strict

ir-drop: $(BANK_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	bash scripts/ir_drop.sh all

clock-report: $(BANK_SPEF)
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK)/abstract/mlc_bank_lane_$$corner.spef \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(BANK)/clock_$$corner.log 2>&1 \
	    || { tail -20 $(BANK)/clock_$$corner.log; exit 1; }; \
	  grep -E "^(clock|u_sram)" $(BANK)/clock_$$corner.log || exit 1; \
	done

SRAM_TYP_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
sram-loads: $(BANK_SPEF)
	CORNER=slow LIBS="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib" \
	  ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK)/abstract/mlc_bank_lane_slow.spef \
	  openroad -no_init -no_splash -exit scripts/sram_loads.tcl > $(BANK)/sram_loads_slow.log 2>&1 \
	  || { tail -20 $(BANK)/sram_loads_slow.log; exit 1; }
	CORNER=typ LIBS="$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIB)" \
	  ODB=$(BANK_RESULTS)/6_final.odb SPEF=$(BANK)/abstract/mlc_bank_lane_typ.spef \
	  openroad -no_init -no_splash -exit scripts/sram_loads.tcl > $(BANK)/sram_loads_typ.log 2>&1 \
	  || { tail -20 $(BANK)/sram_loads_typ.log; exit 1; }
	grep -h -E "^(SRAM|u_sram|corner)" $(BANK)/sram_loads_slow.log $(BANK)/sram_loads_typ.log

# The partition's utilization as the specification counts it (cells and macros over the core)
# and over the core less the SRAMs and their keep-outs, at placement and after the ECO.
utilization: $(BANK)/placed.odb $(BANK_RESULTS)/6_final.gds
	ODB=$(BANK)/placed.odb LEVEL=mlc_bank_lane openroad -no_init -no_splash -exit scripts/utilization.tcl
	ODB=$(BANK_RESULTS)/6_final.odb LEVEL=mlc_bank_lane openroad -no_init -no_splash -exit scripts/utilization.tcl

# BAD INPUTS
# Each own check of the spares, the utilization and the diode stage on copies made bad.
spares-bad: $(BANK)/placed.odb $(TOP_RESULTS)/6_final.gds
	bash tests/floorplan/spares_bad.sh

utilization-bad: $(BANK)/placed.odb
	FLOW_HOME=$(FLOW_HOME) bash tests/utilization/utilization_bad.sh

eco-diodes-bad: $(TOP_RESULTS)/6_final.gds
	THREADS=4 bash tests/antenna/eco_diodes_bad.sh

floorplan-top: $(TOP_RESULTS)/6_final.gds
	LEVEL=mlc_top ODB=$(TOP_RESULTS)/6_final.odb SETUP=flow/mlc_top/setup.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# PICTURES
# The layout pictures in runs/ are drawn from each level's GDS before fill, the top's with the
# partitions and their SRAMs merged in, since fill would cover every wire.
# The placement pictures come from each level's placed database, written out as DEF, with the
# cells as outlines.
.PHONY: pictures
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
pictures: $(BANK)/placed.odb $(TOP)/placed.odb $(BANK_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	for level in mlc_bank_lane mlc_top; do \
	  echo "read_db build/$$level/placed.odb; write_def build/$$level/placed.def" > build/$$level/placed_def.tcl; \
	  openroad -no_init -no_splash -exit build/$$level/placed_def.tcl > build/$$level/placed_def.log 2>&1 \
	    || { tail -20 build/$$level/placed_def.log; exit 1; }; \
	done
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BANK)/placed.def -rd lefs="$(PICTURE_LEFS)" -rd png=runs/mlc_bank_lane_placed.png
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(TOP)/placed.def -rd lefs="$(PICTURE_LEFS) $(BANK)/abstract/mlc_bank_lane.lef" -rd png=runs/mlc_top_placed.png
	klayout -zz -r scripts/layout_picture.py -rd gds_file=$(BANK_RESULTS)/6_unfilled.gds -rd png=runs/mlc_bank_lane_routed.png
	klayout -zz -r scripts/layout_picture.py -rd gds_file=$(TOP_RESULTS)/6_unfilled.gds -rd png=runs/mlc_top_routed.png
