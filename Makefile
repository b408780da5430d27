# ============================================================================
# Makefile : rru implementation flow on OpenROAD-flow-scripts
# ============================================================================

NUM_CORES  = 8
BUILD     ?= build/rru
FLOW_HOME ?= /opt/orfs/flow

WORK    := $(CURDIR)/$(BUILD)
RESULTS := $(WORK)/results/asap7/rru/base
STAMPS  := $(WORK)/stamps
CONFIG  := flow/config.mk

# The platform sets DONT_USE_CELLS itself, so only make's command line can
# extend it. DFFHQx4 has no scan twin and must not be mapped.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all synth floorplan gplace place ci-flow check-floorplan check-grid picture \
        track-budget pin-order check-pins cts grt route eco final gds handoff handoff-views \
        abstract-check port-budget clock-report signoff clean test ci-early model \
        rtl-equiv rtl-cosim

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again when the sums of its inputs differ from its stamp or
# its result is missing. $(1) stage, $(2) inputs, $(3) ORFS steps, $(4) result.
define stage
	@status=0; scripts/stamp.sh check $(STAMPS)/$(1) $(2) || status=$$?; \
	if [ $$status -eq 0 ] && [ ! -f $(4) ]; then status=1; fi; \
	if [ $$status -eq 0 ]; then \
	  echo "$(1): inputs unchanged, result kept"; \
	elif [ $$status -eq 1 ]; then \
	  echo "$(1): running"; \
	  $(ORFS) $(3) && scripts/stamp.sh keep $(STAMPS)/$(1); \
	else \
	  exit $$status; \
	fi
endef

COMMON_INPUTS = $(CONFIG)@Design $(CONFIG)@Corners '=$(DONT_USE)'

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
SYNTH_INPUTS = $(COMMON_INPUTS) $(CONFIG)@Synthesis $(VERILOG_FILES) \
  flow/synth.tcl constraints/rru.sdc

synth:
	$(call stage,synth,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(RESULTS)/1_synth.odb)
	@ln -sf results/asap7/rru/base/1_2_yosys.v $(WORK)/synth.v

# ----------------------------------------------------------------------------
# Floorplan, macros, taps and power grid
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(CONFIG)@Floorplan \
  $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc \
  flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl \
  flow/scan_swap.tcl flow/channel_registers.tcl

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan,$(RESULTS)/2_floorplan.odb)
	@ln -sf results/asap7/rru/base/2_floorplan.odb $(WORK)/floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

GPLACE_INPUTS = $(COMMON_INPUTS) $(CONFIG)@Placement flow/place_report.tcl \
  flow/global_place_pre.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
  $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc

