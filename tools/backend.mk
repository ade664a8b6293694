# Which program runs each back-end step

# Clock tree, routing, ECO, final database and views take OpenROAD's
# command line and Tcl
BACKEND_PNR := laypnr -exit
CTS_TOOL := $(BACKEND_PNR)
ROUTE_TOOL := $(BACKEND_PNR)
ECO_TOOL := $(BACKEND_PNR)
FINISH_TOOL := $(BACKEND_PNR)
VIEWS_TOOL := $(BACKEND_PNR)
HANDOFF_SDC_TOOL := $(BACKEND_PNR)
CLOCK_REPORT_TOOL := $(BACKEND_PNR)
HOLD_REPORT_TOOL := $(BACKEND_PNR)
PROBE_TOOL := $(BACKEND_PNR)

# laypnr draws no picture, and the GDS merge is KLayout's
FINAL_IMAGE_TOOL := QT_QPA_PLATFORM=offscreen openroad -exit
GDS_TOOL := klayout -zz
FLOORPLAN_IMAGE_TOOL := klayout -zz

# Scan flush on the final netlist: four-state, from X, cell models without
# their timing
SCAN_SIM := poppy sim -nospecify --threads 8 --top scan_flush_tb
