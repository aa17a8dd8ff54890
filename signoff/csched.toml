# ----------------------------------------------------------------------------
# csched.toml    Sign-off configuration of the scheduler block
# ----------------------------------------------------------------------------

include  = "signoff/csched.limits.toml"
design   = "design.json"
patience = 3.0

[vars]
results = "build/flow/results/asap7/csched/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen top view
# ----------------------------------------------------------------------------

# The ports, pin shapes, pin order, outline and macro places stay those of
# release 1.0. The start holds the die, rows, macros and pins of its final
# database (run r13), written by scripts/write_frozen_start.py; with only the
# macros as cells, placement checks that no macro moved.
[frozen]
start  = "signoff/csched_1.0_start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a late change on a released block must leave the top's view of it as released"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "full"
sdc  = ["constraints/csched_full.sdc"]

[[mode]]
name = "reduced"
sdc  = ["constraints/csched_reduced.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csched_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in the functional modes
# ----------------------------------------------------------------------------

# The specification budgets the scan ports in mode shift only. Once the chains
# are stitched, scan_in reaches the scan flops' SI pins in every mode, so it
# gets half a period in the functional modes as well.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["full"]
input_ns = [0.0, 0.625]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["reduced"]
input_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's register file model has other port names than its LEF
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rate_sel"]
reason = "rate select from the top's clock controller, two flops on clk_reduced"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["full", "reduced"]
reason = "each reset pin enters its own two-flop synchronizer, and rst_n also the bridge's pin view"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so scan capture drives resets from the pins"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clocking.full_enable"]
gated_by = ["rate_selected"]
reason   = "full gate enable, seen on clk_reduced by the switch logic and by the reduced request"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clocking.reduced_enable", "u_clocking.rate_selected"]
to       = ["u_clocking.u_full_enable_sync*"]
gated_by = ["u_clocking.rate_selected", "u_clocking.reduced_enable"]
reason   = "full request from the selection and the reduced enable, which change on opposite clk_reduced edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocking.rate_selected"]
reason = "mux selection read as STATUS.RATE through the CSR synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.bridge_request", "u_csr.bridge_acknowledge"]
reason = "APB four-phase request and acknowledge"

[[crossing]]
scheme = "reset"
from   = ["u_csr.scheduler_in_reset"]
reason = "scheduling reset status, which aborts the bridge's request through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.bridge_write", "u_apb_bridge.bridge_address", "u_apb_bridge.bridge_write_data", "u_apb_bridge.bridge_strobe"]
reason = "held while bridge_request is up, and the CSR block acts only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.bridge_read_data", "u_csr.bridge_error"]
reason = "held while bridge_acknowledge is up, and the bridge acts only on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan and netlist allowances
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are added by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch where the pclk flops join a sched_clk chain, for hold between the two trees"

[[allow]]
what   = "unread_input"
names  = [
    "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]",
    "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]",
    "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]",
    "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]",
    "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]",
    "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]",
    "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]",
    "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]",
]
reason = "descriptor bits 127 to 80 are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pprot"]
reason = "requests start in the APB setup phase and protection attributes are ignored"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The layout faults run with --release only, so that a check of the function
# alone (CI) needs no layout. The timed rate switch reads the routed netlist,
# the final database and both SPEF files, which a large build copies only
# when they are named.
[[fault]]
name    = "clock_switch_runt"
build   = "python3 tests/faults/clock_switch_runt.py"
command = "make clock_switch_sdf"
says    = "shorter than the settled"
release = true
needs   = [
    "build/flow/results/asap7/csched/base/6_final.v",
    "build/flow/results/asap7/csched/base/6_final.odb",
    "build/flow/handoff/csched_slow.spef",
    "build/flow/handoff/csched_fast.spef",
]

# The Liberty check reads the final database and the slow SPEF, which a large
# build copies only when they are named
[[fault]]
name    = "liberty_early_shift"
build   = "python3 tests/faults/liberty_early_shift.py build/flow/handoff/csched_shift_slow_min.lib"
command = "python3 scripts/check_liberty.py --views build/flow/handoff --odb build/flow/results/asap7/csched/base/6_final.odb --work build/liberty_fault --modes shift --corners slow --jobs 2"
says    = "FAIL shift slow min: apb_pready output rise to scan_clk"
release = true
needs   = [
    "build/flow/results/asap7/csched/base/6_final.odb",
    "build/flow/handoff/csched_slow.spef",
]

# Repair after routing stops on a pin that a hold swap puts over its slew or
# capacitance limit. The swap step alone runs on the routed database, which a
# large build copies only when it is named.
[[fault]]
name    = "hold_swap_weakest"
patch   = "tests/faults/hold_swap_weakest.patch"
command = "make repair_swaps NUM_CORES=4"
says    = "over the slew or capacitance limits after the hold swaps"
release = true
needs   = [
    "build/flow/results/asap7/csched/base/5_2_route.odb",
    "build/flow/results/asap7/csched/base/5_1_grt.sdc",
]

# ----------------------------------------------------------------------------
# Faults in the counters
# ----------------------------------------------------------------------------

# rst_n soon after a reject or a retirement, in run resets
[[fault]]
patch = "tests/faults/reject_event_no_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/retire_event_no_reset.patch"
fails = "bench:run/test=resets"

# ----------------------------------------------------------------------------
# Faults in the DRR rounds
# ----------------------------------------------------------------------------

# The top-level bench catches these six
[[fault]]
patch = "tests/faults/evict_any_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/path_due_ignores_waiting.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/turn_keeps_due.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_due_now.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_keeps_deficit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/held_keeps_round.patch"
fails = "bench"

# The scheduler unit bench sees this one too, by its own error
[[fault]]
name    = "held_keeps_round_unit"
patch   = "tests/faults/held_keeps_round.patch"
command = "python3 tests/scheduler/scheduler_bench.py --build build/scheduler_fault"
says    = "a resident had 2 turns ahead of a collective released from a hold"

# Only the scheduler unit bench sees these, each by its own error
[[fault]]
patch   = "tests/faults/pick_ignores_round.patch"
command = "python3 tests/scheduler/scheduler_bench.py --build build/scheduler_fault"
says    = "loaded in a later round, picked ahead of displaced"

[[fault]]
patch   = "tests/faults/load_due_now.patch"
command = "python3 tests/scheduler/scheduler_bench.py --build build/scheduler_fault"
says    = "loaded in a later round, picked ahead of displaced"

[[fault]]
patch   = "tests/faults/round_end_early.patch"
command = "python3 tests/scheduler/scheduler_bench.py --build build/scheduler_fault"
says    = "starved"

[[fault]]
patch   = "tests/faults/newest_spent_leaves.patch"
command = "python3 tests/scheduler/scheduler_bench.py --build build/scheduler_fault"
says    = "instead of the longest-resident spent collective"

[[fault]]
patch   = "tests/faults/rotation_ignores_due.patch"
command = "python3 tests/scheduler/scheduler_bench.py --build build/scheduler_fault"
says    = "took an early turn while resident"
