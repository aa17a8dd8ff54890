# ----------------------------------------------------------------------------
# backend.mk    Clock tree, routing and finishing settings
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Clock tree
# ============================================================================

export CLOCK_TRUNK_BUFFER    = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_MACRO_BUFFER    = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE      = 40
export CTS_CLUSTER_DIAMETER  = 80

# ============================================================================
# Routing and finishing
# ============================================================================

# The stock metric reports time every path once more in each stage
export SKIP_REPORT_METRICS = 1
