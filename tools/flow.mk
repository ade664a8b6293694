# Which program runs each step of the flow

# Synthesis: gatesyn tools/synth.tcl OUT_DIR SDC [-I DIR ..] FILES..
SYNTH := gatesyn tools/synth.tcl

# Layout stages take OpenROAD's command line and Tcl
LAYOUT := laypnr -exit
FLOORPLAN_TOOL := $(LAYOUT)
TAPCELL_TOOL := $(LAYOUT)
PDN_TOOL := $(LAYOUT)
SCAN_SWAP_TOOL := $(LAYOUT)
GLOBAL_PLACE_TOOL := $(LAYOUT)
SCAN_STITCH_TOOL := $(LAYOUT)
DETAIL_PLACE_TOOL := $(LAYOUT)

# laypnr draws no picture, so OpenROAD makes it from the DEF
IMAGE_TOOL := QT_QPA_PLATFORM=offscreen openroad -exit

# The floorplan check reads the DEF in OpenROAD
CHECK_TOOL := openroad -exit

# Versions recorded with each build
TOOL_VERSIONS := gatesyn --version; laypnr -version; openroad -version

# The placed netlist is written by laypnr; eqcheck compares it with the RTL
NETLIST_TOOL := $(LAYOUT)
EQUIVALENCE := tools/eqcheck.sh
RTL_EQUIVALENCE := tools/eqcheck_rtl.sh
