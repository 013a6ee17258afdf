# ----------------------------------------------------------------------------
# lsf_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/lsf_top.limits.toml"
design = "design.json"

[files]
synth = "build/lsf_top/synth.v"
def   = "build/lsf_top/6_final.def"
gds   = "build/lsf_top/6_final.gds"

[timing]
max_delay_ns = 50.0                 # resets and clock crossings in scan shift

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
