# ----------------------------------------------------------------------------
# backend.mk    Clock tree, routing and finishing settings
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Parasitic estimates
# ============================================================================

# Fitted to the extraction of a routed run. The platform's values read wire
# capacitance 7 to 29% below the extraction on M2 to M7.
export LAYER_PARASITICS_FILE = $(CSCHED_ROOT)/flow/layer_rc.tcl

# ============================================================================
# Clock tree
# ============================================================================

# SLVT buffers. The trunk at double spacing only is slower than at double
# width, and LVT left 10 ps between the estimated insertion and its limit.

export CLOCK_TRUNK_BUFFER    = BUFx16f_ASAP7_75t_SL
export CTS_BUF_LIST          = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_MACRO_BUFFER    = BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE      = 25
export CTS_CLUSTER_DIAMETER  = 80

# Buffer between each source clock and the mux's own flops
export CLOCK_LOCAL_BUFFER    = BUFx4_ASAP7_75t_L

# Leaf drive: slew target in ps at SS on the leaf wire estimate below. On run
# r10's tree the routed TT slew of each leaf net was 0.66 to 1.29 times that
# estimate, so 40 ps keeps the routed slew under 52 ps against the 60 ps limit.
export CLOCK_SLEW_TARGET     = 40
export CLOCK_UPSIZE_CHAIN    = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Leaf wire per um (kohm, fF): the fitted M2, M3 and M4 values weighted by the
# leaf nets' routed length in run r10 (M2 43%, M3 54%, M4 3%)
export CLOCK_LEAF_WIRE_R     = 5.57E-02
export CLOCK_LEAF_WIRE_C     = 1.875E-01

# APB delay chain
export CLOCK_DELAY_BUFFER    = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STEP      = 20

# ============================================================================
# Repair before routing
# ============================================================================

# Detailed routing of run r08 lost a median 71 ps of setup against the
# global-route estimate on its 624 failing endpoints, mostly from wire load
# above the platform's estimate and then from slew. The fitted layer RC takes
# the load, and the margins keep room for the rest.
export SETUP_SLACK_MARGIN    = 50

# On run r15 the extracted slew of pins estimated at 200 ps or more at global
# route was up to 1.27 times the estimate, and up to 1.40 from 180 ps. With
# 30% the slowest repaired pin (224 ps) stays under 320 ps at 1.40.
export SLEW_MARGIN           = 30
export CAP_MARGIN            = 30

# The stock step's setup and hold repair come after its slew repair
export POST_GLOBAL_ROUTE_TCL = $(CSCHED_ROOT)/flow/grt_repair.tcl

# ============================================================================
# Repair after detailed routing
# ============================================================================

# Repair on extracted parasitics (flow/route_repair.tcl)
export ROUTE_SETUP_MARGIN    = 10

# Slew and capacitance are repaired by a faster flavor of the driver, else a
# larger drive. The slew limit in ps is the kit's 320 ps less 5%.
export ROUTE_SLEW_LIMIT      = 304

# Hold paths under this margin in ps get slower flavors where setup allows.
# A flat check at a top has read hold 4 to 6 ps worse than the block alone.
export ROUTE_HOLD_MARGIN     = 12

# ============================================================================
# Routing and finishing
# ============================================================================

# The stock metric reports time every path once more in each stage
export SKIP_REPORT_METRICS = 1
