# ============================================================================
# release.mk  Sign-off, hand-off and committed views
# ============================================================================

# Included by the project Makefile after top.mk, whose settings it uses.

.PHONY: signoff signoff-checks handoff handoff-levels handoff-check handoff-sdc-fault views-commit

LANE_FINAL  = $(LANE_RESULTS)/6_final.odb
MIDGE_FINAL = $(MIDGE_RESULTS)/6_final.odb

# $(call fresh,VIEW,DATABASE) fails on a view that is missing or older than
# the database it was written from
fresh = { [ -s $(1) ] && [ -f $(2) ] && [ ! $(2) -nt $(1) ] || \
          { echo "FAIL $(1): missing, or older than $(2)" ; exit 1 ; } ; }

# ============================================================================
# Sign-off of both levels
# ============================================================================

SIGNOFF_LOGS  ?= build/signoff_logs
SIGNOFF_FLAGS ?= --record

# The top's levels check reads the tile's report from its default folder
LANE_SIGNOFF_OUT  = build/signoff/midge_lane
MIDGE_SIGNOFF_OUT = build/signoff/midge

SIGNOFF_LANE  = signoff run signoff/midge_lane.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(LANE_SIGNOFF_OUT)
SIGNOFF_MIDGE = taskset -c $(MIDGE_CPUS) signoff run signoff/midge.toml -j $(MIDGE_CORES) \
                  -D tile_views=$(MIDGE_TILE_VIEWS) $(SIGNOFF_FLAGS) --out $(MIDGE_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Own checks on the routed levels
# ----------------------------------------------------------------------------

LANE_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES)

SCAN_LANE  = SCAN_JOBS=$(NUM_CORES) tests/scan/run.sh tile $(LANE_FINAL)
SCAN_MIDGE = SCAN_JOBS=$(MIDGE_CORES) taskset -c $(MIDGE_CPUS) \
               tests/scan/run.sh top $(MIDGE_FINAL) $(MIDGE_TILE_VIEWS)/midge_lane.v

FOURSTATE = tests/fourstate/run.sh $(SIGNOFF_LOGS)/fourstate

FLAT_TIMING = FLAT_OUT=$(SIGNOFF_LOGS)/flat_timing FLAT_CPUS=$(MIDGE_CPUS) \
              FLAT_TOP_NETLIST=$(MIDGE_VIEWS)/midge.v FLAT_TOP_SPEF=$(MIDGE_RESULTS)/6_final.spef \
              FLAT_TILE_NETLIST=$(MIDGE_TILE_VIEWS)/midge_lane.v FLAT_TILE_SPEF=$(MIDGE_TILE_VIEWS)/midge_lane.spef \
              tests/flat_timing/run.sh top

FLOORPLAN_LANE  = CHECK_DB=$(LANE_FINAL) CHECK_LEVEL=midge_lane CHECK_CONFIG=$(LANE_CONFIG) \
                  $(LANE_OPENROAD) -exit tests/check_floorplan.tcl
FLOORPLAN_MIDGE = CHECK_DB=$(MIDGE_FINAL) CHECK_LEVEL=midge CHECK_CONFIG=$(MIDGE_CONFIG) \
                  $(MIDGE_OPENROAD) -exit tests/check_floorplan.tcl

CLOCKS_LANE  = CHECK_DB=$(LANE_FINAL) CHECK_SPEF=$(LANE_RESULTS)/6_final.spef CHECK_LIBS="$(LANE_LIBS)" \
               CHECK_SDC=flow/midge_lane/func.sdc CHECK_LEVEL=midge_lane PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               $(LANE_OPENROAD) -exit tests/check_clocks.tcl
CLOCKS_MIDGE = CHECK_DB=$(MIDGE_FINAL) CHECK_SPEF=$(MIDGE_RESULTS)/6_final.spef CHECK_LIBS="$(MIDGE_SLOW_LIBS)" \
               CHECK_TILE_LIB=$(MIDGE_TILE_VIEWS)/midge_lane_slow.lib CHECK_SDC=flow/midge/func.sdc \
               CHECK_LEVEL=midge PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               $(MIDGE_OPENROAD) -exit tests/check_clocks.tcl

IR_LANE  = $(PYTHON) tests/ir/ir_map.py midge_lane $(LANE_SIGNOFF_OUT)/ir $(SIGNOFF_LOGS)/ir_midge_lane
IR_MIDGE = $(PYTHON) tests/ir/ir_map.py midge $(MIDGE_SIGNOFF_OUT)/ir $(SIGNOFF_LOGS)/ir_midge \
             --other $(LANE_SIGNOFF_OUT)/ir

