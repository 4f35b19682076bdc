include = "signoff/ddmp_part.limits.toml"
design = "designs/ddmp_part.json"
patience = 4

[files]
synth = "build/ddmp_part/synth/ddmp_part.v"
def = "build/ddmp_part/final/ddmp_part.def"
gds = "build/ddmp_part/final/ddmp_part.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/ddmp_part/func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/ddmp_part/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/ddmp_part/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ddmp_part/shift.sdc"]
