# Sign-off configuration of langen_ffs after the solve-time ECO, on the
# patched copy that make eco-src writes
include = ["signoff/langen_ffs.limits.toml", "signoff/langen_ffs.power.toml"]
design = "build/eco/src/design.json"

# About 146,000 cells after layout: the tools get three times their time.
patience = 3

# The kit's model ORs each write into the old word; ours replaces it.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = "constraints/langen_ffs.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/langen_ffs.shift.sdc"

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
synth = "build/eco/synth/langen_ffs.v"
def = "build/eco/backend/final.def"
gds = "build/eco/backend/handoff/langen_ffs.gds"

# The ECO starts from the 1.1 final layout
[frozen]
start = "build/backend/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_163363_", "_163364_", "_163365_", "_163366_", "_163367_", "_163368_",
    "_163369_", "_163370_", "_163371_", "_163372_", "_163373_", "_163374_",
    "_163375_", "_163376_", "_163377_", "_163378_", "rebuffer9023",
    "_162826_", "_163554_",
]
reason = "the first 16 gates and rebuffer9023 made the ring shift register's next state where it loads the status word's bits 15:0 as zeros; with solve_time those bits load the snapshot, and the new cones replace these gates; _162826_ and _163554_ grew when the edit's repair upsized them for the new loads, and legalization moved each to the nearest free site"

# Goals of the change, from its estimate: the patch netlist's 432 cells and
# 84 registers, about 40% more for scan, clock and hold repair, and the 1.1
# cells next to the new logic that the repair may touch
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 5

# The frozen check's nets_rerouted counts the 1.1 nets whose wires changed,
# and also every new and every removed net, one for each cell that the change
# adds or removes. On that count the bounds above, all set before the first
# whole sign-off run of the change (R16), give 700 added + 20 removed + 300
# changed 1.1 nets = 1,020. The goal was 300 until R18, written on the changed
# 1.1 nets alone; it was restated on the check's own count after R18, from
# these three bounds and not from any measured figure.
[[goal]]
figure = "nets_rerouted"
max = 1020

# The 1.1 nets whose wires changed, the count that the goal of 300 was
# written on, held to that bound.
[[goal]]
figure = "kept_nets_rerouted"
value = "nets_rerouted - cells_added - cells_removed"
max = 300
