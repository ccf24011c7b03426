# ============================================================================
# joined_ir.mk  Static drop of the joined top and tile grids
# ============================================================================

# Included by the project Makefile after top.mk, whose settings it uses.
# The instance powers come from the sign-off power check of each level, so
# both levels' sign-off runs must be of the same databases. The bump source
# points are those of the top's sign-off configuration, which must match
# the grid of JOINED_TOP_DB.

JOINED_CPUS    ?= 9
JOINED_WORK    ?= build/joined_ir
JOINED_TOP_DB  ?= $(MIDGE_RESULTS)/6_final.odb
JOINED_TILE_DB ?= $(LANE_RESULTS)/6_final.odb
JOINED_SIGNOFF ?= build/signoff
JOINED_CONFIG  ?= signoff/midge.toml
JOINED_SCALE   ?= 1.25

.PHONY: joined-ir

joined-ir:
	@mkdir -p $(JOINED_WORK)
	taskset -c $(JOINED_CPUS) $(PYTHON) tests/ir/joined.py \
	  --top-db $(JOINED_TOP_DB) --tile-db $(JOINED_TILE_DB) \
	  --top-power $(JOINED_SIGNOFF)/midge/power/instances.tsv \
	  --tile-power $(JOINED_SIGNOFF)/midge_lane/power/instances.tsv \
	  --config $(JOINED_CONFIG) --scale $(JOINED_SCALE) \
	  --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --openroad "$(OPENROAD) -no_init -no_splash -threads 1" --memory-gb 12 \
	  --out $(JOINED_WORK) --pictures runs/midge_joined_ir | tee $(JOINED_WORK)/joined.rpt
