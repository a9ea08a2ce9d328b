include = ["signoff/fseq.limits.toml", "signoff/fseq.sources.toml"]
design = "design.json"
patience = 3

# The DRC deck's extra rules run on a single core; on this 5.8 mm2 die one of
# their six parts takes 87 minutes. A release of over 10,000 cells leaves them
# out, and every run prints that they are left out. signoff/fseq-drc.toml runs
# them alone.
[decks]
extra_rules = false

# The routed layout is read as DEF, because the layout tool's database is its own.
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

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after the first placement, so only the layout has them; scan_en is low in mission mode"

# reset synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset pin, asserted at once and released through the two flops of u_clk_rst.u_core_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "mbist"]
reason = "register port reset pin, asserted at once and released through the two flops of u_clk_rst.u_reg_sync"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.pass"]
reason = "request of the register port, a level held until the core takes it, into clk through u_reg_port.u_pass_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_taken", "u_reg_port.core_done"]
reason = "busy and acknowledge levels of the core side, back into reg_clk through u_reg_port.u_core_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.u_core_sync.q2"]
reason = "released core reset, into reg_clk through u_reg_port.u_core_up_sync, so that no request passes to a core in reset"

# request fields and read data
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "request fields held in reg_clk from the request until the acknowledge falls, and loaded into acc_we, acc_addr and acc_wdata only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata", "u_reg_port.core_trip"]
reason = "read data, and the mask that reads the trip's registers and the release number, held in clk once the core completes the access, and loaded into reg_rdata only on the synchronised acknowledge"

[power]
workload = "$workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
