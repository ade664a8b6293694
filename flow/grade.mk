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
#   make grade-die-pins    checks the committed 1.2 die, rows, macros and pins that the
#                          grade's frozen check starts from against 1.2's final DEF
#   make grade-check-sdc   the grade's constraints against the part's, both modes
#   make grade-check-limits  the grade's limits against the part's
#   make grade-probe       the grade's constraints on a finished layout, by unit and class

GRADE ?= 1g1
GRADE_BUILD := build/g$(GRADE)
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_GRADE=$(GRADE) SDC_NAME=$(TOP)_$(GRADE) \
    DESIGN_JSON=$(ECO_SRC)/design.json BUILD=$(GRADE_BUILD)/flow BACKEND=$(GRADE_BUILD)/backend \
    GRADE_EXTRA=$(GRADE_DIE_PINS)

# The grade's design description for sign-off: the patched copy's, with
# clk's period and target at the grade's and the grade's constraints named,
# so that sign-off's bench, activity and power run at the grade's clock
GRADE_DESIGN := $(GRADE_BUILD)/design.json
$(GRADE_DESIGN): $(ECO_SRC)/design.json flow/grade.mk
	@mkdir -p $(@D)
	python3 -c "$$GRADE_DESIGN_JSON" $< $@ $(GRADE_CLK_NS) constraints/$(TOP)_$(GRADE).func.sdc
define GRADE_DESIGN_JSON
import json, sys
source, target, period, sdc = sys.argv[1:]
design = json.load(open(source))
clocks = [c for c in design["clocks"] if c["port"] == "clk"]
if len(clocks) != 1:
    sys.exit("grade design: " + source + " has no single clk")
clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
if design["flow"]["sdc"] != ["constraints/langen_ffs.func.sdc"]:
    sys.exit("grade design: " + source + " names other constraints")
design["flow"]["sdc"] = [sdc]
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export GRADE_DESIGN_JSON

.PHONY: grade-synth grade-place grade-handoff grade-checks grade-check-floorplan grade-clock-report \
    grade-check-hold-cells grade-check-vt grade-scan-flush

grade-synth: eco-src
	$(GRADE_MAKE) synth

grade-place: eco-src
	$(GRADE_MAKE) place image

grade-handoff: eco-src
	$(GRADE_MAKE) handoff
	$(MAKE) --no-print-directory $(GRADE_DESIGN)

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
	env FLOW_GRADE=$(GRADE) PROBE_DIR=$(PROBE_DIR) PROBE_OUT=$(PROBE_OUT) $(if $(PROBE_PERIOD),PROBE_PERIOD=$(PROBE_PERIOD)) $(PROBE_TOOL) tools/grade_probe.tcl \
	    > $(PROBE_OUT)/probe.log 2>&1 || { tail -20 $(PROBE_OUT)/probe.log; exit 1; }
	python3 tools/grade_probe.py $(PROBE_OUT) | tee $(PROBE_OUT)/probe.txt

# Utilization on a bad input: the grade's placed design with 7,000 more flops
# (about 2,040 um2, 2% of the core) must fail the floorplan check on
# utilization
grade-check-floorplan-case: eco-src
	$(GRADE_MAKE) check-floorplan-cases CHECK_CASES=tests/cases/grade_utilization_grow.tcl

# The start of the grade's frozen check: release 1.2's die, core rows,
# macros and pins, committed because the grade's own build makes no 1.2
# layout. A fresh extract of 1.2's final DEF (make eco-handoff) must equal
# the committed copy; the bad input moves one pin and must not.
GRADE_DIE_PINS := signoff/$(TOP)_1g2_die_pins.def
GRADE_DIE_PINS_CASE := tests/cases/die_pins_pin_moved.sed
.PHONY: grade-die-pins grade-check-floorplan-case grade-check-sdc
grade-die-pins:
	@test -f $(ECO_FINAL) || { echo "grade-die-pins: no $(ECO_FINAL) (make eco-handoff)"; exit 1; }
	@mkdir -p $(GRADE_BUILD)
	python3 scripts/die_pins.py $(ECO_FINAL) $(GRADE_BUILD)/die_pins.def fakeram_256x128
	@diff $(GRADE_DIE_PINS) $(GRADE_BUILD)/die_pins.def > $(GRADE_BUILD)/die_pins.diff || \
	    { head -n 20 $(GRADE_BUILD)/die_pins.diff; echo "grade-die-pins: $(GRADE_DIE_PINS) differs from the extract of $(ECO_FINAL)"; exit 1; }
	@echo "case $(GRADE_DIE_PINS_CASE), expects a difference"
	@sed -f $(GRADE_DIE_PINS_CASE) $(GRADE_BUILD)/die_pins.def > $(GRADE_BUILD)/die_pins_case.def
	@if cmp -s $(GRADE_DIE_PINS) $(GRADE_BUILD)/die_pins_case.def; then echo "  the extracts are equal"; exit 1; fi
	@echo "grade-die-pins: $(GRADE_DIE_PINS) equals the extract of $(ECO_FINAL)"

