# The DRC deck with the kit's extra rules, on the same layout as signoff/fseq.toml.
# The release configuration leaves them out (see its [decks] comment); this one
# runs them alone, with more time for their single-core part:
#   signoff run signoff/fseq-drc.toml --only drc --out build/signoff-drc-extra
include = ["signoff/fseq.limits.toml", "signoff/fseq.sources.toml"]
name = "fseq-drc"
design = "design.json"
patience = 12

[decks]
extra_rules = true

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
