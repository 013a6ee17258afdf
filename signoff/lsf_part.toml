# ----------------------------------------------------------------------------
# lsf_part.toml : sign-off configuration of the partition
# ----------------------------------------------------------------------------

include = "signoff/lsf_part.limits.toml"
design = "designs/lsf_part.json"

[files]
synth = "build/lsf_part/synth.v"
def   = "build/lsf_part/6_final.def"
gds   = "build/lsf_part/6_final.gds"

[timing]
max_delay_ns = 50.0                 # reset bound in scan shift, one shift period

# ---------------------------------------------------------------- release 2.0 goals
# Power and clock power at the workload, typical corner, at 144 MHz.
# Release 1.3's figures (19.81 and 4.78 mW) times 144/128, plus clock power
# for the registers added for the grade; they replace the goals of releases
# 1.1 and 1.3, which were set at 128 MHz.
[[goal]]
figure = "power_mw"
max = 22.9

[[goal]]
figure = "clock_power_mw"
max = 6.0

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lsf_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsf_part.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/lsf_part.mbist.sdc"]

# ---------------------------------------------------------------- port budgets
# The spine's registers at the top take 4.70 ns of each period and the
# partition's port registers the rest. Scan pins get half the shift period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns  = [0.0, 4.70]
output_ns = [0.0, 4.70]
driver = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition is tested where it stands, in the top's testbench, which
# also builds the top's log tables.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- benches
# The partition's own bench drives its configuration and read-back ports
# directly, which the top reaches only through its own decoder. Partition 1
# runs as well, because a common register answered outside partition 0 is
# merged with partition 0's equal answer at the top.
[[extra_bench]]
top      = "tb_lsf_part"
files    = ["tb/unit/tb_lsf_part.sv"]
plusargs = ["+part=0 +verdict=BENCH", "+part=1 +verdict=BENCH", "+part=3 +verdict=BENCH"]

# ---------------------------------------------------------------- structure
# Configuration words cross the spine at 32 bits. The widest field that the
# partition keeps is a row's 20-bit noise constant, so bits 20 to 31 of the
# write data are never read.
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition's configuration fields are at most 20 bits wide"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion, release through the partition's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n released while the chains shift"
