# ----------------------------------------------------------------------------
# lsf_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/lsf_top.limits.toml"
design = "design.json"

# The die is 8.9 mm2, mostly macros and partitions, so every tool gets twice
# its time, and the deck runs the main rules as at a release.
patience = 2

[files]
synth = "build/lsf_top/synth.v"
def   = "build/lsf_top/6_final.def"
gds   = "build/lsf_top/6_final.gds"

[timing]
max_delay_ns = 50.0                 # resets and clock crossings in scan shift

[decks]
extra_rules = false

# ---------------------------------------------------------------- release 2.0 goals
# Power in all and the top's clock power at the workload, typical corner, at 144 MHz.
# Release 1.3's figures (104.06 and 3.76 mW) times 144/128, plus clock power
# for the registers added for the grade; they replace the goals of releases
# 1.1 and 1.3, which were set at 128 MHz.
[[goal]]
figure = "power_mw"
max = 120.5

[[goal]]
figure = "clock_power_mw"
max = 5.2

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lsf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsf_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/lsf_top.mbist.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "lsf_part"
lef  = "build/lsf_part/views/lsf_part.lef"
gds  = "build/lsf_part/6_final.gds"
lib  = { slow = "build/lsf_part/views/lsf_part_slow.lib", typical = "build/lsf_part/views/lsf_part_typ.lib", fast = "build/lsf_part/views/lsf_part_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched by location after global placement"

# ---------------------------------------------------------------- crossings
# The partitions take the raw reset and release it through their own
# synchronizer, which the partition's sign-off checks.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
reason = "each partition releases rst_n through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "trst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets released while the chains shift"

# Memory BIST status between clk and tck
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.done", "u_mbist_ctrl.running", "u_tap.bist_toggle"]
reason = "BIST status into tck and the start toggle into clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.fail", "u_mbist_ctrl.signature"]
to     = ["u_tap.data_shift"]
reason = "fail flags and signatures are held while done is set and captured only behind the synchronized done"
