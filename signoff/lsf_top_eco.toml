# ----------------------------------------------------------------------------
# lsf_top_eco.toml : sign-off configuration of release 1.2
# ----------------------------------------------------------------------------

include = "signoff/lsf_top_eco.limits.toml"
design = "build/eco/src/design.json"

# The die is 8.9 mm2, mostly macros and partitions, so every tool gets twice
# its time, and the deck runs the main rules as at a release.
patience = 2

[timing]
max_delay_ns = 50.0                 # resets and clock crossings in scan shift

[decks]
extra_rules = false

# ---------------------------------------------------------------- release 1.2 goals
# Cells added by the ECO, fill aside (about 4% of the top's 19,454)
[[goal]]
figure = "cells_added"
max = 800

# Power at the workload, typical corner, as release 1.1
[[goal]]
figure = "power_mw"
max = 114.0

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

# ---------------------------------------------------------------- release 1.2 layout
[files]
synth = "build/lsf_top_eco/synth.v"
def   = "build/lsf_top_eco/6_final.def"
gds   = "build/lsf_top_eco/6_final.gds"

[frozen]
start = "build/lsf_top/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# Every start cell that the patch replaces: the gates and repeaters of the
# changed registers' released cones, which drive nothing once those
# registers read their new cones (build/lsf_top_eco/reports/7_1_patch.removed).
# Fill, tap and antenna cells are not counted as changes by the check, and a
# name that matches no change fails it, so those classes are not listed: the
# fill taken out is placed again, the kit has no tap cells, and no start
# diode is removed.
except = [
    "_10375_", "_10378_", "_10780_", "_13339_", "_13340_", "_13341_", "_13342_", "_13347_",
    "_13348_", "_13349_", "_13350_", "_13351_", "_13353_", "_13354_", "_13380_", "_13389_",
    "_13390_", "_13391_", "_13397_", "_13398_", "_13401_", "_13409_", "_13410_", "_13411_",
    "_13426_", "_13427_", "_13432_", "_13435_", "_13436_", "_13438_", "_13440_", "_13443_",
    "_13444_", "_13449_", "_13452_", "_13453_", "_13455_", "_13457_", "_13458_", "_13459_",
    "_13462_", "_13464_", "_13465_", "_13466_", "_13467_", "_13468_", "_13470_", "_13472_",
    "_13473_", "_13478_", "_13480_", "_13483_", "_13484_", "_13485_", "_13491_", "_13492_",
    "_13493_", "_13496_", "_13498_", "_13499_", "_13500_", "_13502_", "_13503_", "_13504_",
    "_13507_", "_13509_", "_13511_", "_13512_", "_13514_", "_13515_", "_13516_", "_13520_",
    "_13523_", "_13524_", "_13525_", "_13527_", "_13528_", "_13529_", "_13533_", "_13534_",
    "_13535_", "_13537_", "_13538_", "_13540_", "_13541_", "_13542_", "_13545_", "_13546_",
    "_13547_", "_13549_", "_13550_", "_13553_", "_13554_", "_13555_", "_13558_", "_13560_",
    "_13561_", "_13562_", "_13564_", "_13565_", "_13566_", "_13569_", "_13571_", "_13572_",
    "_13573_", "_13575_", "_13576_", "_13577_", "_13580_", "_13582_", "_13583_", "_13584_",
    "_13586_", "_13587_", "_13588_", "_17488_", "_17683_", "_18166_", "_18169_", "_18170_",
    "_18172_", "_18173_", "_18175_", "_18176_", "_18177_", "_18178_", "_18182_", "_18189_",
    "_18190_", "_18191_", "_18194_", "_18198_", "_18200_", "_18201_", "_18204_", "_18205_",
    "_18207_", "_18210_", "_18211_", "_18606_", "_18612_", "_18613_", "_18616_", "_19910_",
    "_19911_", "_19912_", "_19913_", "_19917_", "_19918_", "_19919_", "_19920_", "_19921_",
    "_19922_", "_19923_", "_19924_", "_19925_", "_19926_", "_19927_", "_19930_", "_19931_",
    "_19934_", "_19947_", "_19949_", "_19950_", "_19951_", "_19953_", "_19954_", "fanout2890",
    "fanout2892", "fanout5452", "fanout5484", "fanout5531", "load_slew1539", "load_slew1689",
    "rebuffer3531", "rebuffer3617", "rebuffer3618", "rebuffer3619", "rebuffer3620",
    "rebuffer3621", "rebuffer3622", "rebuffer3623", "rebuffer3627", "rebuffer3628",
    "rebuffer3652", "rebuffer4752", "remap3999", "remap4916", "remap4917",
]
reason = "the patch replaces the next-state cones of the changed registers, and these released gates and repeaters drive nothing afterwards"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched by location after global placement, and the ECO's new flops join chain 13"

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
