# Release 1.4: spare-cell pools added to the 1.1 GHz grade's final database
# (build/g1g1/backend, from make grade-handoff) in build/s1g1. The pools are
# planned on that layout (flow/spares_plan.py, flow/spares.json), added by
# flow/spares_edit.tcl, and the layout then takes the back end's own ECO,
# finish and hand-off rules in a make of its own with BACKEND set to the
# spares' folder. Programs come from tools/spares.mk. Included by the
# Makefile.
#
#   make spares-handoff   1.3's layout, the pools, and the hand-off views
#   make spares-checks    the own checks on the 1.4 layout
#   make spares-image     the pools' picture for runs/
#   make spares-clock-probe  what the spare flops would cost on the clock trees
#   make spares-rehearsal  a metal-only change on the spares, and its frozen check

include tools/spares.mk

SPARES_BUILD := build/s1g1
SPARES_BACKEND := $(SPARES_BUILD)/backend
SPARES_BASE := $(GRADE_BUILD)/backend
SPARES_STAMPS := $(SPARES_BUILD)/stamps
SPARES_LOGS := $(SPARES_BACKEND)/logs
SPARES_PLAN := flow/spares.json
SPARES_EDITS := $(SPARES_BACKEND)/spares_edits.tcl
SPARES_FINAL := $(SPARES_BACKEND)/final.def
SPARES_HANDOFF := $(SPARES_BACKEND)/handoff
SPARES_ENV := env FLOW_GRADE=$(GRADE) FLOW_BUILD=$(GRADE_BUILD)/flow BACKEND_BUILD=$(SPARES_BACKEND) ECO_BASE=$(SPARES_BASE)
SPARES_MAKE = $(MAKE) --no-print-directory FLOW_GRADE=$(GRADE) SDC_NAME=$(TOP)_$(GRADE) \
    DESIGN_JSON=$(ECO_SRC)/design.json BUILD=$(GRADE_BUILD)/flow BACKEND=$(SPARES_BACKEND) \
    GRADE_EXTRA=$(GRADE_DIE_PINS) eco_INPUT=$(SPARES_BACKEND)/spares.def ECO_INPUT=spares
SPARES_SETTINGS := flow/config.tcl flow/common.tcl flow/grade_$(GRADE).tcl flow/backend_common.tcl \
    constraints/$(TOP).func.sdc constraints/$(TOP)_$(GRADE).func.sdc tools/backend.mk tools/spares.mk
SPARES_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef

