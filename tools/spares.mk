# Which program runs each step of the spare-cell stage. The pool's place is
# planned by flow/spares_plan.py (Python); the edit and the spare table take
# OpenROAD's command line and Tcl, as the functional ECO's edit does
# ($(ECO_EDIT_TOOL), tools/eco.mk).
SPARES_EDIT_TOOL := laypnr -exit
SPARE_TABLE_TOOL := laypnr -exit
SPARES_PROBE_TOOL := laypnr -exit
METAL_ECO_TOOL := laypnr -exit
