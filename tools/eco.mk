# Which program runs each step of the functional ECO. Synthesis is the
# flow's own ($(SYNTH) of tools/flow.mk).

# The edit, repair, final database, views and reports take OpenROAD's
# command line and Tcl
ECO_PNR := laypnr -exit
ECO_EDIT_TOOL := $(ECO_PNR)
ECO_REPAIR_TOOL := $(ECO_PNR)
ECO_FINISH_TOOL := $(ECO_PNR)
ECO_VIEWS_TOOL := $(ECO_PNR)
ECO_REPORT_TOOL := $(ECO_PNR)
