# ============================================================================
# Makefile  Midge-DSP implementation flow
# ============================================================================

ROOT        := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
OPENROAD  ?= openroad
NUM_CORES ?= 6

# A command-line DONT_USE_CELLS replaces the platform's own list, so that
# list is repeated here. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOOL_VERSIONS := $(shell $(OPENROAD) -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null)

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: FORCE
FORCE:

# ============================================================================
# Stage runner
# ============================================================================

# $(call stage,LEVEL,STAGE,PREVIOUS,SECTIONS,INPUTS,ORFS TARGETS)
# A stage runs again only when the hash of its input files, its sections of
# the level's config.mk, the command-line settings and the previous stage's
# hash has changed. ORFS's own do- targets then run without date checks.
define stage
	@mkdir -p $($(1)_STAMPS)
	@hash=$$( { cat /dev/null $(5) $(if $(3),$($(1)_STAMPS)/$(3)) ; \
	            awk -v sections='^# ($(4))$$' \
	                'prev ~ /^# =+$$/ && /^# / { on = ($$0 ~ sections) } on; { prev = $$0 }' $($(1)_CONFIG) ; \
	            echo '$($(1)_SETTINGS) $(TOOL_VERSIONS)' ; } | sha256sum | cut -c1-16 ) ; \
	stamp=$($(1)_STAMPS)/$(2) ; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] ; then \
	  echo "$(1) $(2): inputs unchanged ($$hash)" ; \
	else \
	  rm -f $$stamp ; \
	  echo "$(1) $(2): running ($$hash)" ; \
	  $($(1)_ORFS) $(6) ; \
	  echo $$hash > $$stamp ; \
	fi
endef

# ============================================================================
# Lane tile
# ============================================================================

LANE_VARIANT ?= base
LANE_PARAMS  ?=
LANE_SYNTH_DONT_USE ?=
LANE_CONFIG  := flow/midge_lane/config.mk
LANE_WORK    := build/midge_lane
LANE_STAMPS  := $(LANE_WORK)/stamps/$(LANE_VARIANT)
LANE_RESULTS := $(LANE_WORK)/results/asap7/midge_lane/$(LANE_VARIANT)
LANE_REPORTS := $(LANE_WORK)/reports/asap7/midge_lane/$(LANE_VARIANT)
LANE_LOGS    := $(LANE_WORK)/logs/asap7/midge_lane/$(LANE_VARIANT)
LANE_RTL      = $(call design_files,designs/midge_lane.json)

LANE_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE) VERILOG_TOP_PARAMS=$(LANE_PARAMS) \
                $(filter-out LANE_% MIDGE%,$(MAKEOVERRIDES))
LANE_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(ROOT)/$(LANE_CONFIG) \
                  WORK_HOME=$(ROOT)/$(LANE_WORK) \
                  FLOW_VARIANT=$(LANE_VARIANT) \
                  NUM_CORES=$(NUM_CORES) \
                  DONT_USE_CELLS="$(DONT_USE)" \
                  $(if $(LANE_PARAMS),VERILOG_TOP_PARAMS="$(LANE_PARAMS)")

.PHONY: synth floorplan place cts route gds views ci-place
.PHONY: lane-synth lane-floorplan lane-gplace lane-place lane-cts lane-grt lane-route lane-gds
.PHONY: lane-views lane-check lane-early lane-timing lane-picture

synth:     lane-synth
floorplan: lane-floorplan
place:     lane-place
cts:       lane-cts
route:     lane-route
gds:       lane-gds
views:     lane-views
ci-place:  lane-check

lane-synth: $(LANE_STAMPS)/synth
$(LANE_STAMPS)/synth: DONT_USE += $(LANE_SYNTH_DONT_USE)
$(LANE_STAMPS)/synth: FORCE
	$(call stage,LANE,synth,,Design|Synthesis,$(LANE_RTL) flow/midge_lane/flow.sdc flow/midge_lane/func.sdc,do-yosys-canonicalize do-yosys do-1_synth)
	@grep -E "Chip area|cells$$" $(LANE_REPORTS)/synth_stat.txt | tail -2

lane-floorplan: $(LANE_STAMPS)/floorplan
$(LANE_STAMPS)/floorplan: $(LANE_STAMPS)/synth FORCE
	$(call stage,LANE,floorplan,synth,Floorplan,flow/midge_lane/floorplan.tcl flow/midge_lane/pins.tcl flow/midge_lane/grid.tcl flow/common/scan_chains.tcl,do-floorplan)