JOINED_IR = $(MAKE) --no-print-directory joined-ir

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# A list narrower than all of them serves a rerun on the built levels
RELEASE_CHECKS ?= signoff_midge_lane signoff_midge scan_midge_lane scan_midge fourstate flat_timing_midge \
                  floorplan_midge_lane floorplan_midge clocks_midge_lane clocks_midge ir_midge_lane ir_midge joined_ir

# $(call release_check,NAME,VARIABLE) runs the command that VARIABLE holds
# when NAME is listed, logs it to NAME.log and adds its line to the summary.
# A sign-off run passes only with SIGNOFF PASS, since OPEN also exits 0.
define release_run
	@start=$$SECONDS ; \
	if $($(2)) >$(SIGNOFF_LOGS)/$(1).log 2>&1 ; then result=pass ; else result=FAIL ; fi ; \
	if [[ $(1) == signoff_* ]] && ! grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$(1).log ; then result=FAIL ; fi ; \
	detail=$$(grep -E 'PASS|FAIL|OPEN|PARTIAL|ERROR' $(SIGNOFF_LOGS)/$(1).log | tail -1 || true) ; \
	printf '%-4s  %-20s %6d s  %s\n' $$result $(1) $$((SECONDS - start)) "$${detail:-$$(tail -1 $(SIGNOFF_LOGS)/$(1).log)}" \
	  | tee -a $(SIGNOFF_LOGS)/summary.txt
endef
release_check = $(if $(filter $(1),$(RELEASE_CHECKS)),$(call release_run,$(1),$(2)))

# A failed build stops here, since nothing after it has a database to judge.
# Release 1.1's tile and top are built first, since the top of the patched
# release starts from release 1.1's routed top. The patched tile is then laid out,
# the top is finished with its views, and both levels are checked
# (flow/eco/eco.mk). Release 1.1's own checks run with make signoff-checks.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory lane-views 2>&1 | tee $(SIGNOFF_LOGS)/build_midge_lane.log
	$(MAKE) --no-print-directory midge-route 2>&1 | tee $(SIGNOFF_LOGS)/build_midge.log
	$(MAKE) --no-print-directory eco 2>&1 | tee $(SIGNOFF_LOGS)/build_$(ECO).log
	$(MAKE) --no-print-directory eco-signoff-checks

# Every listed check runs, and the target fails at the end if one failed
signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@: >$(SIGNOFF_LOGS)/summary.txt

	$(call release_check,signoff_midge_lane,SIGNOFF_LANE)
	$(call release_check,signoff_midge,SIGNOFF_MIDGE)

	$(call release_check,scan_midge_lane,SCAN_LANE)
	$(call release_check,scan_midge,SCAN_MIDGE)
	$(call release_check,fourstate,FOURSTATE)
	$(call release_check,flat_timing_midge,FLAT_TIMING)
	$(call release_check,floorplan_midge_lane,FLOORPLAN_LANE)
	$(call release_check,floorplan_midge,FLOORPLAN_MIDGE)
	$(call release_check,clocks_midge_lane,CLOCKS_LANE)
	$(call release_check,clocks_midge,CLOCKS_MIDGE)
	$(call release_check,ir_midge_lane,IR_LANE)
	$(call release_check,ir_midge,IR_MIDGE)
	$(call release_check,joined_ir,JOINED_IR)

	@echo ; echo "Summary ($(SIGNOFF_LOGS))" ; cat $(SIGNOFF_LOGS)/summary.txt
	@echo ; echo "Sign-off verdicts" ; \
	for level in midge_lane midge ; do \
	  verdict="not run" ; \
	  if [[ " $(RELEASE_CHECKS) " == *" signoff_$$level "* ]] ; then \
	    verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_LOGS)/signoff_$$level.log 2>/dev/null | tail -1 || true) ; \
	  fi ; \
	  echo "$$level: $${verdict:-no verdict}" ; \
	done
	@failed=$$(grep -c '^FAIL' $(SIGNOFF_LOGS)/summary.txt || true) ; \
	total=$$(wc -l <$(SIGNOFF_LOGS)/summary.txt) ; \
	echo ; echo "$$((total - failed)) passed, $$failed failed" ; \
	[ "$$total" -gt 0 ] && [ "$$failed" -eq 0 ]

# ============================================================================
# Hand-off
# ============================================================================

