# ----------------------------------------------------------------------------
# config.mk    Flow settings of the scheduler block
# ----------------------------------------------------------------------------

export CSCHED_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = csched
export DESIGN_NICKNAME = csched
export WORK_HOME       = $(CSCHED_ROOT)/build/flow
export NUM_CORES      ?= 8

export VERILOG_FILES      = $(sort $(wildcard $(CSCHED_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(CSCHED_ROOT)/flow/csched_flow.sdc

# The flow SDC takes its clocks from a sourced file, out of the platform's reach
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ============================================================================
# Macros
# ============================================================================

CSCHED_MACROS = fakeregfile_64x64 fakeram7_256x34

export ADDITIONAL_LEFS = $(foreach m,$(CSCHED_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(CSCHED_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The fakeregfile ships no layout
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Libraries and corners
# ============================================================================

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The macros have a typical view only, so both corners read it
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH later.
# The platform assigns this list unconditionally, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ============================================================================
# Synthesis
# ============================================================================

# The stock adder map and the ABC pass inside synth gave slow arithmetic
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =

export SYNTH_HIERARCHICAL = 0

# ============================================================================
# Floorplan and power
# ============================================================================

# Utilization counts cells, taps and macros. The aspect is die width over
# height, long edges north and south.
export TARGET_UTILIZATION = 53
export DIE_ASPECT_RATIO   = 4.5
export CORE_MARGIN        = 1.08
export MACRO_HALO         = 2.0
export TAP_DISTANCE       = 25

# Die width and height in um, frozen with the RTL
export FROZEN_DIE         = 359.640 79.920

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Scan
# ============================================================================

export SCAN_CHAINS      = 8
export SCAN_FLOP_MASTER = SDFHx1_ASAP7_75t_L
export SCAN_LOCKUP      = DLLx1_ASAP7_75t_L
export SCAN_OUTPUT_GATE = AND2x2_ASAP7_75t_L

# Clock-mux and reset-synchronizer flops stay out of the chains
export SCAN_EXCLUDE = u_clocking.*

# ============================================================================
# Placement
# ============================================================================

# The port-group regions are sized at the same density
export PLACE_DENSITY        = 0.62
export DPL_MAX_DISPLACEMENT = 20

# ============================================================================
# Clock tree and repair
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0
# Sign-off hold at FF lies 9 to 12 ps below the flow's at global route (run
# r15), on the macro write-data paths. 20 ps took 7,243 hold buffers
# against 4,011 at 15 (runs r16, r13) and 25 ps over 5,709 before its trial
# was stopped, so the margin stays at 15 and slower flavors after routing take
# the rest.
export HOLD_SLACK_MARGIN      = 15
export TNS_END_PERCENT        = 100
