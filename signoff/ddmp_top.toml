include = "signoff/ddmp_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/ddmp_top/synth/ddmp_top.v"
def = "build/ddmp_top/final/ddmp_top.def"
gds = "build/ddmp_top/final/ddmp_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ddmp_part"
lef = "build/ddmp_part/views/ddmp_part.lef"
gds = "build/ddmp_part/final/ddmp_part.gds"
lib = { slow = "build/ddmp_part/views/ddmp_part_slow.lib", typical = "build/ddmp_part/views/ddmp_part_typ.lib", fast = "build/ddmp_part/views/ddmp_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/ddmp_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/ddmp_top/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/ddmp_top/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ddmp_top/shift.sdc"]