HANDOFF_DIR  ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_SDCS  = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(1)_$(mode)_$(corner).sdc))

# $(call handoff_sdc,NAME,VIEWS,DATABASE,CORNER,LIBERTY) writes both modes'
# constraints of one corner, each in a session of its own, since the source
# constraints can't be read twice in one session
define handoff_sdc
	@for mode in func shift ; do \
	  log=$(HANDOFF_LOGS)/$(1)_$${mode}_$(4).log ; \
	  HANDOFF_SDC=flow/$(1)/$$mode.sdc HANDOFF_DB=$(3) HANDOFF_SPEF=$(2)/$(1).spef HANDOFF_LIBS="$(5)" \
	  HANDOFF_CORNER=$(4) HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$${mode}_$(4).sdc \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/common/handoff_sdc.tcl >$$log 2>&1 || \
	    { echo "FAIL $(HANDOFF_DIR)/$(1)/$(1)_$${mode}_$(4).sdc: see $$log" ; exit 1 ; } ; \
	  grep '^Wrote' $$log ; \
	done
endef

# $(call handoff_level,NAME,VIEWS,DATABASE,FUNCTIONAL SDC IN VIEWS,SLOW LIBERTY,TYPICAL LIBERTY,FAST LIBERTY)
# The views are checked to have been written with the functional constraints
# of flow/. Each mode's constraints are then written once for each corner.
define handoff_level
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)
	@for file in $(1).gds $(1).lef $(1).v $(1).spef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib ; do \
	  $(call fresh,$(2)/$$file,$(3)) ; \
	done
	@cmp -s $(2)/$(4) flow/$(1)/func.sdc || { echo "FAIL $(2)/$(4) differs from flow/$(1)/func.sdc" ; exit 1 ; }
	@for file in $(1).gds $(1).lef $(1).v $(1).spef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib ; do \
	  cp $(2)/$$file $(HANDOFF_DIR)/$(1)/ ; \
	done
	$(call handoff_sdc,$(1),$(2),$(3),slow,$(5))
	$(call handoff_sdc,$(1),$(2),$(3),typical,$(6))
	$(call handoff_sdc,$(1),$(2),$(3),fast,$(7))
	@cd $(HANDOFF_DIR)/$(1) && { \
	  echo "Generated by make handoff (flow/release.mk) from $(2) and $(3); do not edit" ; \
	  echo ; \
	  printf '%-30s %s\n' \
	    $(1).gds                 "layout" \
	    $(1).lef                 "abstract" \
	    $(1).v                   "netlist, without taps, fillers and decaps" \
	    $(1)_slow.lib            "timing model, SS" \
	    $(1)_typical.lib         "timing model, TT" \
	    $(1)_fast.lib            "timing model, FF" \
	    $(1).spef                "parasitics, one extraction that serves SS, TT and FF" \
	    $(1)_func_slow.sdc       "constraints, functional mode, SS, stand-alone" \
	    $(1)_func_typical.sdc    "constraints, functional mode, TT, stand-alone" \
	    $(1)_func_fast.sdc       "constraints, functional mode, FF, stand-alone" \
	    $(1)_shift_slow.sdc      "constraints, scan shift mode, SS, stand-alone" \
	    $(1)_shift_typical.sdc   "constraints, scan shift mode, TT, stand-alone" \
	    $(1)_shift_fast.sdc      "constraints, scan shift mode, FF, stand-alone" ; \
	  echo ; \
	  sha256sum $(1).gds $(1).lef $(1).v $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).spef \
	    $(call HANDOFF_SDCS,$(1)) ; \
	} >MANIFEST
	@echo "$(HANDOFF_DIR)/$(1): $$(ls $(HANDOFF_DIR)/$(1) | grep -vc MANIFEST) files"
endef

# The kit has one set of extraction rules, so each level has one SPEF for
# all three corners. The flow's constraints take the port budgets from
# /opt/signoff/sdc.tcl, which a receiving flow does not have, so the hand-off
# gets them resolved to figures for the released layout at each corner.
# make handoff writes release 1.3's levels, make handoff-levels release 1.1's.
handoff:
	$(MAKE) --no-print-directory eco-handoff

