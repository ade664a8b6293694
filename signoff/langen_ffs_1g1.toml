# Sign-off configuration of the 1.1 GHz grade of langen_ffs: a new layout
# in build/g1g1 of the patched copy that make eco-src writes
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
def = "build/g1g1/backend/final.def"
gds = "build/g1g1/backend/handoff/langen_ffs.gds"

# The grade replaces release 1.2 in the chip, so it keeps 1.2's die and pins.
# The start is an extract of 1.2's final DEF (scripts/die_pins.py, checked by
# make grade-die-pins). Its rows give the core, and its macros are there
# because the check reads the start as a netlist too and refuses one with no
# cell.
[frozen]
start = "signoff/langen_ffs_1g2_die_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade drops into the chip in place of release 1.2: the same outline and the same pins, with their shapes, layers, places and order; cells and wires are a new layout"
