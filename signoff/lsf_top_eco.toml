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
