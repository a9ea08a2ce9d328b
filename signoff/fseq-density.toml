# The DRC deck with the kit's density rules, on the same layout as signoff/fseq.toml.
# The release configuration leaves them out; this one runs them beside the main
# rules:
#   signoff run signoff/fseq-density.toml --only drc --out build/signoff-density
include = ["signoff/fseq.limits.toml", "signoff/fseq.sources.toml"]
name = "fseq-density"
design = "design.json"
patience = 6

[decks]
density = true

[vars]
synthesis = "build/pnr/synth/synth.v"
layout = "build/pnr/results/ihp-sg13g2/fseq/base/6_final"
workload = "test=workload"

[files]
synth = "$synthesis"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
