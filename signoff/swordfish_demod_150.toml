# -----------------------------------------------------------------------------
# swordfish_demod_150.toml
# Sign-off configuration of the 150 MHz speed grade, the grade for which the
# layout is built; the same layout is signed off at 133 MHz against the
# specification's limits (swordfish_demod.toml)
# -----------------------------------------------------------------------------

include  = "signoff/swordfish_demod_150.limits.toml"
design   = "design_150.json"
patience = 6

# The flow's work folder; another can be judged with -D work=FOLDER
[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/swordfish_demod/base/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/swordfish_demod/base/6_final.odb"
gds   = "$work/results/ihp-sg13g2/swordfish_demod/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axil_n"]
modes  = ["func"]
reason = "each reset enters through a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axil_n"]
modes  = ["shift"]
reason = "test_mode selects the reset ports in place of the synchronizers in scan shift"

# Structure
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY; unmapped addresses read as zero"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit and word-aligned, so the byte-address bits 1..0 select nothing"

# Power at the workload, at 150 MHz: release 1.4's energy per symbol
# (25.0 mW for the clock network and 90.45 mW for the rest at 133.01 MHz)
# scaled to 150.02 MHz, with 2% more on the rest for the speed grade's
# added registers and sizing (project plan, release 1.7)
[[goal]]
figure = "clock_power_mw"
max    = 28.2

[[goal]]
figure = "other_power_mw"
value  = "power_mw - clock_power_mw"
max    = 104.0