lane-gplace: $(LANE_STAMPS)/gplace
$(LANE_STAMPS)/gplace: $(LANE_STAMPS)/floorplan FORCE
	$(call stage,LANE,gplace,floorplan,Placement,flow/midge_lane/scan.tcl flow/common/scan_chains.tcl,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

lane-place: $(LANE_STAMPS)/place
$(LANE_STAMPS)/place: $(LANE_STAMPS)/gplace FORCE
	$(call stage,LANE,place,gplace,Placement,flow/midge_lane/place.tcl flow/common/vt_limit.tcl,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

lane-cts: $(LANE_STAMPS)/cts
$(LANE_STAMPS)/cts: $(LANE_STAMPS)/place FORCE
	$(call stage,LANE,cts,place,Clock tree,flow/midge_lane/cts.tcl flow/midge_lane/cts_repair.tcl flow/midge_lane/flow.sdc flow/midge_lane/func.sdc,do-cts)

lane-grt: $(LANE_STAMPS)/grt
$(LANE_STAMPS)/grt: $(LANE_STAMPS)/cts FORCE
	$(call stage,LANE,grt,cts,Routing,,do-5_1_grt)

# Detailed route, repair with routed parasitics and incremental route
lane-route: $(LANE_STAMPS)/route
$(LANE_STAMPS)/route: $(LANE_STAMPS)/grt FORCE
	$(call stage,LANE,route,grt,Routing|Routed repair,flow/common/route_eco.tcl flow/midge_lane/flow.sdc flow/midge_lane/func.sdc,run RUN_SCRIPT=$(ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -E "^ECO" $(LANE_LOGS)/5_2_route.log

lane-gds: $(LANE_STAMPS)/gds
$(LANE_STAMPS)/gds: $(LANE_STAMPS)/route FORCE
	$(call stage,LANE,gds,route,Finishing,,do-finish do-gds)

# ----------------------------------------------------------------------------
# Lane checks and reports
# ----------------------------------------------------------------------------

LANE_LIBS = $(shell $(LANE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
LANE_FAST_LIBS = $(shell $(LANE_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
LANE_TYPICAL_LIBS = $(shell $(LANE_ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p')

# Flow through global placement, then each mode's constraints, the supplies
# and the scan chains checked on it, one session each
LANE_CHECK = CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_LIBS="$(LANE_LIBS)" \
             $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/check_place.tcl

lane-check: lane-gplace
	@status=0 ; \
	for sdc in flow/midge_lane/flow.sdc flow/midge_lane/func.sdc flow/midge_lane/shift.sdc ; do \
	  CHECK_SDC=$$sdc $(LANE_CHECK) || status=1 ; \
	done ; \
	CHECK_SUPPLY=1 CHECK_CHAINS=4 CHECK_CHAIN_LENGTH=1000 $(LANE_CHECK) || status=1 ; \
	exit $$status

# Setup and hold of a placed or clocked database in each sign-off mode
LANE_TIMED ?= $(LANE_RESULTS)/3_place.odb
lane-timing:
	@for sdc in flow/midge_lane/func.sdc flow/midge_lane/shift.sdc ; do \
	  TIMING_DB=$(LANE_TIMED) TIMING_SDC=$$sdc TIMING_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  TIMING_SLOW="$(LANE_LIBS)" TIMING_FAST="$(LANE_FAST_LIBS)" \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/report_timing.tcl \
	    > $(LANE_REPORTS)/timing_$$(basename $(LANE_TIMED) .odb)_$$(basename $$sdc .sdc).log ; \
	  grep -E "^(Mode|worst slack|tns|Cells)" $(LANE_REPORTS)/timing_$$(basename $(LANE_TIMED) .odb)_$$(basename $$sdc .sdc).log ; \
	done

# Hand-off views: LEF, netlist, SPEF and SDC, and Liberty one corner a session
LANE_VIEWS = $(LANE_WORK)/views
LANE_VIEW  = VIEWS_DB=$(LANE_RESULTS)/6_final.odb VIEWS_SPEF=$(LANE_RESULTS)/6_final.spef \
             VIEWS_SDC=flow/midge_lane/func.sdc VIEWS_NAME=midge_lane VIEWS_DIR=$(LANE_VIEWS) \
             $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/views.tcl

lane-views: lane-gds
	$(LANE_VIEW)
	VIEWS_CORNER=slow VIEWS_LIBS="$(LANE_LIBS)" $(LANE_VIEW)
	VIEWS_CORNER=fast VIEWS_LIBS="$(LANE_FAST_LIBS)" $(LANE_VIEW)
	VIEWS_CORNER=typical VIEWS_LIBS="$(LANE_TYPICAL_LIBS)" $(LANE_VIEW)
	cp $(LANE_RESULTS)/6_final.spef $(LANE_VIEWS)/midge_lane.spef
	cp flow/midge_lane/func.sdc $(LANE_VIEWS)/midge_lane.sdc
	cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/midge_lane.gds

lane-early: lane-place
	signoff run signoff/midge_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/midge_lane.early

lane-picture:
	PICTURE_DB=$(LANE_TIMED) PICTURE_UNITS="interp. ffe. slicer. ted. loop. lms. regs." PICTURE=$(LANE_REPORTS)/$(notdir $(basename $(LANE_TIMED))).png PICTURE_WIDTH=640 \
	QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -no_init -no_splash -gui flow/common/picture.tcl < /dev/null

# ============================================================================
# Top
# ============================================================================

-include flow/midge/top.mk

-include flow/joined_ir.mk
-include flow/release.mk
-include flow/eco/eco.mk
-include ci.mk
