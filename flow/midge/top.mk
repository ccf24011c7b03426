# ============================================================================
# top.mk  Top level build targets
# ============================================================================

# Included by the project Makefile, whose stage runner and settings it uses.
# Each stage runs again only when the content of its inputs changes.

MIDGE_VARIANT ?= base
MIDGE_CPUS    ?= 3-14
MIDGE_CORES   ?= 12
MIDGE_CONFIG  := flow/midge/config.mk
MIDGE_WORK    := build/midge
MIDGE_STAMPS  := $(MIDGE_WORK)/stamps/$(MIDGE_VARIANT)
MIDGE_RESULTS := $(MIDGE_WORK)/results/asap7/midge/$(MIDGE_VARIANT)
MIDGE_REPORTS := $(MIDGE_WORK)/reports/asap7/midge/$(MIDGE_VARIANT)
MIDGE_LOGS    := $(MIDGE_WORK)/logs/asap7/midge/$(MIDGE_VARIANT)

# The tile's own sources are left out of the top's inputs, since the top reads
# the tile through its views. The clock gate wrapper serves both levels.
MIDGE_TILE_RTL = $(filter-out rtl/midge_clock_gate.v,$(call design_files,designs/midge_lane.json))
MIDGE_RTL     ?= $(filter-out $(MIDGE_TILE_RTL),$(call design_files,designs/midge.json))

# Tile views from the tile build; another folder of the same names may be
# given for a trial
MIDGE_TILE_VIEWS ?= build/midge_lane/views
MIDGE_TILE        = $(addprefix $(MIDGE_TILE_VIEWS)/,midge_lane.lef midge_lane_slow.lib midge_lane_fast.lib)

