include = "signoff/fseq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/pnr/synth/synth.v"
def = "build/pnr/results/ihp-sg13g2/fseq/base/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/fseq/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
