# Speed grades of release 1.2's design, rtl/ with the eco/ patches (the copy
# that make eco-src writes): each a new layout in a build folder of its own,
# build/gNAME, by the same stage scripts and make rules as the 1.0 GHz part,
# with the grade's settings (flow/grade_NAME.tcl) and constraints
# (constraints/langen_ffs_NAME.*.sdc, which source the part's with another
# core clock period). Included by the Makefile.
#
#   make grade-synth       synthesis at the grade's period
#   make grade-place       through placement, with its picture
#   make grade-handoff     to the final database, GDS and hand-off views
#   make grade-checks      the own checks on the grade's layout
#   make grade-die-pins    the 1.2 die and pins that the grade's frozen check starts from

GRADE ?= 1g1
GRADE_BUILD := build/g$(GRADE)
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_GRADE=$(GRADE) SDC_NAME=$(TOP)_$(GRADE) \
    DESIGN_JSON=$(ECO_SRC)/design.json BUILD=$(GRADE_BUILD)/flow BACKEND=$(GRADE_BUILD)/backend

.PHONY: grade-synth grade-place grade-handoff grade-checks grade-check-floorplan grade-clock-report \
    grade-check-hold-cells grade-check-vt grade-scan-flush

grade-synth: eco-src
	$(GRADE_MAKE) synth

grade-place: eco-src
	$(GRADE_MAKE) place image

grade-handoff: eco-src
	$(GRADE_MAKE) handoff

grade-check-floorplan: eco-src
	$(GRADE_MAKE) check-floorplan

grade-clock-report: eco-src
	$(GRADE_MAKE) clock-report

grade-check-hold-cells: eco-src
	$(GRADE_MAKE) check-hold-cells

grade-check-vt: eco-src
	$(GRADE_MAKE) check-vt

grade-scan-flush: eco-src
	$(GRADE_MAKE) scan-flush

grade-checks: grade-check-floorplan grade-clock-report grade-check-hold-cells grade-check-vt grade-scan-flush

# The grade's constraints on another finished layout (default: release 1.2's
# final database, from make eco-handoff), summed up by unit and class
PROBE_DIR ?= $(ECO_BACKEND)
PROBE_OUT ?= $(GRADE_BUILD)/probe
.PHONY: grade-probe
grade-probe:
	@mkdir -p $(PROBE_OUT)
	env FLOW_GRADE=$(GRADE) PROBE_DIR=$(PROBE_DIR) PROBE_OUT=$(PROBE_OUT) $(PROBE_TOOL) scripts/grade_probe.tcl \
	    > $(PROBE_OUT)/probe.log 2>&1 || { tail -20 $(PROBE_OUT)/probe.log; exit 1; }
	python3 scripts/grade_probe.py $(PROBE_OUT) | tee $(PROBE_OUT)/probe.txt