MIDGE_SETTINGS = NUM_CORES=$(MIDGE_CORES) DONT_USE_CELLS=$(DONT_USE) MIDGE_TILE_VIEWS=$(MIDGE_TILE_VIEWS)
MIDGE_ORFS     = taskset -c $(MIDGE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(ROOT)/$(MIDGE_CONFIG) \
                   WORK_HOME=$(ROOT)/$(MIDGE_WORK) \
                   FLOW_VARIANT=$(MIDGE_VARIANT) \
                   NUM_CORES=$(MIDGE_CORES) \
                   DONT_USE_CELLS="$(DONT_USE)" \
                   MIDGE_TILE_VIEWS=$(MIDGE_TILE_VIEWS)
MIDGE_OPENROAD = taskset -c $(MIDGE_CPUS) $(OPENROAD) -no_init -no_splash -threads $(MIDGE_CORES)

.PHONY: midge-synth midge-floorplan midge-gplace midge-place midge-cts midge-grt midge-route midge-gds
.PHONY: midge-views midge-check midge-early midge-timing midge-ir midge-picture midge-hold-census

# ============================================================================
# Stages
# ============================================================================

midge-synth: $(MIDGE_STAMPS)/synth
$(MIDGE_STAMPS)/synth: FORCE
	$(call stage,MIDGE,synth,,Design|Synthesis,$(MIDGE_RTL) $(MIDGE_TILE) flow/midge/flow.sdc flow/midge/func.sdc,do-yosys-canonicalize do-yosys do-1_synth)
	@ln -sf $(abspath $(MIDGE_RESULTS))/1_2_yosys.v $(MIDGE_WORK)/$(MIDGE_VARIANT).synth.v
	@grep -E "Chip area|cells$$" $(MIDGE_REPORTS)/synth_stat.txt | tail -2

midge-floorplan: $(MIDGE_STAMPS)/floorplan
$(MIDGE_STAMPS)/floorplan: $(MIDGE_STAMPS)/synth FORCE
	$(call stage,MIDGE,floorplan,synth,Floorplan,flow/midge/floorplan.tcl flow/midge/pins.tcl flow/midge/regions.tcl flow/midge/pdn.tcl flow/midge/scan_swap.tcl flow/common/scan_chains.tcl,do-floorplan)
	@ln -sf $(abspath $(MIDGE_RESULTS))/2_floorplan.odb $(MIDGE_WORK)/$(MIDGE_VARIANT).floorplan.odb

midge-gplace: $(MIDGE_STAMPS)/gplace
$(MIDGE_STAMPS)/gplace: $(MIDGE_STAMPS)/floorplan FORCE
	$(call stage,MIDGE,gplace,floorplan,Placement,flow/midge/scan.tcl flow/common/scan_chains.tcl,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

midge-place: $(MIDGE_STAMPS)/place
$(MIDGE_STAMPS)/place: $(MIDGE_STAMPS)/gplace FORCE
	$(call stage,MIDGE,place,gplace,Placement,flow/midge/release_regions.tcl,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@ln -sf $(abspath $(MIDGE_RESULTS))/3_place.odb $(MIDGE_WORK)/$(MIDGE_VARIANT).placed.odb

midge-cts: $(MIDGE_STAMPS)/cts
$(MIDGE_STAMPS)/cts: $(MIDGE_STAMPS)/place FORCE
	$(call stage,MIDGE,cts,place,Clock tree,flow/midge/cts.tcl flow/midge/cts_repair.tcl flow/midge/flow.sdc flow/midge/func.sdc flow/midge/repair.sdc,do-cts)
	@ln -sf $(abspath $(MIDGE_RESULTS))/4_cts.odb $(MIDGE_WORK)/$(MIDGE_VARIANT).cts.odb

midge-grt: $(MIDGE_STAMPS)/grt
$(MIDGE_STAMPS)/grt: $(MIDGE_STAMPS)/cts FORCE
	$(call stage,MIDGE,grt,cts,Routing,,do-5_1_grt)

# Detailed route, repair with routed parasitics and incremental route
midge-route: $(MIDGE_STAMPS)/route
$(MIDGE_STAMPS)/route: $(MIDGE_STAMPS)/grt FORCE
	$(call stage,MIDGE,route,grt,Routing|Routed repair,flow/common/route_eco.tcl flow/midge/flow.sdc flow/midge/func.sdc flow/midge/repair.sdc,run RUN_SCRIPT=$(ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -E "^ECO" $(MIDGE_LOGS)/5_2_route.log

midge-gds: $(MIDGE_STAMPS)/gds
$(MIDGE_STAMPS)/gds: $(MIDGE_STAMPS)/route FORCE
	$(call stage,MIDGE,gds,route,Finishing,flow/midge/final_report.tcl $(MIDGE_TILE_VIEWS)/midge_lane.gds,do-finish do-gds)
	@ln -sf $(abspath $(MIDGE_RESULTS))/6_final.odb $(MIDGE_WORK)/$(MIDGE_VARIANT).final.odb
	@ln -sf $(abspath $(MIDGE_RESULTS))/6_final.gds $(MIDGE_WORK)/$(MIDGE_VARIANT).final.gds

# Hand-off views of the routed top: LEF, netlist, SPEF, constraints and GDS,
# and Liberty one corner a session
MIDGEV_STAMPS   = $(MIDGE_STAMPS)
MIDGEV_CONFIG   = $(MIDGE_CONFIG)
MIDGEV_SETTINGS = $(MIDGE_SETTINGS)
MIDGE_VIEWS     = $(MIDGE_WORK)/views
MIDGE_VIEW      = VIEWS_DB=$(MIDGE_RESULTS)/6_final.odb VIEWS_SPEF=$(MIDGE_RESULTS)/6_final.spef \
                  VIEWS_SDC=flow/midge/func.sdc VIEWS_NAME=midge VIEWS_DIR=$(MIDGE_VIEWS) \
                  $(MIDGE_OPENROAD) -exit flow/common/views.tcl
MIDGEV_ORFS     = $(MIDGE_VIEW) && \
                  VIEWS_CORNER=slow VIEWS_LIBS="$(MIDGE_SLOW_LIBS)" $(MIDGE_VIEW) && \
                  VIEWS_CORNER=fast VIEWS_LIBS="$(MIDGE_FAST_LIBS)" $(MIDGE_VIEW) && \
                  VIEWS_CORNER=typical VIEWS_LIBS="$(MIDGE_TYPICAL_LIBS) $(MIDGE_TILE_VIEWS)/midge_lane_typical.lib" $(MIDGE_VIEW) && \
                  cp $(MIDGE_RESULTS)/6_final.spef $(MIDGE_VIEWS)/midge.spef && \
                  cp flow/midge/func.sdc $(MIDGE_VIEWS)/midge_func.sdc && \
                  cp flow/midge/shift.sdc $(MIDGE_VIEWS)/midge_shift.sdc && \
                  cp $(MIDGE_RESULTS)/6_final.gds $(MIDGE_VIEWS)/midge.gds

midge-views: $(MIDGE_STAMPS)/views
$(MIDGE_STAMPS)/views: $(MIDGE_STAMPS)/gds FORCE
	$(call stage,MIDGEV,views,gds,Finishing,flow/common/views.tcl flow/midge/func.sdc flow/midge/shift.sdc,)

# ============================================================================
# Checks and reports
# ============================================================================

MIDGE_SLOW_LIBS = $(shell $(MIDGE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
MIDGE_FAST_LIBS = $(shell $(MIDGE_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

# Flow through global placement, then each mode's constraints and the
# supplies checked on it, one session each. The shared chain check expects
# every scan_in port to reach a flip-flop, while chains 0 to 31 enter the
# tiles, so it is not run here.
MIDGE_CHECK = CHECK_DB=$(MIDGE_RESULTS)/3_3_place_gp.odb CHECK_LIBS="$(MIDGE_SLOW_LIBS)" \
              $(MIDGE_OPENROAD) -exit flow/common/check_place.tcl

midge-check: midge-gplace
	@status=0 ; \
	for sdc in flow/midge/flow.sdc flow/midge/func.sdc flow/midge/shift.sdc ; do \
	  CHECK_SDC=$$sdc $(MIDGE_CHECK) || status=1 ; \
	done ; \
	CHECK_SUPPLY=1 $(MIDGE_CHECK) || status=1 ; \
	exit $$status

# Setup and hold of a placed or clocked database in each sign-off mode
MIDGE_TIMED ?= $(MIDGE_RESULTS)/3_place.odb
midge-timing:
	@for sdc in flow/midge/func.sdc flow/midge/shift.sdc ; do \
	  log=$(MIDGE_REPORTS)/timing_$$(basename $(MIDGE_TIMED) .odb)_$$(basename $$sdc .sdc).log ; \
	  TIMING_DB=$(MIDGE_TIMED) TIMING_SDC=$$sdc TIMING_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  TIMING_SLOW="$(MIDGE_SLOW_LIBS)" TIMING_FAST="$(MIDGE_FAST_LIBS)" \
	  $(MIDGE_OPENROAD) -exit flow/common/report_timing.tcl > $$log ; \
	  grep -E "^(Mode|worst slack|tns|Cells)" $$log ; \
	done

# Static drop of each supply on the placed database, fed at the bumps. Each
# tile counts with the power of the tile's latest placed or clocked database
# under the same activity.
MIDGE_TYPICAL_LIBS = $(shell $(MIDGE_ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p')
MIDGE_TILE_DB     ?= $(LANE_RESULTS)/3_place.odb

midge-ir: midge-place
	@tile_mw=$$(TILE_DB=$(MIDGE_TILE_DB) TILE_LIBS="$(MIDGE_TYPICAL_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(MIDGE_OPENROAD) -exit flow/midge/tile_power.tcl | sed -n 's/^TILE_MW //p') ; \
	echo "tile power $$tile_mw mW from $(MIDGE_TILE_DB)" ; \
	IR_DB=$(MIDGE_RESULTS)/3_place.odb IR_LIBS="$(MIDGE_TYPICAL_LIBS) $(wildcard $(MIDGE_TILE_VIEWS)/midge_lane_typical.lib)" \
	IR_TILE_MW=$$tile_mw IR_REPORTS=$(MIDGE_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(MIDGE_OPENROAD) -exit flow/midge/ir.tcl | tee $(MIDGE_LOGS)/ir.log | grep -E "^(Bumps|Net |Total power|Worstcase IR|Percentage)"

midge-early: midge-place
	taskset -c $(MIDGE_CPUS) signoff run signoff/midge.toml -j $(MIDGE_CORES) -D tile_views=$(MIDGE_TILE_VIEWS) \
	  --early $(MIDGE_WORK)/$(MIDGE_VARIANT).placed.odb --out build/signoff/midge.early

midge-picture:
	PICTURE_DB=$(MIDGE_TIMED) PICTURE=$(MIDGE_REPORTS)/$(notdir $(basename $(MIDGE_TIMED)))_full.png \
	QT_QPA_PLATFORM=offscreen $(MIDGE_OPENROAD) -gui -exit flow/midge/picture.tcl
	convert $(MIDGE_REPORTS)/$(notdir $(basename $(MIDGE_TIMED)))_full.png -resize 1500x \
	  $(MIDGE_REPORTS)/$(notdir $(basename $(MIDGE_TIMED))).png

# Hold buffers by strip and path class, and each class's need at SS and FF,
# one corner a session. A database before routing is read with placement
# parasitics (CENSUS_SPEF empty).
CENSUS_DB   ?= $(MIDGE_RESULTS)/6_final.odb
CENSUS_SPEF ?= $(MIDGE_RESULTS)/6_final.spef
CENSUS      = CENSUS_DB=$(CENSUS_DB) CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_SDC=flow/midge/repair.sdc \
              PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(MIDGE_OPENROAD) -exit flow/midge/hold_census.tcl

midge-hold-census:
	CENSUS_LIBS="$(MIDGE_FAST_LIBS)" $(CENSUS) > $(MIDGE_REPORTS)/hold_census_$(notdir $(basename $(CENSUS_DB)))_fast.log
	CENSUS_LIBS="$(MIDGE_SLOW_LIBS)" $(CENSUS) > $(MIDGE_REPORTS)/hold_census_$(notdir $(basename $(CENSUS_DB)))_slow.log
	@grep -hE "^(HOLD|NEED|ARRIVAL)" $(MIDGE_REPORTS)/hold_census_$(notdir $(basename $(CENSUS_DB)))_{fast,slow}.log
