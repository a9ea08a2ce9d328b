include = ["signoff/fseq.limits.toml", "signoff/fseq.sources.toml", "signoff/fseq-eco.frozen.toml"]
name = "fseq-eco"
design = "eco/design.json"
patience = 3

# The DRC deck's extra rules run on a single core; on this 5.8 mm2 die one of
# their six parts takes 87 minutes. A release of over 10,000 cells leaves them
# out, and every run prints that they are left out. signoff/fseq-drc.toml runs
# them alone.
[decks]
extra_rules = false

# Release 1.2: the thermal trip, added by an ECO on release 1.1's routed
# layout (make eco). The design, bench and model are the patched copies in
# build/pnr/eco/src, and the netlist is that of the patched RTL. The [frozen]
# table, with the cells that the ECO removes and the flops that it adds, is
# generated from the ECO's layout (signoff/fseq-eco.frozen.toml).
# The routed layout is read as DEF, because the layout tool's database is its own.
[vars]
synthesis = "build/pnr/eco/synth/synth.v"
layout = "build/pnr/results/ihp-sg13g2/fseq/eco/6_final"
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

# ECO bounds, from the upper ends of the estimate that the review gave before
# the first ECO run (design review, Release 1.2: thermal trip)
[[goal]]
figure = "cells_added"
max = 2850

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "cells_resized"
max = 80

[[goal]]
figure = "cells_moved"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 8500