handoff-levels:
	$(call handoff_level,midge_lane,$(LANE_VIEWS),$(LANE_FINAL),midge_lane.sdc,$(LANE_LIBS),$(LANE_TYPICAL_LIBS),$(LANE_FAST_LIBS))
	$(call handoff_level,midge,$(MIDGE_VIEWS),$(MIDGE_FINAL),midge_func.sdc,$(MIDGE_SLOW_LIBS),$(MIDGE_TYPICAL_LIBS) $(MIDGE_TILE_VIEWS)/midge_lane_typical.lib,$(MIDGE_FAST_LIBS))
	@cmp -s $(MIDGE_VIEWS)/midge_shift.sdc flow/midge/shift.sdc || \
	  { echo "FAIL $(MIDGE_VIEWS)/midge_shift.sdc differs from flow/midge/shift.sdc" ; exit 1 ; }
	@echo "One SPEF a level: the extraction rules of the kit have a single corner"

# The generator is seen to stop at a use of the mean arrival that it has no
# rewrite for. It fails on the text alone, before any design is read.
handoff-sdc-fault:
	@sdc=$$(mktemp --suffix .sdc) ; \
	{ cat flow/midge_lane/func.sdc ; echo 'set_output_delay {*}[at_mean_arrival clk_core] -max 470 [get_ports dec_valid]' ; } >$$sdc ; \
	if output=$$(HANDOFF_SDC=$$sdc HANDOFF_OUT=$$sdc.out $(OPENROAD) -no_init -no_splash -exit flow/common/handoff_sdc.tcl 2>&1) ; then \
	  status=1 ; echo "$$output" ; echo "FAIL handoff_sdc.tcl passed on an unknown use of at_mean_arrival" ; \
	elif echo "$$output" | grep -q 'no rewrite for this form: set_output_delay {\*}\[at_mean_arrival' ; then \
	  status=0 ; echo "pass  handoff_sdc.tcl stops at it: $$(echo "$$output" | grep -m1 'no rewrite')" ; \
	else \
	  status=1 ; echo "$$output" ; echo "FAIL handoff_sdc.tcl did not name the unknown line" ; \
	fi ; \
	rm -f $$sdc $$sdc.out ; \
	exit $$status

# ============================================================================
# Committed views
# ============================================================================

VIEWS_COMMITTED ?= views
VIEW_FILES       = $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib

# $(call commit_views,NAME,VIEWS,DATABASE) copies a level's LEF and Liberty,
# whose first line names their generator, so that the committed views equal
# the rebuilt ones
define commit_views
	@for file in $(call VIEW_FILES,$(1)) ; do \
	  $(call fresh,$(2)/$$file,$(3)) ; \
	  head -1 $(2)/$$file | grep -q "Generated by" || { echo "FAIL $(2)/$$file names no generator" ; exit 1 ; } ; \
	done
	@mkdir -p $(VIEWS_COMMITTED)/$(1)
	@for file in $(call VIEW_FILES,$(1)) ; do \
	  cp $(2)/$$file $(VIEWS_COMMITTED)/$(1)/$$file ; \
	  echo "$(VIEWS_COMMITTED)/$(1)/$$file" ; \
	done
endef

views-commit:
	$(call commit_views,midge_lane,$(LANE_VIEWS),$(LANE_FINAL))
	$(call commit_views,midge,$(MIDGE_VIEWS),$(MIDGE_FINAL))

# ============================================================================
# Pins against the committed views and the interface specification
# ============================================================================

COMPARE_PINS = $(PYTHON) tests/handoff/compare_pins.py

# The comparison is seen to fail once a pin of the top is moved
handoff-check:
	@status=0 ; \
	$(COMPARE_PINS) midge_lane $(LANE_VIEWS)/midge_lane.lef $(VIEWS_COMMITTED)/midge_lane/midge_lane.lef \
	  doc/interface.rst || status=1 ; \
	$(COMPARE_PINS) midge $(MIDGE_VIEWS)/midge.lef $(VIEWS_COMMITTED)/midge/midge.lef doc/interface.rst || status=1 ; \
	if output=$$($(COMPARE_PINS) midge $(MIDGE_VIEWS)/midge.lef $(VIEWS_COMMITTED)/midge/midge.lef \
	               doc/interface.rst --fault move-pin --pin clk_core 2>&1) ; then \
	  echo "$$output" ; echo "FAIL compare_pins passed on a moved pin" ; status=1 ; \
	elif echo "$$output" | grep -q '^FAIL clk_core: position' ; then \
	  echo "pass  compare_pins fails on a moved pin: $$(echo "$$output" | grep -m1 '^FAIL clk_core')" ; \
	else \
	  echo "$$output" ; echo "FAIL compare_pins did not report the moved pin" ; status=1 ; \
	fi ; \
	exit $$status
