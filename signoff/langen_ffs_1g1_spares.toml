# Sign-off configuration of release 1.4: the 1.1 GHz grade's final layout
# with its spare-cell pools, in build/s1g1
include = ["signoff/langen_ffs_1g1.limits.toml", "signoff/langen_ffs.power.toml"]
design = "build/g1g1/design.json"

# About 146,000 cells after layout: the tools get three times their time.
patience = 3

# The kit's model ORs each write into the old word; ours replaces it.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = "constraints/langen_ffs_1g1.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/langen_ffs_1g1.shift.sdc"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL ties scan_out low"

# Crossings between clk and ring_clk, and the reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
reason = "outside reset pins; each reaches only its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.cfg_req"]
to = ["u_ring.u_sync_req.meta"]
reason = "configuration request, a level held until the acknowledge, into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack"]
to = ["u_seq.u_sync_ack.meta"]
reason = "configuration acknowledge, a level held until the request falls, into clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.copy_*"]
gated_by = ["u_seq.u_sync_ack.q"]
reason = "frozen configuration copy, loaded before the acknowledge rises and held until the request falls; the core takes it only with the synchronized acknowledge high"

[[crossing]]
scheme = "qualified"
from = ["u_seq.status_*"]
gated_by = ["u_ring.u_sync_req.q"]
reason = "core status snapshot, loaded as the request rises and held until the next exchange; the ring takes it only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ring.rst_copy_n"]
to = ["u_sync_ring_up.meta"]
reason = "the ring's synchronized reset, a level, into clk so that the core restarts the exchange after a ring reset alone"

[files]
synth = "build/g1g1/flow/synth/langen_ffs.v"
def = "build/s1g1/backend/final.def"
gds = "build/s1g1/backend/handoff/langen_ffs.gds"

# The pools go into free sites of the 1.3 layout, whose cells, clock trees
# and pins stay as they are. The spare flops' clocks are tied, so the trees
# keep their cells, places and sinks.
[frozen]
start = "build/g1g1/backend/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "netlist", "clock_tree"]
except = ["spare_*"]
reason = "release 1.4 is release 1.3 with spare cells in its free sites: no 1.3 cell moves or goes, the clock trees are untouched because the spare flops' clocks are tied, and the outline and pins are 1.3's. The clock_tree item counts each added flop as a change to the trees; the 132 spare flops (spare_*) have their clock pins on tie nets and are on no tree, which the pool check (make spares-check-pool) holds"

# Goals of the change, from the plan (the specification, section Spare
# cells), set before the first whole sign-off run: the pools' 1,392 spare
# cells and 278 tie cells, and up to 20 cells that the repair stage may add;
# no 1.3 cell goes, moves or changes size
[[goal]]
figure = "cells_added"
max = 1690

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The frozen check counts every added net as rerouted: the 278 tie nets, up
# to 20 nets of repair cells, and the 1.3 nets whose wires the router moves
# to reach the new pins, at most two beside each of the 123 pools
[[goal]]
figure = "nets_rerouted"
max = 544
