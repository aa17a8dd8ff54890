# ----------------------------------------------------------------------------
# Makefile    Build, layout and checks of csched
# ----------------------------------------------------------------------------

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES  ?= 8
PYTHON_EXE ?= python3
export NUM_CORES
export TMPDIR = /tmp

FLOW_CONFIG := $(CURDIR)/flow/config.mk
BUILD       := $(CURDIR)/build/flow
RESULTS     := $(BUILD)/results/asap7/csched/base
STAMPS      := build/flow/stamps

# The flow runs one step at a time and uses NUM_CORES threads inside it. With
# make -j, two of its targets start the same synthesis in one folder.
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=$(NUM_CORES)

# Clock tree and later stages add their settings on top of the flow's
BACKEND_CONFIG := $(CURDIR)/flow/backend.mk
ORFS_BACKEND   := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(BACKEND_CONFIG) NUM_CORES=$(NUM_CORES)

# ============================================================================
# Stage inputs
# ============================================================================

SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv)) flow/config.mk
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk flow/csched_flow.sdc constraints/csched_full.sdc \
                   flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
GLOBAL_INPUTS    = $(STAMPS)/floorplan flow/config.mk flow/place.tcl flow/scan.tcl
PLACE_INPUTS     = $(STAMPS)/global_place flow/config.mk flow/place.tcl
CONSTRAINTS      = flow/csched_flow.sdc $(wildcard constraints/*.sdc)
BACKEND          = flow/backend.mk flow/layer_rc.tcl
TREE_INPUTS      = $(STAMPS)/place $(BACKEND) flow/cts.tcl $(CONSTRAINTS)
CTS_INPUTS       = $(STAMPS)/tree $(BACKEND) flow/cts.tcl $(CONSTRAINTS)
GRT_INPUTS       = $(STAMPS)/cts $(BACKEND) flow/grt_repair.tcl
ROUTE_INPUTS     = $(STAMPS)/grt $(BACKEND)
REPAIR_INPUTS    = $(STAMPS)/route $(BACKEND) flow/route_repair.tcl \
                   $(CONSTRAINTS)
FINISH_INPUTS    = $(STAMPS)/repair flow/backend.mk
VIEWS_INPUTS     = $(STAMPS)/finish flow/backend.mk flow/views.tcl $(CONSTRAINTS) scripts/handoff_manifest.py

# A stage runs again when the content of its inputs changes, whatever their
# dates. Its stamp holds the hash of those inputs once it has succeeded.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  ( $(3) ) || exit 1; \
	  echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# ============================================================================
# Stage commands
# ============================================================================

SYNTH_STEPS = \
  $(ORFS) clean_synth && \
  $(ORFS) synth

FLOORPLAN_STEPS = \
  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/floorplan.tcl RUN_LOG_NAME_STEM=2_1_floorplan run && \
  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/pdn.tcl RUN_LOG_NAME_STEM=2_2_floorplan_pdn run && \
  SCAN_STEP=swap $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scan.tcl RUN_LOG_NAME_STEM=2_3_floorplan_scan run && \
  cp $(RESULTS)/2_3_floorplan_scan.odb $(RESULTS)/2_floorplan.odb && \
  cp $(RESULTS)/2_3_floorplan_scan.sdc $(RESULTS)/2_floorplan.sdc

GLOBAL_STEPS = \
  PLACE_STEP=global $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/place.tcl RUN_LOG_NAME_STEM=3_1_place_gp run && \
  SCAN_STEP=stitch $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scan.tcl RUN_LOG_NAME_STEM=3_2_place_scan run

PLACE_STEPS = \
  PLACE_STEP=detail $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/place.tcl RUN_LOG_NAME_STEM=3_3_place_dp run

TREE_STEPS = \
  CTS_STEP=tree $(ORFS_BACKEND) RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts_tree run

CTS_STEPS = \
  CTS_STEP=repair $(ORFS_BACKEND) RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts run && \
  cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb

GRT_STEPS = \
  $(ORFS_BACKEND) do-5_1_grt

ROUTE_STEPS = \
  $(ORFS_BACKEND) do-5_2_route

# Repair on extracted parasitics and incremental routing, then fill
REPAIR_SWAPS = \
  REPAIR_STEP=swap $(ORFS_BACKEND) RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_repair run

REPAIR_STEPS = \
  $(REPAIR_SWAPS) && \
  REPAIR_STEP=fill $(ORFS_BACKEND) RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_fillcell run && \
  $(ORFS_BACKEND) do-5_route do-5_route.sdc

FINISH_STEPS = \
  $(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
  $(ORFS_BACKEND) do-gds

# The hand-off folder. Each mode and corner is written in sessions of its own,
# the standalone SDC first and then the timing model from it, since with both
# corners loaded the fast model takes the slow clock-to-output.
HANDOFF     := $(BUILD)/handoff
RUN         ?= unrecorded
VIEW_MODELS := full_slow full_fast reduced_slow reduced_fast shift_slow shift_fast

VIEWS_STEPS = \
  export VIEWS_DIR=$(HANDOFF) VIEWS_RUN=$(RUN) && \
  VIEWS_STEP=layout $(ORFS_BACKEND) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_layout run && \
  for model in $(VIEW_MODELS); do \
    for step in sdc model; do \
      VIEWS_STEP=$$step VIEWS_MODE=$${model%_*} VIEWS_CORNER=$${model\#*_} \
        $(ORFS_BACKEND) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${step}_$$model run || exit 1; \
    done; \
  done && \
  $(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) --run $(RUN) --database $(RESULTS)/6_final.odb

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth floorplan global_place place check_floorplan tree cts grt route repair repair_swaps finish views

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_STEPS))

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_STEPS))

global_place: floorplan
	$(call stage,global_place,$(GLOBAL_INPUTS),$(GLOBAL_STEPS))

place: global_place
	$(call stage,place,$(PLACE_INPUTS),$(PLACE_STEPS))

tree: place
	$(call stage,tree,$(TREE_INPUTS),$(TREE_STEPS))

cts: tree
	$(call stage,cts,$(CTS_INPUTS),$(CTS_STEPS))

grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(GRT_STEPS))

route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(ROUTE_STEPS))

repair: route
	$(call stage,repair,$(REPAIR_INPUTS),$(REPAIR_STEPS))

# The swap step alone on the routed database as it stands, with no stamp, for
# the fault in its limit checks. It rewrites the swap list that the fill step
# reads.
repair_swaps:
	$(REPAIR_SWAPS)

finish: repair
	$(call stage,finish,$(FINISH_INPUTS),$(FINISH_STEPS))

views: finish
	$(call stage,views,$(VIEWS_INPUTS),$(VIEWS_STEPS))

check_floorplan: place
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk

# ============================================================================
# Checks
# ============================================================================

SIGNOFF     := signoff run signoff/csched.toml -j $(NUM_CORES)
CHECK_BUILD := $(CURDIR)/build/checks

.PHONY: bench model early clock_switch faults ci signoff scheduler_bench lanes_bench

bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CHECK_BUILD)/function

early: global_place
	$(SIGNOFF) --early $(RESULTS)/3_2_place_scan.odb --out $(CHECK_BUILD)/early

clock_switch:
	$(PYTHON_EXE) tests/clock_switch/clock_switch.py --seeds 20

model:
	$(PYTHON_EXE) model/csched_model.py --self-test

scheduler_bench:
	$(PYTHON_EXE) tests/scheduler/scheduler_bench.py --build $(CHECK_BUILD)/scheduler

# The top-level bench's DRR hold runs at four lanes as well as the default two
lanes_bench:
	$(PYTHON_EXE) tests/lanes/lanes_bench.py --build $(CHECK_BUILD)/lanes

# ============================================================================
# Netlist simulations
# ============================================================================

NETLIST ?= $(RESULTS)/6_final.v

.PHONY: scan_shift four_state clock_switch_netlist clock_switch_sdf check_liberty

scan_shift:
	$(PYTHON_EXE) tests/netlist/scan_shift.py $(NETLIST) --chains $(BUILD)/reports/asap7/csched/base/scan_chains.txt

four_state:
	$(PYTHON_EXE) tests/netlist/four_state.py $(NETLIST)

clock_switch_netlist:
	$(PYTHON_EXE) tests/netlist/clock_switch_netlist.py $(NETLIST)

# The rate switch with the routed layout's delays, from SDF at SS and FF
clock_switch_sdf: views
	for corner in slow fast; do \
	  SDF_CORNER=$$corner SDF_ODB=$(RESULTS)/6_final.odb SDF_SPEF=$(VIEWS)/csched_$$corner.spef \
	  SDF_FILE=$(SDF)/csched_$$corner.sdf $(ORFS_BACKEND) RUN_SCRIPT=$(CURDIR)/scripts/write_sdf.tcl \
	    RUN_LOG_NAME_STEM=8_sdf_$$corner run || exit 1; \
	done
	$(PYTHON_EXE) tests/netlist/clock_switch_sdf.py $(NETLIST) --sdf slow=$(SDF)/csched_slow.sdf \
	  --sdf fast=$(SDF)/csched_fast.sdf --table $(BUILD)/reports/clock_switch_sdf.txt

# Each Liberty view against the block's own timing, within 5 ps
check_liberty: views
	$(PYTHON_EXE) scripts/check_liberty.py --views $(HANDOFF) --odb $(RESULTS)/6_final.odb \
	  --work $(BUILD)/reports/liberty_check --jobs $(NUM_CORES)

# The faults that need no layout: deliberate bugs in the DRR rounds
faults:
	$(SIGNOFF) --only faults --out $(CHECK_BUILD)/faults

# The faults copy the build folder, so they run once the flow has stopped
# writing it
ci: bench model clock_switch early scheduler_bench lanes_bench
	$(MAKE) --no-print-directory faults
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_2_place_scan.odb flow/config.mk

# ============================================================================
# Layout figures
# ============================================================================

VIEWS := $(HANDOFF)
SDF   := $(BUILD)/sdf

.PHONY: clock_report utilization slvt_share pictures

clock_report: views
	$(PYTHON_EXE) scripts/clock_report.py $(RESULTS)/6_final.odb \
	  --spef slow=$(VIEWS)/csched_slow.spef --spef fast=$(VIEWS)/csched_fast.spef \
	  --out $(BUILD)/reports/clock_report.rpt

# What-ifs on the routed layout: the clock report with clock buffers or the
# test mux swapped in memory, to judge duty-cycle balance before a rebuild
CLOCK_WHATIFS = \
  root_taps_inverting:clock_trunk_root=INVx13_ASAP7_75t_SL,clock_tap_*=INVx13_ASAP7_75t_SL \
  halves_taps_inverting:clock_trunk_half_*=INVx13_ASAP7_75t_SL,clock_tap_*=INVx13_ASAP7_75t_SL \
  root_taps_inverting_macro_x16:clock_trunk_root=INVx13_ASAP7_75t_SL,clock_tap_*=INVx13_ASAP7_75t_SL,clock_macro_*=BUFx16f_ASAP7_75t_SL \
  mux_ao21x1:$(SCHED_MUX)=AO21x1_ASAP7_75t_L \
  tree_inverting:clock_trunk_root=INVx13_ASAP7_75t_SL,clock_tap_*=INVx13_ASAP7_75t_SL,clkbuf_2_*=INVx8_ASAP7_75t_SL,clkbuf_leaf_*=INVx8_ASAP7_75t_SL,clock_macro_*=INVx11_ASAP7_75t_SL \
  leaf_pair_inverting:clkbuf_2_*=INVx8_ASAP7_75t_SL,clkbuf_leaf_*=INVx8_ASAP7_75t_SL,clock_macro_*=INVx11_ASAP7_75t_SL \
  leaf_pair_inverting_x13:clkbuf_2_*=INVx13_ASAP7_75t_SL,clkbuf_leaf_*=INVx13_ASAP7_75t_SL,clock_macro_*=INVx13_ASAP7_75t_SL \
  root_taps_inverting_leaf_x12:clock_trunk_root=INVx13_ASAP7_75t_SL,clock_tap_*=INVx13_ASAP7_75t_SL,clkbuf_leaf_*=BUFx12f_ASAP7_75t_SL \
  root_taps_inverting_leaf_x12_macro_x16:clock_trunk_root=INVx13_ASAP7_75t_SL,clock_tap_*=INVx13_ASAP7_75t_SL,clkbuf_leaf_*=BUFx12f_ASAP7_75t_SL,clock_macro_*=BUFx16f_ASAP7_75t_SL \
  root_taps_inverting_leaf_x16_macro_x16:clock_trunk_root=INVx13_ASAP7_75t_SL,clock_tap_*=INVx13_ASAP7_75t_SL,clkbuf_leaf_*=BUFx16f_ASAP7_75t_SL,clock_macro_*=BUFx16f_ASAP7_75t_SL \
  root_taps_inverting_leaf_x12_macro_x16_mux_ao21x1:clock_trunk_root=INVx13_ASAP7_75t_SL,clock_tap_*=INVx13_ASAP7_75t_SL,clkbuf_leaf_*=BUFx12f_ASAP7_75t_SL,clock_macro_*=BUFx16f_ASAP7_75t_SL,$(SCHED_MUX)=AO21x1_ASAP7_75t_L

# The test mux that drives the trunk root keeps the name that synthesis gave
# it; a what-if whose pattern matches no instance stops the report.
SCHED_MUX = _169337_

.PHONY: clock_whatif
clock_whatif: views
	set -f; for whatif in $(CLOCK_WHATIFS); do \
	  $(PYTHON_EXE) scripts/clock_report.py $(RESULTS)/6_final.odb \
	    --spef slow=$(VIEWS)/csched_slow.spef --spef fast=$(VIEWS)/csched_fast.spef \
	    $$(echo $${whatif#*:} | tr ',' '\n' | sed 's/^/--swap /') \
	    --out $(BUILD)/reports/clock_whatif_$${whatif%%:*}.rpt || exit 1; \
	done

utilization: finish
	openroad -python -exit scripts/utilization.py $(RESULTS)/2_floorplan.odb $(RESULTS)/6_final.odb

slvt_share: finish
	openroad -python -exit scripts/slvt_share.py $(RESULTS)/6_final.odb

# Pictures for the run records: the placement and the final layout coloured
# by unit, all routing, and the clock nets alone. They are made outside the
# stages, so that a change to the drawing scripts rebuilds no layout.
pictures: finish
	openroad -python -exit flow/image.py $(RESULTS)/3_place.odb $(BUILD)/placed.png
	openroad -python -exit flow/image.py $(RESULTS)/6_final.odb $(BUILD)/routed.png
	openroad -python -exit scripts/route_image.py routing $(RESULTS)/6_final.odb $(BUILD)/routing.png
	openroad -python -exit scripts/route_image.py clock $(RESULTS)/6_final.odb $(BUILD)/clock_tree.png

# ============================================================================
# Sign-off
# ============================================================================

# Every check runs, and the target fails if any of them failed. The whole
# run writes its figures to runs/signoff.csv.
OWN_CHECKS = scan_shift four_state clock_switch_netlist clock_switch_sdf check_liberty \
             clock_report utilization slvt_share

signoff: views
	status=0; \
	$(SIGNOFF) --record --out $(CHECK_BUILD)/signoff || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status