# The grade's constraints against the part's on the grade's synthesized
# netlist (make grade-synth). Each mode's pair is read in sessions of its own
# as sign-off reads them, and written back with every object resolved; they
# may differ only in clk's period and the set_max_delay bounds that equal it.
# The bad input also changes an input delay and must fail.
PART_CLK_PERIOD := 1000
GRADE_CLK_PERIOD := 909
PART_CLK_NS := 1.0
GRADE_CLK_NS := 0.909
GRADE_SDC_NETLIST := $(GRADE_BUILD)/flow/synth/$(TOP).v
GRADE_SDC_CHECK := $(GRADE_BUILD)/sdc_check
GRADE_SDC_CASE := tests/cases/grade_sdc_input_delay.sdc

# $(call grade_sdc_write,SDC,MODE,NAME) writes $(GRADE_SDC_CHECK)/NAME.sdc
define grade_sdc_write
	@echo "write $(2) constraints of $(1)"
	@env SDC_NETLIST=$(GRADE_SDC_NETLIST) SDC_FILE=$(1) SDC_MODE=$(2) SDC_OUT=$(GRADE_SDC_CHECK)/$(3).sdc \
	    $(CHECK_TOOL) scripts/write_mode_sdc.tcl > $(GRADE_SDC_CHECK)/$(3).log 2>&1 || \
	    { grep -A 20 "^write_mode_sdc: FAIL" $(GRADE_SDC_CHECK)/$(3).log || tail -n 20 $(GRADE_SDC_CHECK)/$(3).log; exit 1; }
endef

grade-check-sdc:
	@test -f $(GRADE_SDC_NETLIST) || { echo "grade-check-sdc: no $(GRADE_SDC_NETLIST) (make grade-synth)"; exit 1; }
	@rm -rf $(GRADE_SDC_CHECK)
	@mkdir -p $(GRADE_SDC_CHECK)
	$(call grade_sdc_write,constraints/$(TOP).func.sdc,func,part.func)
	$(call grade_sdc_write,constraints/$(TOP)_$(GRADE).func.sdc,func,grade.func)
	$(call grade_sdc_write,constraints/$(TOP).shift.sdc,shift,part.shift)
	$(call grade_sdc_write,constraints/$(TOP)_$(GRADE).shift.sdc,shift,grade.shift)
	@for mode in func shift; do \
	    python3 scripts/compare_grade_sdc.py $$mode $(GRADE_SDC_CHECK)/part.$$mode.sdc $(GRADE_SDC_CHECK)/grade.$$mode.sdc \
	        $(PART_CLK_PERIOD) $(GRADE_CLK_PERIOD) || status=1; \
	done; exit $${status:-0}
	$(call grade_sdc_write,$(GRADE_SDC_CASE),func,case.func)
	@echo "case $(GRADE_SDC_CASE), expects a changed $$(sed -n 's/^# expect: //p' $(GRADE_SDC_CASE))"
	@if python3 scripts/compare_grade_sdc.py func $(GRADE_SDC_CHECK)/part.func.sdc $(GRADE_SDC_CHECK)/case.func.sdc \
	    $(PART_CLK_PERIOD) $(GRADE_CLK_PERIOD) > $(GRADE_SDC_CHECK)/case.txt 2>&1; then \
	    echo "  the comparison passed"; exit 1; fi
	@grep -A 1 "^FAIL func: .*$$(sed -n 's/^# expect: //p' $(GRADE_SDC_CASE))" $(GRADE_SDC_CHECK)/case.txt || \
	    { echo "  it failed, but not on the expected command"; cat $(GRADE_SDC_CHECK)/case.txt; exit 1; }

# The grade's limits against the part's locked ones, which the lock check
# does not tie the grade's file to: equal but for clk's period_ns. The bad
# input also cuts an uncertainty and must fail.
GRADE_LIMITS := signoff/$(TOP)_$(GRADE).limits.toml
GRADE_LIMITS_CASE := tests/cases/grade_limits_uncertainty.sed
.PHONY: grade-check-limits
grade-check-limits:
	python3 scripts/compare_grade_limits.py signoff/$(TOP).limits.toml $(GRADE_LIMITS) $(PART_CLK_NS) $(GRADE_CLK_NS)
	@mkdir -p $(GRADE_BUILD)
	@sed -f $(GRADE_LIMITS_CASE) $(GRADE_LIMITS) > $(GRADE_BUILD)/limits_case.toml
	@echo "case $(GRADE_LIMITS_CASE), expects a changed uncertainty"
	@if python3 scripts/compare_grade_limits.py signoff/$(TOP).limits.toml $(GRADE_BUILD)/limits_case.toml \
	    $(PART_CLK_NS) $(GRADE_CLK_NS) > $(GRADE_BUILD)/limits_case.txt 2>&1; then echo "  the comparison passed"; exit 1; fi
	@grep "^FAIL limits: .*uncertainty_ns" $(GRADE_BUILD)/limits_case.txt || \
	    { echo "  it failed, but not on the uncertainty"; cat $(GRADE_BUILD)/limits_case.txt; exit 1; }

# The grade's routed picture, reduced for runs/ (ImageMagick's convert)
.PHONY: grade-image
grade-image:
	@test -f $(GRADE_BUILD)/backend/reports/$(TOP)_routed.png || { echo "grade-image: no routed picture (make grade-handoff)"; exit 1; }
	convert $(GRADE_BUILD)/backend/reports/$(TOP)_routed.png -resize 900x -colors 48 PNG8:runs/$(TOP)_1g1_routed.png