gplace: floorplan
	$(call stage,gplace,$(GPLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb)
	@ln -sf results/asap7/rru/base/3_3_place_gp.odb $(WORK)/global_placed.odb

PLACE_INPUTS = $(COMMON_INPUTS) $(CONFIG)@Placement flow/place_report.tcl \
  flow/detail_place_post.tcl flow/vt_swap.tcl \
  $(RESULTS)/3_3_place_gp.odb

place: gplace
	$(call stage,place,$(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(RESULTS)/3_place.odb)
	@ln -sf results/asap7/rru/base/3_place.odb $(WORK)/placed.odb

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

ODB ?= $(WORK)/global_placed.odb
PNG ?= $(WORK)/layout.png

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(ODB) $(CONFIG)

check-grid: floorplan
	ODB=$(RESULTS)/2_floorplan.odb openroad -exit -threads $(NUM_CORES) scripts/check_power_grid.tcl

picture:
	openroad -python -exit scripts/layout_png.py $(ODB) $(PNG)

# Free signal tracks against crossing nets by region of the bank array
track-budget:
	TRACK_ODB=$(ODB) TRACK_OUT=$(WORK)/track_budget.txt \
	  openroad -no_init -threads 1 -exit scripts/track_budget.tcl
	cat $(WORK)/track_budget.txt

# Pin order of a database against the committed order in doc/pins
PINS_ODB ?= $(RESULTS)/2_floorplan.odb

pin-order:
	openroad -python -exit -no_init -threads 1 scripts/pin_order.py write $(PINS_ODB) doc/pins

check-pins:
	openroad -python -exit -no_init -threads 1 scripts/pin_order.py check $(PINS_ODB) doc/pins

# CI runs synthesis through global placement and holds the result to the
# floorplan targets.
ci-flow: gplace
	$(MAKE) --no-print-directory check-grid
	$(MAKE) --no-print-directory check-floorplan ODB=$(WORK)/global_placed.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_INPUTS = $(COMMON_INPUTS) '$(CONFIG)@Clock tree' \
  flow/cts_pre.tcl flow/cts_post.tcl flow/clock_trim.tcl flow/clock_skew.tcl flow/gate_pads.tcl \
  flow/scan_restitch.tcl flow/vt_swap.tcl flow/hold_ports.tcl \
  flow/shift_hold.tcl constraints/rru.sdc constraints/rru_shift.sdc \
  $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc

# The outline script reports the utilisation of every run that reaches the
# tree. Its verdict against the band is the own check's on the final
# database, so it does not stop the flow here.
cts: place
	$(call stage,cts,$(CTS_INPUTS),do-4_1_cts do-4_cts,$(RESULTS)/4_cts.odb)
	@ln -sf results/asap7/rru/base/4_cts.odb $(WORK)/cts.odb
	@openroad -python -exit -no_init -threads 1 scripts/outline.py $(RESULTS)/4_cts.odb \
	  --band $(OWN_BAND) > $(WORK)/outline_cts.txt 2>&1; \
	grep '^outline:' $(WORK)/outline_cts.txt || \
	  { echo "cts: the outline script gave no report, see $(WORK)/outline_cts.txt"; exit 1; }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

GRT_INPUTS = $(COMMON_INPUTS) $(CONFIG)@Routing '$(CONFIG)@Clock tree' \
  flow/global_route_pre.tcl flow/global_route_post.tcl flow/clock_split.tcl flow/route_trim.tcl flow/clock_trim.tcl \
  flow/shift_hold.tcl constraints/rru.sdc constraints/rru_shift.sdc \
  $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc

grt: cts
	$(call stage,grt,$(GRT_INPUTS),do-5_1_grt,$(RESULTS)/5_1_grt.odb)
	@ln -sf results/asap7/rru/base/5_1_grt.odb $(WORK)/global_routed.odb

# The detailed router runs at its own pinned thread count, since it is most
# of the flow's time (3 hours 22 minutes at 8 threads in run R2p). Twelve
# leave three cores for reports beside it.
ROUTE_CORES = 12
ROUTE_INPUTS = $(COMMON_INPUTS) $(CONFIG)@Routing '$(CONFIG)@Detailed routing' \
  '=$(ROUTE_CORES)' $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc

route: grt
	$(call stage,route,$(ROUTE_INPUTS),NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(RESULTS)/5_route.odb)
	@ln -sf results/asap7/rru/base/5_route.odb $(WORK)/routed.odb

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The ECO writes its database as 5_route.odb of the ORFS flow variant eco,
# which the stock final stage then loads as it is. The route stage's own
# database stays as the router left it, so an ECO can run again without
# another detailed route of the whole block. flow/eco.tcl runs in two
# sessions, the extraction before the repair in the first.
ECO_RESULTS := $(WORK)/results/asap7/rru/eco
ECO_INPUTS = $(COMMON_INPUTS) $(CONFIG)@ECO $(CONFIG)@Routing flow/eco.tcl \
  flow/global_route_pre.tcl $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
ECO_RUN = FLOW_VARIANT=eco ECO_ODB=$(RESULTS)/5_route.odb ECO_SDC=$(RESULTS)/5_route.sdc \
  ECO_DRC=$(WORK)/reports/asap7/rru/base/5_route_drc.rpt run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

#
# The repair and its route run only with ECO_REPAIR = 1. Its router routed
# every net of the block again and was killed out of memory in runs E14 and
# E15, since the global router had destroyed every wire. It now routes only
# the changed nets (run E16), but the session held about 20 GB on the block
# as it began to route, and that route has not yet finished (run E17).
# With ECO_REPAIR = 0 the stage passes the route stage's database and
# constraints on unchanged (as in run R5).
#
# ECO_REPAIR = vt swaps cells on the paths that miss setup to their SLVT
# twins, which keep the footprint, so no wire changes and nothing is routed
# again (flow/eco_vt.tcl, two sessions as for the repair).
ECO_REPAIR ?= vt
ECO_VT_INPUTS = $(COMMON_INPUTS) $(CONFIG)@ECO flow/eco_vt.tcl flow/vt_swap.tcl \
  flow/clock_trim.tcl flow/clock_skew.tcl \
  $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
ECO_VT_RUN = FLOW_VARIANT=eco ECO_ODB=$(RESULTS)/5_route.odb ECO_SDC=$(RESULTS)/5_route.sdc \
  run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl
ECO_PASS = mkdir -p $(ECO_RESULTS) && \
  cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.odb && \
  cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
  echo "eco: ECO_REPAIR is 0, the route stage's database is passed on unchanged"

eco: route
ifeq ($(ECO_REPAIR),1)
	$(call stage,eco,$(ECO_INPUTS) '=repair',$(ECO_RUN) ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract && $(ORFS) $(ECO_RUN) ECO_STEP=repair RUN_LOG_NAME_STEM=5_4_eco,$(ECO_RESULTS)/5_route.odb)
else ifeq ($(ECO_REPAIR),vt)
	$(call stage,eco,$(ECO_VT_INPUTS) '=vt',$(ECO_VT_RUN) ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_vt_extract && $(ORFS) $(ECO_VT_RUN) ECO_STEP=swap RUN_LOG_NAME_STEM=5_4_eco_vt,$(ECO_RESULTS)/5_route.odb)
else
	@status=0; scripts/stamp.sh check $(STAMPS)/eco '=pass' $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc || status=$$?; \
	if [ $$status -eq 0 ] && [ ! -f $(ECO_RESULTS)/5_route.odb ]; then status=1; fi; \
	if [ $$status -eq 0 ]; then \
	  echo "eco: inputs unchanged, result kept"; \
	elif [ $$status -eq 1 ]; then \
	  $(ECO_PASS) && scripts/stamp.sh keep $(STAMPS)/eco; \
	else \
	  exit $$status; \
	fi
endif
	@ln -sf results/asap7/rru/eco/5_route.odb $(WORK)/eco.odb

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

FINAL_INPUTS = $(COMMON_INPUTS) $(CONFIG)@Final \
  flow/final_pre.tcl flow/final_post.tcl \
  $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc

final: eco
	$(call stage,final,$(FINAL_INPUTS),FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(ECO_RESULTS)/6_final.odb)
	@ln -sf results/asap7/rru/eco/6_final.odb $(WORK)/final.odb

GDS_INPUTS = $(COMMON_INPUTS) $(CONFIG)@Final \
  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def

gds: final
	$(call stage,gds,$(GDS_INPUTS),FLOW_VARIANT=eco do-gds,$(ECO_RESULTS)/6_final.gds)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view in one folder: GDS, abstract, early and late libraries and SPEF
# for each corner (one session each), netlists, constraints by mode and the
# pin order.
# HANDOFF_SPEF empty takes a placement estimate, for trials before routing.
HANDOFF         ?= $(WORK)/handoff
HANDOFF_ODB     ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_SPEF    ?= $(ECO_RESULTS)/6_final.spef
HANDOFF_GDS     ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_CORES    = 4

HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_DIR=$(HANDOFF) RRU_SDC=$(CURDIR)/constraints/rru.sdc FLOW_HOME=$(FLOW_HOME)

handoff: gds
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory abstract-check

handoff-views:
	@mkdir -p $(HANDOFF)/work
	@status=0; spef=$(HANDOFF_SPEF); \
	if [ -z "$$spef" ]; then \
	  spef=$(HANDOFF)/rru_estimate.spef; \
	  $(HANDOFF_ENV) HANDOFF_VIEW=estimate \
	  openroad -threads $(HANDOFF_CORES) -no_init -exit flow/handoff.tcl \
	    > $(HANDOFF)/estimate.log 2>&1 || status=1; \
	  grep '^handoff:' $(HANDOFF)/estimate.log || status=1; \
	fi; \
	python3 flow/output_parasitics.py $$spef $(HANDOFF)/work/rru_outputs.spef || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(HANDOFF)/rru_$${corner}_early.lib $(HANDOFF)/rru_$${corner}_late.lib \
	    $(HANDOFF)/work/rru_$${corner}_model.lib $(HANDOFF)/work/rru_$${corner}_outputs.csv; \
	  $(HANDOFF_ENV) HANDOFF_SPEF=$$spef HANDOFF_OUTPUT_SPEF=$(HANDOFF)/work/rru_outputs.spef \
	  HANDOFF_VIEW=model HANDOFF_CORNER=$$corner \
	  openroad -threads $(HANDOFF_CORES) -no_init -exit flow/handoff.tcl \
	    > $(HANDOFF)/model_$$corner.log 2>&1 || status=1; \
	  grep '^handoff:' $(HANDOFF)/model_$$corner.log || \
	    { echo "handoff: no verdict at $$corner, see $(HANDOFF)/model_$$corner.log"; status=1; }; \
	  python3 flow/handoff_libraries.py $(HANDOFF)/work/rru_$${corner}_model.lib \
	    $(HANDOFF)/work/rru_$${corner}_outputs.csv $$corner $(HANDOFF) || status=1; \
	done; \
	$(HANDOFF_ENV) HANDOFF_VIEW=layout \
	openroad -threads $(HANDOFF_CORES) -no_init -exit flow/handoff.tcl \
	  > $(HANDOFF)/layout.log 2>&1 || status=1; \
	grep '^handoff:' $(HANDOFF)/layout.log || \
	  { echo "handoff: no verdict for the layout views, see $(HANDOFF)/layout.log"; status=1; }; \
	openroad -python -exit -no_init -threads 1 scripts/pin_order.py write $(HANDOFF_ODB) $(HANDOFF)/pins \
	  | grep '^pin_order:' || status=1; \
	exit $$status
	cp constraints/rru.sdc $(HANDOFF)/rru_func.sdc
	cp constraints/rru_shift.sdc $(HANDOFF)/rru_shift.sdc
	@if [ -n "$(HANDOFF_GDS)" ]; then cp $(HANDOFF_GDS) $(HANDOFF)/rru.gds; \
	else echo "handoff: no GDS in this hand-off, HANDOFF_GDS is empty"; fi

# Each corner's early and late libraries against the flat block, on the
# same database and parasitics, in a session of its own
abstract-check:
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  ARCS_ODB=$(HANDOFF_ODB) ARCS_SPEF=$(HANDOFF)/rru_$$corner.spef ARCS_CORNER=$$corner \
	  ARCS_OUT=$(HANDOFF)/arcs_$$corner.csv \
	  RRU_SDC=$(CURDIR)/constraints/rru.sdc FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads $(HANDOFF_CORES) -no_init -exit scripts/abstract_arcs.tcl \
	    > $(HANDOFF)/arcs_$$corner.log 2>&1 || \
	    { echo "abstract_check: FAIL no flat arcs at $$corner, see $(HANDOFF)/arcs_$$corner.log"; status=1; continue; }; \
	  python3 scripts/abstract_check.py $(HANDOFF)/rru_$${corner}_early.lib $(HANDOFF)/rru_$${corner}_late.lib \
	    $(HANDOFF)/arcs_$$corner.csv $$corner $(HANDOFF)/abstract_check_$$corner.rpt || status=1; \
	done; exit $$status

# Part of each port budget that the block uses, at SS in mode func
PORT_ODB  ?= $(RESULTS)/6_final.odb
PORT_SPEF ?= $(RESULTS)/6_final.spef

port-budget:
	PORT_ODB=$(PORT_ODB) PORT_SPEF=$(PORT_SPEF) PORT_CORNER=slow RRU_SDC=$(CURDIR)/constraints/rru.sdc \
	FLOW_HOME=$(FLOW_HOME) openroad -threads $(HANDOFF_CORES) -no_init -exit scripts/port_budget.tcl

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Insertion delay and port register skew at SS and FF, one corner a session,
# and at TT for the hand-off (CLOCK_CORNERS). After routing, CLOCK_SPEF names
# the extracted parasitics.
CLOCK_ODB     ?= $(WORK)/cts.odb
CLOCK_SPEF    ?=
CLOCK_OUT     ?= $(WORK)/clock
CLOCK_CORNERS ?= slow fast

clock-report:
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	  CLOCK_REPORT=$(CLOCK_OUT)_$$corner.rpt \
	  openroad -threads $(NUM_CORES) -no_init -exit scripts/clock_report.tcl \
	    > $(CLOCK_OUT)_$$corner.log 2>&1 || status=1; \
	  grep '^clock_report:' $(CLOCK_OUT)_$$corner.log || \
	    { echo "clock_report: no verdict at $$corner, see $(CLOCK_OUT)_$$corner.log"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The project's own checks come from scripts/own_checks.mk, which provides
# the target own-checks. Without it sign-off is incomplete and fails.
OWN_ODB     := $(ECO_RESULTS)/6_final.odb
OWN_NETLIST := $(ECO_RESULTS)/6_final.v
-include scripts/own_checks.mk

# SIGNOFF_ARGS passes more options to the sign-off run, such as --record.
SIGNOFF_ARGS ?=

signoff: gds
	@status=0; \
	signoff run signoff/rru.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_OUT=$(WORK)/clock_final || status=1; \
	if [ -f scripts/own_checks.mk ]; then \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	else \
	  echo "signoff: scripts/own_checks.mk is missing, the project's own checks did not run"; \
	  status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Function, early sign-off and protocol models
# ----------------------------------------------------------------------------

SIGNOFF_CORES ?= 6

test:
	signoff run signoff/rru.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/test

ci-early: gplace
	signoff run signoff/rru.toml --early $(WORK)/global_placed.odb -j $(SIGNOFF_CORES)

model:
	sh model/run.sh

# Sequential equivalence of one unit against a revision, for changes that
# keep its behaviour at the ports
rtl-equiv:
	sh scripts/rtl_equiv.sh $(REV) $(MODULE) "$(ASSUME)"

rtl-cosim:
	sh scripts/rtl_cosim.sh $(REV)