define spares_run
	@mkdir -p $(SPARES_LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(SPARES_LOGS)/$(1).log 2>&1 || (tail -30 $(SPARES_LOGS)/$(1).log; exit 1)
endef

.PHONY: spares-handoff spares-checks spares-check-floorplan spares-check-floorplan-case spares-clock-report \
    spares-check-hold-cells spares-check-vt spares-scan-flush spares-check-pool spares-table spares-image \
    spares-clock-probe spares-rehearsal

# Pools, on the contents of 1.3's final DEF
$(SPARES_STAMPS)/plan.sha256: FORCE
	@test -f $(SPARES_BASE)/final.def || { echo "spares: no $(SPARES_BASE)/final.def (make grade-handoff)"; exit 1; }
	$(call stamp,$(SPARES_BASE)/final.def $(SPARES_PLAN) flow/spares_plan.py)

$(SPARES_EDITS): $(SPARES_STAMPS)/plan.sha256
	$(call spares_run,spares_plan,python3 flow/spares_plan.py $(SPARES_PLAN) $(SPARES_BASE)/final.def $@ $(SPARES_LEFS))
	@grep "^spares:" $(SPARES_LOGS)/spares_plan.log

# The edit, with 1.3's hold-buffer lists kept beside the spares' own
$(SPARES_STAMPS)/spares.sha256: FORCE | $(SPARES_EDITS)
	$(call stamp,$(SPARES_BASE)/final.def $(SPARES_EDITS) flow/spares_edit.tcl $(SPARES_SETTINGS))

$(SPARES_BACKEND)/spares.def: $(SPARES_STAMPS)/spares.sha256
	@mkdir -p $(SPARES_BACKEND)/hold_cells
	@for list in $(SPARES_BASE)/hold_cells/*.txt; do cp $$list $(SPARES_BACKEND)/hold_cells/base_$$(basename $$list); done
	$(call spares_run,spares,$(SPARES_ENV) $(SPARES_EDIT_TOOL) flow/spares_edit.tcl)
	@grep "^spares:" $(SPARES_LOGS)/spares.log

# ECO stage, final database and hand-off views by the back end's rules,
# then the spare table
spares-handoff: grade-handoff
	$(MAKE) --no-print-directory $(SPARES_BACKEND)/spares.def
	$(SPARES_MAKE) handoff
	$(MAKE) --no-print-directory spares-table

SPARE_TABLE := $(SPARES_HANDOFF)/$(TOP).spares.tsv
spares-table: $(SPARE_TABLE)
$(SPARE_TABLE): $(SPARES_FINAL) scripts/spare_table.tcl
	$(call spares_run,spare_table,$(SPARES_ENV) $(SPARE_TABLE_TOOL) scripts/spare_table.tcl)
	@grep "^spare table:" $(SPARES_LOGS)/spare_table.log

# Own checks. Utilization counts 1.3's placed design plus every cell area
# that the pools and the repair added to 1.3's final DEF.
SPARES_CHECK_ENV := env CHECK_ROUTED=1 CHECK_DEF=$(SPARES_FINAL) \
    CHECK_ECO_BASE="$(GRADE_BUILD)/flow/detail_place.def $(SPARES_BASE)/final.def"
spares-checks: spares-check-floorplan spares-check-floorplan-case spares-clock-report spares-check-hold-cells \
    spares-check-vt spares-scan-flush spares-check-pool

spares-check-floorplan: eco-src
	$(SPARES_CHECK_ENV) $(GRADE_MAKE) check-floorplan

# The bad input: 1,200 more flops on the 1.4 layout must fail utilization
spares-check-floorplan-case: eco-src
	$(SPARES_CHECK_ENV) $(GRADE_MAKE) check-floorplan-cases CHECK_CASES=tests/cases/eco_utilization_grow.tcl

spares-clock-report: eco-src
	$(SPARES_MAKE) clock-report

spares-check-hold-cells: eco-src
	$(SPARES_MAKE) check-hold-cells

spares-check-vt: eco-src
	$(SPARES_MAKE) check-vt

# Scan flush through every chain. A spare scan flop whose SE is still on a
# tie (the spare table's inputs) is on no chain, so the bench's count leaves
# it out; one that a change has stitched in counts.
SPARES_SCAN := $(SPARES_BACKEND)/scan
spares-scan-flush: $(SCAN_MODELS) $(SPARE_TABLE)
	@mkdir -p $(SPARES_SCAN)
	cp $(SPARES_HANDOFF)/$(TOP).v $(SPARES_SCAN)/final.v
	@flops=$$(grep -c '^ *SDFH' $(SPARES_SCAN)/final.v); \
	    tied=$$(awk -F'\t' '$$2 ~ /^SDFH/ && $$7 ~ /(^|,)SE=spare_/' $(SPARE_TABLE) | wc -l); \
	    echo "scan flops: $$flops in the netlist, $$tied of them spares on a tie"; \
	    echo "+scan_flops=$$((flops - tied))" > $(SPARES_SCAN)/final.f
	$(call spares_run,scan_flush,$(SCAN_SIM) $(SCAN_SOURCES) $(SPARES_SCAN)/final.v -f $(SPARES_SCAN)/final.f)
	@grep "scan flush:" $(SPARES_LOGS)/scan_flush.log

# The pools against the plan, and each bad input, which must fail the item
# that its "# expect:" line names
SPARES_CASES := $(wildcard tests/cases/spares_*.sed)
spares-check-pool:
	python3 scripts/check_spares.py $(SPARES_PLAN) $(SPARES_EDITS) $(SPARES_FINAL) $(SPARES_LEFS)
	@test -n "$(SPARES_CASES)" || { echo "spares: no cases in tests/cases"; exit 1; }
	@for case in $(SPARES_CASES); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    echo "case $$case, expects $$expect to fail"; \
	    sed -f $$case $(SPARES_FINAL) > $(SPARES_BUILD)/case.def; \
	    if python3 scripts/check_spares.py $(SPARES_PLAN) $(SPARES_EDITS) $(SPARES_BUILD)/case.def $(SPARES_LEFS) \
	        > $(SPARES_BUILD)/case.txt 2>&1; then echo "  the check passed"; exit 1; fi; \
	    grep "^FAIL $$expect:" $(SPARES_BUILD)/case.txt || { echo "  no FAIL $$expect"; tail -5 $(SPARES_BUILD)/case.txt; exit 1; }; \
	done
	@rm -f $(SPARES_BUILD)/case.def

# Picture of the pools on the 1.3 layout; runs/langen_ffs_1g1_spares.png
# is a reduced copy (ImageMagick's convert)
spares-image: $(SPARES_BACKEND)/reports/$(TOP)_spares.png
	convert $< -resize 900x -colors 48 PNG8:runs/$(TOP)_1g1_spares.png
$(SPARES_BACKEND)/reports/$(TOP)_spares.png: $(SPARES_FINAL) $(SPARES_BASE)/final.def flow/spares_image.py
	@mkdir -p $(@D)
	$(call spares_run,spares_image,$(FLOORPLAN_IMAGE_TOOL) -rd def_file=$(SPARES_FINAL) -rd base_def=$(SPARES_BASE)/final.def \
	    -rd lef_files="$(GDS_LEFS)" -rd out_file=$@ -r flow/spares_image.py)
	@cat $(SPARES_LOGS)/spares_image.log

# The alternative to tied clocks, measured in memory on the 1.4 layout: each
# spare flop on the nearest leaf of its clock's tree, routed and extracted
spares-clock-probe: $(SPARES_FINAL)
	$(call spares_run,clock_probe,$(SPARES_ENV) PROBE_DIR=$(SPARES_BACKEND)/clock_probe $(SPARES_PROBE_TOOL) flow/spares_clock_probe.tcl)
	@cat $(SPARES_BACKEND)/clock_probe/probe.txt

# Rehearsal of a later change: flow/metal_eco.tcl, the metal-only stage,
# wires a spare gate's inputs and a spare flop's clock on the 1.4 layout
# (function unchanged), and the frozen check must find every cell, tap and
# filler in place. The bad input also moves a 1.3 cell, which the stage must
# refuse.
REHEARSAL := $(SPARES_BUILD)/rehearsal
REHEARSAL_ENV := env FLOW_GRADE=$(GRADE) FLOW_BUILD=$(GRADE_BUILD)/flow METAL_ECO_BASE=$(SPARES_BACKEND)
spares-rehearsal: $(SPARES_FINAL)
	@mkdir -p $(REHEARSAL)/bad
	$(call spares_run,rehearsal,$(REHEARSAL_ENV) BACKEND_BUILD=$(REHEARSAL) METAL_ECO_CHANGES=tests/cases/metal_eco_rehearsal.tcl \
	    $(METAL_ECO_TOOL) flow/metal_eco.tcl)
	@grep "^\(rehearsal\|metal eco\):" $(SPARES_LOGS)/rehearsal.log
	signoff run tests/cases/metal_eco_rehearsal.toml --only frozen -j 4 --out build/signoff/rehearsal
	@echo "case tests/cases/metal_eco_moved_cell.tcl, expects the stage to refuse it"
	@if $(REHEARSAL_ENV) BACKEND_BUILD=$(REHEARSAL)/bad METAL_ECO_CHANGES=tests/cases/metal_eco_moved_cell.tcl \
	    $(METAL_ECO_TOOL) flow/metal_eco.tcl > $(SPARES_LOGS)/rehearsal_bad.log 2>&1; then echo "  the stage saved it"; exit 1; fi
	@grep "$$(sed -n 's/^# expect: //p' tests/cases/metal_eco_moved_cell.tcl)" $(SPARES_LOGS)/rehearsal_bad.log
	@test ! -f $(REHEARSAL)/bad/metal_eco.odb || { echo "  the stage saved a database"; exit 1; }
