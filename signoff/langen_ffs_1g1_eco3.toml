# Sign-off configuration of release 1.6: release 1.5 with the clock-gate
# forcing and the ring's handshake on a late reset, from three spare cells by
# a metal-only change, in build/m2g1
include = ["signoff/langen_ffs_1g1.limits.toml", "signoff/langen_ffs.power.toml"]
design = "build/m2g1/design.json"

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
reason = "outside reset pins; each reaches only its own domain's two-stage reset synchronizer, whose asynchronous assertion reaches only registers that the reset clears and the port gates (the own reset-cone check on the final netlist)"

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
reason = "frozen configuration copy, loaded on the edge on which the acknowledge rises and held until the request falls, with no reset term in its load enable; the core takes it only with the synchronized acknowledge high"

# The sent overrun flag is a spare flop whose output net carries the RTL's
# name. The first entry that matches takes a crossing, so this one stands
# ahead of the general entry for the sent status.
[[crossing]]
scheme = "qualified"
from = ["u_seq.status_err_overrun_n"]
gated_by = ["u_ring.u_sync_req.q"]
reason = "the sent overrun flag, loaded with the other sent status and held until the next exchange; the ring's copy (u_ring.snap_err_overrun_n) takes it only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ring.rst_copy_n"]
to = ["u_sync_ring_up.meta"]
reason = "the ring's synchronized reset, a level, into clk so that the core restarts the exchange after a ring reset alone"

[[crossing]]
scheme = "qualified"
from = ["u_seq.status_*"]
gated_by = ["u_ring.u_sync_req.q"]
reason = "core status snapshot, loaded as the request rises and held until the next exchange; the ring takes it only on the synchronized request"

[files]
synth = "build/m2g1/flow/synth/langen_ffs.v"
def = "build/m2g1/backend/final.def"
gds = "build/m2g1/backend/handoff/langen_ffs.gds"

# A metal-only change: every cell, tap and filler of 1.5 stays, with its
# master and place. The change list's nets are routed on M1 to M7 (the
# vias on the cells' M1 pins count as M1), so M8, M9 and their vias stay.
[frozen]
start = "build/m1g1/backend/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.6 moves the clock-gate forcing and the ring's handshake onto a late reset from three of release 1.5's spare cells, in the metal and via masks alone; no cell is added, removed, moved or resized, and the layers above M7 are unchanged"

# Goals of the change, from the plan (the specification, section Reset
# assertion in metal), set before the first whole sign-off run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change touches 15 nets (3 new); the router may move up to 12 more
# beside them
[[goal]]
figure = "nets_rerouted"
max = 27
