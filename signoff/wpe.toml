include = "signoff/wpe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/wpe.v"
def = "build/flow/final/wpe.def"
gds = "build/flow/final/wpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[decks]
extra_rules = false

# The kit's technology LEF, whose TopMetal1 via rule the power grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
